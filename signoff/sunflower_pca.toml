include = ["signoff/sunflower_pca.limits.toml", "signoff/sunflower_pca.feeds.toml"]
design = "design.json"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The top is a metal-only change of release 1.7's, built again from its
# commit: spare cells placed in that release take over the logic through new
# wires on Metal1 to Metal5, below the grid on TopMetal1.
[frozen]
start = "build/base/tree/build/top/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change of release 1.7's top on its spare cells"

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

# Committed abstract and timing models, which must equal the hand-off's from
# this checkout (make update-views copies them)
[[rebuilt]]
committed = "views/sunflower_pca.lef"
built = "build/handoff/sunflower_pca/sunflower_pca.lef"

[[rebuilt]]
committed = "views/sunflower_pca_*.lib"
built = "build/handoff/sunflower_pca/sunflower_pca_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Activity for power: the sustained full-load run, over whole blocks, at the
# slow corner where the specification's power and drop targets stand. The
# feed points of the drop come from the included feeds file.
[power]
corner = "slow_1p08V_125C"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Cells and inputs that the netlist is allowed
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch at the end of scan chain 3, between the last clk flop and the register port's reg_clk flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes more than bits 15:0 of a write, and bits 31:16 are ignored (Sunflower-PCA interface, Registers)"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_phase"]
to = ["u_register_port.u_request_sync.stage1"]
reason = "the request phase, which reg_clk flips when the port takes a request, enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.field_address", "u_register_port.field_write", "u_register_port.field_data"]
reason = "the port's own address, direction and data registers on reg_clk load only at the edge that takes a request and flips the request phase, and do not load again until the served phase has returned; clk copies them when the synchronized request phase shows the request, two clk edges after the flip"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.served_phase"]
to = ["u_register_port.u_acknowledge_sync.stage1"]
reason = "the served phase, which clk flips when it carries an access out, returns to reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_register_port.reg_rdata"]
to = ["reg_rdata"]
reason = "the read data register on clk loads only at the clk edge that carries a read out, which also flips the served phase, and holds until the next access, which the port takes only after reg_ack has fallen; reg_ack rises at least two reg_clk edges after the served phase reaches its synchronizer"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released through its synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["u_port_reset.stage2"]
to = ["u_register_port.served_phase", "u_register_port.u_request_sync.stage2"]
modes = ["func"]
reason = "the register-port reset on reg_clk also clears the clk side's served phase and the request synchronizer's output stage; when it is released both hold 0 with 0 at their inputs, because the request phase stays 0 until a take at a later reg_clk edge, so a release close to a clk edge leaves them at 0; the bench's register-port resets cover the release"
