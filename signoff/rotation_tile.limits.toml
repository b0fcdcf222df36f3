# Sunflower-PCA rotation tile: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                   # twice the tile's planned 16,000

[limits]
ir_drop_pct = 1.5               # 3% per rail, shared equally with the top

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518               # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                # 25 MHz scan shift
uncertainty_ns = [0.05, 0.225]
