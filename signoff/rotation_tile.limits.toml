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

# Outline: square at 58% starting utilization, 655.20 um on a side at the RTL
# freeze (the synthesized cells' area over 0.58, plus the row margins, on the
# 3.36 um pitch of both routing directions)
[[goal]]
figure = "die_area_um2"
max = 429300                    # 655.20 um x 655.20 um = 429,287 um2
