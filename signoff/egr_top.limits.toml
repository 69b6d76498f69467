# Egress pipe top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the 16,000 planned as placed for the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% static drop per rail

[timing]
max_delay_ns = 0.8888              # crossings and asynchronous inputs, one core clock period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.480]            # cell links in
output_ns = [0.0, 0.445]           # credits out
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mac*"]
modes = ["func"]
input_ns = [0.0, 0.400]            # MAC ready in
output_ns = [0.0, 0.355]           # MAC data out
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_line_rate_pct"     # delivered rate against 200GbE, back-to-back 65-byte frames
min = 100

[[goal]]
figure = "bench_latency_cycles"    # header cell's last beat at the block edge to first beat at port 7
max = 14

# Outline at RTL freeze: eight partitions in one row with channels of at most
# 10 um, the west column, the spine and the MAC strip (965.6 x 285.1 um)
[[goal]]
figure = "die_area_um2"
max = 275310
