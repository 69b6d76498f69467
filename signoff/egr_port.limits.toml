# Port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000 planned as placed

[limits]
ir_drop_pct = 0.75                 # the partition's share of the 3% static drop per rail

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# Outline at RTL freeze: 106.92 x 212.76 um, near 1:2, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 22750
