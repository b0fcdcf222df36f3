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

# Outline: square at 58% starting utilization of the cells that placement
# starts from, scan flops included, plus the row margins, on the 3.36 um pitch
# of both routing directions. At the RTL freeze the synthesized cells take
# 230,066 um2 and the scan flops add about 34,000 to 38,000 um2, so the side is
# at most about 705.6 um (release 1.4 is 655.20 um, sized without the scan flops)
[[goal]]
figure = "die_area_um2"
max = 500000
