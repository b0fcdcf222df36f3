include = "signoff/sunflower_pca.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sunflower_pca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunflower_pca_shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened rotation tile
[[macro]]
name = "rotation_tile"
lef = "build/tile/handoff/rotation_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/handoff/rotation_tile_slow.lib", typical = "build/tile/handoff/rotation_tile_typical.lib", fast = "build/tile/handoff/rotation_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Activity for power: the sustained full-load run, over whole blocks
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
