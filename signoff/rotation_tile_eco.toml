# Metal-only change of the released rotation tile on its spare cells
include = ["signoff/rotation_tile.limits.toml", "signoff/rotation_tile.feeds.toml"]
design = "designs/rotation_tile.json"

# Released layout and changed layout: the make variables ECO_TILE_BASE and
# ECO_TILE, given here with -D base=FOLDER -D change=FOLDER
[vars]
base = "build/tile"
change = "build/eco/tile"

# The change is proved against the released netlist, not a new synthesis.
[files]
synth = "$change/reference.v"
def = "$change/final.def"
gds = "$change/final.gds"

# The release's cells, pins and outline stay, and the router keeps to
# Metal2 to Metal4, below the grid on Metal5.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells placed in the release take over logic through new wires on Metal1 to Metal4"

# Kit memories, for the top's bench that tests the tile in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rotation_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotation_tile_shift.sdc"]

# Inputs that the tile's logic never reads
[[allow]]
what = "unread_input"
names = ["dir_in_row", "dir_in_parity", "test_mode"]
reason = "the row on lane 0 is only compared with the store table by an assertion in simulation, the parity rides the shared direction bus for the top's latency monitor, and the top's reset synchronizer already holds the tile's reset inactive in test mode"

# The released netlist has its scan chains already. A taken spare flop
# shifts in its own place of a chain, so the two netlists agree in
# functional mode only; make eco-check-scan-tile shifts the changed chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and a change moves loads of chained flops to spare flops of other chains"

# Tile port budgets: every data port is registered at the tile edge, so the
# period is split 30% sending tile, 40% top route, 30% receiving tile
[[timing.port]]
name = ["smp_*", "dir_in_*", "drn_ready", "dir_out_*", "drn_valid", "drn_data*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# tile_id is tied to a constant at the top
[[timing.port]]
name = ["tile_id*"]
modes = ["func"]
input_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Activity for power: the sustained full-load run, over whole blocks, at the
# slow corner where the specification's power and drop targets stand
[power]
corner = "slow_1p08V_125C"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# The tile alone, as each of the four tiles, with drain stalls that fill its FIFO and core resets in traffic
[[extra_bench]]
top = "rotation_tile_tb"
files = ["tb/sunflower_model.sv", "tests/rotation_tile_tb.sv"]
plusargs = [
  "+tile=0 +seed=1",
  "+tile=1 +seed=2",
  "+tile=2 +seed=3",
  "+tile=3 +seed=4",
  "+tile=0 +drain_stall=38 +seed=5",
  "+tile=1 +drain_stall=32 +seed=6",
  "+tile=2 +drain_stall=28 +seed=7",
  "+tile=3 +core_reset +seed=8",
  "+tile=1 +core_reset +seed=9"
]
