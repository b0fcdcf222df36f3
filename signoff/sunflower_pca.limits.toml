# Sunflower-PCA top level: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the top's own planned 16,000

[limits]
ir_drop_pct = 1.5               # 3% per rail, shared equally with the tile

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518               # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0                # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0                # 25 MHz scan shift
uncertainty_ns = [0.05, 0.225]

# Port budgets
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]           # the formatter is adjacent
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["sco_*", "fac_*"]
modes = ["func"]
input_ns = [0.0, 4.1]           # the fabric bridge is across the die
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]         # test ports, and every port in shift
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and the diagonal chain
[[goal]]
figure = "bench_pixel_interval_cycles"
max = 34                        # one rotation unit a tile, set by the trial synthesis

[[goal]]
figure = "bench_level_latency_cycles"
max = 14

# Outline: at most 4,000,000 um2, room for tiles at 58% starting utilization
# with their scan flops (specification, section Die size); release 1.1 is
# 1,900.80 um x 1,833.30 um = 3,484,737 um2
[[goal]]
figure = "die_area_um2"
max = 4000000
