include = "signoff/egr_top.limits.toml"
design = "build/revb/designs/egr_top.json"
# The top's layout is read flat with eight partition copies (a DEF of about
# 300 MB with its fill), so every tool gets three times its usual time-out.
patience = 3

[vars]
# The partition's hand-off views; a stand-in's folder may be given with -D.
port_views = "build/egr_port_revb/views"

[files]
synth = "build/revb/synth/egr_top.v"
def = "build/egr_top/final.def"
gds = "build/egr_top_revb/final.gds"

# The top's own layout is revision A's routed DEF unchanged, and only the
# partition inside it changes, so the frozen comparison belongs to the
# partition's configuration; sign-off refuses a start that equals the layout.

[[mode]]
name = "func"
sdc = ["constraints/egr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_top_shift.sdc"]

# Clocks, resets and scan in the functional mode: driven and loaded as every
# port, with no budget, since they carry no timed data there
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partition, hardened once and placed eight times
[[macro]]
name = "egr_port"
lef = "$port_views/egr_port.lef"
gds = "build/egr_port_revb/6_final.gds"
report = "build/signoff-runs/egr_port_revb/report.json"
lib = { slow = "$port_views/egr_port_slow.lib", typical = "$port_views/egr_port_typical.lib", fast = "$port_views/egr_port_fast.lib" }

# The cell buffer's SRAM, inside every partition
[[macro]]
name = "fakeram_256x128"

# APB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "registers are 32 bits wide at byte addresses, so apb_paddr[1:0] is ignored, as is apb_pprot; the slave's own state machine enters the access phase on the cycle after the setup phase, so apb_penable carries nothing that it does not already know"

# Clock crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the APB request level, into clk through u_cross.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.ack"]
reason = "the acknowledge level, back into pclk through u_cross.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "address and write data held on pclk while the request is high, taken on clk through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cross.ack_rdata"]
reason = "read data held on clk while the acknowledge is high, taken on pclk once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "the partitions' chain inputs, straight from the scan ports: with scan_en low no flop takes them in the functional mode, so the functional constraints time them for hold only"

# Scan, added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flops after the floorplan and its four chains are stitched after global placement; the RTL leaves those chains open"

# Supply points of the assumed bumps, 50 um apart for each rail, five points a
# bump along the M9 strap under its 16 um pad. Written by flow/top/bumps.tcl
# from the floorplan (make top-bumps); the table below is its output.
[power]
sources.VDD = [
  ["M9", 924.200, 17.000],
  ["M9", 924.200, 21.000],
  ["M9", 924.200, 25.000],
  ["M9", 924.200, 29.000],
  ["M9", 924.200, 33.000],
  ["M9", 924.200, 67.000],
  ["M9", 924.200, 71.000],
  ["M9", 924.200, 75.000],
  ["M9", 924.200, 79.000],
  ["M9", 924.200, 83.000],
  ["M9", 924.200, 117.000],
  ["M9", 924.200, 121.000],
  ["M9", 924.200, 125.000],
  ["M9", 924.200, 129.000],
  ["M9", 924.200, 133.000],
  ["M9", 924.200, 167.000],
  ["M9", 924.200, 171.000],
  ["M9", 924.200, 175.000],
  ["M9", 924.200, 179.000],
  ["M9", 924.200, 183.000],
  ["M9", 924.200, 217.000],
  ["M9", 924.200, 221.000],
  ["M9", 924.200, 225.000],
  ["M9", 924.200, 229.000],
  ["M9", 924.200, 233.000],
  ["M9", 874.200, 17.000],
  ["M9", 874.200, 21.000],
  ["M9", 874.200, 25.000],
  ["M9", 874.200, 29.000],
  ["M9", 874.200, 33.000],
  ["M9", 874.200, 67.000],
  ["M9", 874.200, 71.000],
  ["M9", 874.200, 75.000],
  ["M9", 874.200, 79.000],
  ["M9", 874.200, 83.000],
  ["M9", 874.200, 117.000],
  ["M9", 874.200, 121.000],
  ["M9", 874.200, 125.000],
  ["M9", 874.200, 129.000],
  ["M9", 874.200, 133.000],
  ["M9", 874.200, 167.000],
  ["M9", 874.200, 171.000],
  ["M9", 874.200, 175.000],
  ["M9", 874.200, 179.000],
  ["M9", 874.200, 183.000],
  ["M9", 874.200, 217.000],
  ["M9", 874.200, 221.000],
  ["M9", 874.200, 225.000],
  ["M9", 874.200, 229.000],
  ["M9", 874.200, 233.000],
  ["M9", 824.200, 17.000],
  ["M9", 824.200, 21.000],
  ["M9", 824.200, 25.000],
  ["M9", 824.200, 29.000],
  ["M9", 824.200, 33.000],
  ["M9", 824.200, 67.000],
  ["M9", 824.200, 71.000],
  ["M9", 824.200, 75.000],
  ["M9", 824.200, 79.000],
  ["M9", 824.200, 83.000],
  ["M9", 824.200, 117.000],
  ["M9", 824.200, 121.000],
  ["M9", 824.200, 125.000],
  ["M9", 824.200, 129.000],
  ["M9", 824.200, 133.000],
  ["M9", 824.200, 167.000],
  ["M9", 824.200, 171.000],
  ["M9", 824.200, 175.000],
  ["M9", 824.200, 179.000],
  ["M9", 824.200, 183.000],
  ["M9", 824.200, 217.000],
  ["M9", 824.200, 221.000],
  ["M9", 824.200, 225.000],
  ["M9", 824.200, 229.000],
  ["M9", 824.200, 233.000],
  ["M9", 774.200, 17.000],
  ["M9", 774.200, 21.000],
  ["M9", 774.200, 25.000],
  ["M9", 774.200, 29.000],
  ["M9", 774.200, 33.000],
  ["M9", 774.200, 67.000],
  ["M9", 774.200, 71.000],
  ["M9", 774.200, 75.000],
  ["M9", 774.200, 79.000],
  ["M9", 774.200, 83.000],
  ["M9", 774.200, 117.000],
  ["M9", 774.200, 121.000],
  ["M9", 774.200, 125.000],
  ["M9", 774.200, 129.000],
  ["M9", 774.200, 133.000],
  ["M9", 774.200, 167.000],
  ["M9", 774.200, 171.000],
  ["M9", 774.200, 175.000],
  ["M9", 774.200, 179.000],
  ["M9", 774.200, 183.000],
  ["M9", 774.200, 217.000],
  ["M9", 774.200, 221.000],
  ["M9", 774.200, 225.000],
  ["M9", 774.200, 229.000],
  ["M9", 774.200, 233.000],
  ["M9", 724.200, 17.000],
  ["M9", 724.200, 21.000],
  ["M9", 724.200, 25.000],
  ["M9", 724.200, 29.000],
  ["M9", 724.200, 33.000],
  ["M9", 724.200, 67.000],
  ["M9", 724.200, 71.000],
  ["M9", 724.200, 75.000],
  ["M9", 724.200, 79.000],
  ["M9", 724.200, 83.000],
  ["M9", 724.200, 117.000],
  ["M9", 724.200, 121.000],
  ["M9", 724.200, 125.000],
  ["M9", 724.200, 129.000],
  ["M9", 724.200, 133.000],
  ["M9", 724.200, 167.000],
  ["M9", 724.200, 171.000],
  ["M9", 724.200, 175.000],
  ["M9", 724.200, 179.000],
  ["M9", 724.200, 183.000],
  ["M9", 724.200, 217.000],
  ["M9", 724.200, 221.000],
  ["M9", 724.200, 225.000],
  ["M9", 724.200, 229.000],
  ["M9", 724.200, 233.000],
  ["M9", 674.200, 17.000],
  ["M9", 674.200, 21.000],
  ["M9", 674.200, 25.000],
  ["M9", 674.200, 29.000],
  ["M9", 674.200, 33.000],
  ["M9", 674.200, 67.000],
  ["M9", 674.200, 71.000],
  ["M9", 674.200, 75.000],
  ["M9", 674.200, 79.000],
  ["M9", 674.200, 83.000],
  ["M9", 674.200, 117.000],
  ["M9", 674.200, 121.000],
  ["M9", 674.200, 125.000],
  ["M9", 674.200, 129.000],
  ["M9", 674.200, 133.000],
  ["M9", 674.200, 167.000],
  ["M9", 674.200, 171.000],
  ["M9", 674.200, 175.000],
  ["M9", 674.200, 179.000],
  ["M9", 674.200, 183.000],
  ["M9", 674.200, 217.000],
  ["M9", 674.200, 221.000],
  ["M9", 674.200, 225.000],
  ["M9", 674.200, 229.000],
  ["M9", 674.200, 233.000],
  ["M9", 624.200, 17.000],
  ["M9", 624.200, 21.000],
  ["M9", 624.200, 25.000],
  ["M9", 624.200, 29.000],
  ["M9", 624.200, 33.000],
  ["M9", 624.200, 67.000],
  ["M9", 624.200, 71.000],
  ["M9", 624.200, 75.000],
  ["M9", 624.200, 79.000],
  ["M9", 624.200, 83.000],
  ["M9", 624.200, 117.000],
  ["M9", 624.200, 121.000],
  ["M9", 624.200, 125.000],
  ["M9", 624.200, 129.000],
  ["M9", 624.200, 133.000],
  ["M9", 624.200, 167.000],
  ["M9", 624.200, 171.000],
  ["M9", 624.200, 175.000],
  ["M9", 624.200, 179.000],
  ["M9", 624.200, 183.000],
  ["M9", 624.200, 217.000],
  ["M9", 624.200, 221.000],
  ["M9", 624.200, 225.000],
  ["M9", 624.200, 229.000],
  ["M9", 624.200, 233.000],
  ["M9", 574.200, 17.000],
  ["M9", 574.200, 21.000],
  ["M9", 574.200, 25.000],
  ["M9", 574.200, 29.000],
  ["M9", 574.200, 33.000],
  ["M9", 574.200, 67.000],
  ["M9", 574.200, 71.000],
  ["M9", 574.200, 75.000],
  ["M9", 574.200, 79.000],
  ["M9", 574.200, 83.000],
  ["M9", 574.200, 117.000],
  ["M9", 574.200, 121.000],
  ["M9", 574.200, 125.000],
  ["M9", 574.200, 129.000],
  ["M9", 574.200, 133.000],
  ["M9", 574.200, 167.000],
  ["M9", 574.200, 171.000],
  ["M9", 574.200, 175.000],
  ["M9", 574.200, 179.000],
  ["M9", 574.200, 183.000],
  ["M9", 574.200, 217.000],
  ["M9", 574.200, 221.000],
  ["M9", 574.200, 225.000],
  ["M9", 574.200, 229.000],
  ["M9", 574.200, 233.000],
  ["M9", 524.200, 17.000],
  ["M9", 524.200, 21.000],
  ["M9", 524.200, 25.000],
  ["M9", 524.200, 29.000],
  ["M9", 524.200, 33.000],
  ["M9", 524.200, 67.000],
  ["M9", 524.200, 71.000],
  ["M9", 524.200, 75.000],
  ["M9", 524.200, 79.000],
  ["M9", 524.200, 83.000],
  ["M9", 524.200, 117.000],
  ["M9", 524.200, 121.000],
  ["M9", 524.200, 125.000],
  ["M9", 524.200, 129.000],
  ["M9", 524.200, 133.000],
  ["M9", 524.200, 167.000],
  ["M9", 524.200, 171.000],
  ["M9", 524.200, 175.000],
  ["M9", 524.200, 179.000],
  ["M9", 524.200, 183.000],
  ["M9", 524.200, 217.000],
  ["M9", 524.200, 221.000],
  ["M9", 524.200, 225.000],
  ["M9", 524.200, 229.000],
  ["M9", 524.200, 233.000],
  ["M9", 474.200, 17.000],
  ["M9", 474.200, 21.000],
  ["M9", 474.200, 25.000],
  ["M9", 474.200, 29.000],
  ["M9", 474.200, 33.000],
  ["M9", 474.200, 67.000],
  ["M9", 474.200, 71.000],
  ["M9", 474.200, 75.000],
  ["M9", 474.200, 79.000],
  ["M9", 474.200, 83.000],
  ["M9", 474.200, 117.000],
  ["M9", 474.200, 121.000],
  ["M9", 474.200, 125.000],
  ["M9", 474.200, 129.000],
  ["M9", 474.200, 133.000],
  ["M9", 474.200, 167.000],
  ["M9", 474.200, 171.000],
  ["M9", 474.200, 175.000],
  ["M9", 474.200, 179.000],
  ["M9", 474.200, 183.000],
  ["M9", 474.200, 217.000],
  ["M9", 474.200, 221.000],
  ["M9", 474.200, 225.000],
  ["M9", 474.200, 229.000],
  ["M9", 474.200, 233.000],
  ["M9", 424.200, 17.000],
  ["M9", 424.200, 21.000],
  ["M9", 424.200, 25.000],
  ["M9", 424.200, 29.000],
  ["M9", 424.200, 33.000],
  ["M9", 424.200, 67.000],
  ["M9", 424.200, 71.000],
  ["M9", 424.200, 75.000],
  ["M9", 424.200, 79.000],
  ["M9", 424.200, 83.000],
  ["M9", 424.200, 117.000],
  ["M9", 424.200, 121.000],
  ["M9", 424.200, 125.000],
  ["M9", 424.200, 129.000],
  ["M9", 424.200, 133.000],
  ["M9", 424.200, 167.000],
  ["M9", 424.200, 171.000],
  ["M9", 424.200, 175.000],
  ["M9", 424.200, 179.000],
  ["M9", 424.200, 183.000],
  ["M9", 424.200, 217.000],
  ["M9", 424.200, 221.000],
  ["M9", 424.200, 225.000],
  ["M9", 424.200, 229.000],
  ["M9", 424.200, 233.000],
  ["M9", 374.200, 17.000],
  ["M9", 374.200, 21.000],
  ["M9", 374.200, 25.000],
  ["M9", 374.200, 29.000],
  ["M9", 374.200, 33.000],
  ["M9", 374.200, 67.000],
  ["M9", 374.200, 71.000],
  ["M9", 374.200, 75.000],
  ["M9", 374.200, 79.000],
  ["M9", 374.200, 83.000],
  ["M9", 374.200, 117.000],
  ["M9", 374.200, 121.000],
  ["M9", 374.200, 125.000],
  ["M9", 374.200, 129.000],
  ["M9", 374.200, 133.000],
  ["M9", 374.200, 167.000],
  ["M9", 374.200, 171.000],
  ["M9", 374.200, 175.000],
  ["M9", 374.200, 179.000],
  ["M9", 374.200, 183.000],
  ["M9", 374.200, 217.000],
  ["M9", 374.200, 221.000],
  ["M9", 374.200, 225.000],
  ["M9", 374.200, 229.000],
  ["M9", 374.200, 233.000],
  ["M9", 324.200, 17.000],
  ["M9", 324.200, 21.000],
  ["M9", 324.200, 25.000],
  ["M9", 324.200, 29.000],
  ["M9", 324.200, 33.000],
  ["M9", 324.200, 67.000],
  ["M9", 324.200, 71.000],
  ["M9", 324.200, 75.000],
  ["M9", 324.200, 79.000],
  ["M9", 324.200, 83.000],
  ["M9", 324.200, 117.000],
  ["M9", 324.200, 121.000],
  ["M9", 324.200, 125.000],
  ["M9", 324.200, 129.000],
  ["M9", 324.200, 133.000],
  ["M9", 324.200, 167.000],
  ["M9", 324.200, 171.000],
  ["M9", 324.200, 175.000],
  ["M9", 324.200, 179.000],
  ["M9", 324.200, 183.000],
  ["M9", 324.200, 217.000],
  ["M9", 324.200, 221.000],
  ["M9", 324.200, 225.000],
  ["M9", 324.200, 229.000],
  ["M9", 324.200, 233.000],
  ["M9", 274.200, 17.000],
  ["M9", 274.200, 21.000],
  ["M9", 274.200, 25.000],
  ["M9", 274.200, 29.000],
  ["M9", 274.200, 33.000],
  ["M9", 274.200, 67.000],
  ["M9", 274.200, 71.000],
  ["M9", 274.200, 75.000],
  ["M9", 274.200, 79.000],
  ["M9", 274.200, 83.000],
  ["M9", 274.200, 117.000],
  ["M9", 274.200, 121.000],
  ["M9", 274.200, 125.000],
  ["M9", 274.200, 129.000],
  ["M9", 274.200, 133.000],
  ["M9", 274.200, 167.000],
  ["M9", 274.200, 171.000],
  ["M9", 274.200, 175.000],
  ["M9", 274.200, 179.000],
  ["M9", 274.200, 183.000],
  ["M9", 274.200, 217.000],
  ["M9", 274.200, 221.000],
  ["M9", 274.200, 225.000],
  ["M9", 274.200, 229.000],
  ["M9", 274.200, 233.000],
  ["M9", 224.200, 17.000],
  ["M9", 224.200, 21.000],
  ["M9", 224.200, 25.000],
  ["M9", 224.200, 29.000],
  ["M9", 224.200, 33.000],
  ["M9", 224.200, 67.000],
  ["M9", 224.200, 71.000],
  ["M9", 224.200, 75.000],
  ["M9", 224.200, 79.000],
  ["M9", 224.200, 83.000],
  ["M9", 224.200, 117.000],
  ["M9", 224.200, 121.000],
  ["M9", 224.200, 125.000],
  ["M9", 224.200, 129.000],
  ["M9", 224.200, 133.000],
  ["M9", 224.200, 167.000],
  ["M9", 224.200, 171.000],
  ["M9", 224.200, 175.000],
  ["M9", 224.200, 179.000],
  ["M9", 224.200, 183.000],
  ["M9", 224.200, 217.000],
  ["M9", 224.200, 221.000],
  ["M9", 224.200, 225.000],
  ["M9", 224.200, 229.000],
  ["M9", 224.200, 233.000],
  ["M9", 174.200, 17.000],
  ["M9", 174.200, 21.000],
  ["M9", 174.200, 25.000],
  ["M9", 174.200, 29.000],
  ["M9", 174.200, 33.000],
  ["M9", 174.200, 67.000],
  ["M9", 174.200, 71.000],
  ["M9", 174.200, 75.000],
  ["M9", 174.200, 79.000],
  ["M9", 174.200, 83.000],
  ["M9", 174.200, 117.000],
  ["M9", 174.200, 121.000],
  ["M9", 174.200, 125.000],
  ["M9", 174.200, 129.000],
  ["M9", 174.200, 133.000],
  ["M9", 174.200, 167.000],
  ["M9", 174.200, 171.000],
  ["M9", 174.200, 175.000],
  ["M9", 174.200, 179.000],
  ["M9", 174.200, 183.000],
  ["M9", 174.200, 217.000],
  ["M9", 174.200, 221.000],
  ["M9", 174.200, 225.000],
  ["M9", 174.200, 229.000],
  ["M9", 174.200, 233.000],
  ["M9", 124.200, 17.000],
  ["M9", 124.200, 21.000],
  ["M9", 124.200, 25.000],
  ["M9", 124.200, 29.000],
  ["M9", 124.200, 33.000],
  ["M9", 124.200, 67.000],
  ["M9", 124.200, 71.000],
  ["M9", 124.200, 75.000],
  ["M9", 124.200, 79.000],
  ["M9", 124.200, 83.000],
  ["M9", 124.200, 117.000],
  ["M9", 124.200, 121.000],
  ["M9", 124.200, 125.000],
  ["M9", 124.200, 129.000],
  ["M9", 124.200, 133.000],
  ["M9", 124.200, 167.000],
  ["M9", 124.200, 171.000],
  ["M9", 124.200, 175.000],
  ["M9", 124.200, 179.000],
  ["M9", 124.200, 183.000],
  ["M9", 124.200, 217.000],
  ["M9", 124.200, 221.000],
  ["M9", 124.200, 225.000],
  ["M9", 124.200, 229.000],
  ["M9", 124.200, 233.000],
  ["M9", 74.200, 17.000],
  ["M9", 74.200, 21.000],
  ["M9", 74.200, 25.000],
  ["M9", 74.200, 29.000],
  ["M9", 74.200, 33.000],
  ["M9", 74.200, 67.000],
  ["M9", 74.200, 71.000],
  ["M9", 74.200, 75.000],
  ["M9", 74.200, 79.000],
  ["M9", 74.200, 83.000],
  ["M9", 74.200, 117.000],
  ["M9", 74.200, 121.000],
  ["M9", 74.200, 125.000],
  ["M9", 74.200, 129.000],
  ["M9", 74.200, 133.000],
  ["M9", 74.200, 167.000],
  ["M9", 74.200, 171.000],
  ["M9", 74.200, 175.000],
  ["M9", 74.200, 179.000],
  ["M9", 74.200, 183.000],
  ["M9", 74.200, 217.000],
  ["M9", 74.200, 221.000],
  ["M9", 74.200, 225.000],
  ["M9", 74.200, 229.000],
  ["M9", 74.200, 233.000],
  ["M9", 24.200, 17.000],
  ["M9", 24.200, 21.000],
  ["M9", 24.200, 25.000],
  ["M9", 24.200, 29.000],
  ["M9", 24.200, 33.000],
  ["M9", 24.200, 67.000],
  ["M9", 24.200, 71.000],
  ["M9", 24.200, 75.000],
  ["M9", 24.200, 79.000],
  ["M9", 24.200, 83.000],
  ["M9", 24.200, 117.000],
  ["M9", 24.200, 121.000],
  ["M9", 24.200, 125.000],
  ["M9", 24.200, 129.000],
  ["M9", 24.200, 133.000],
  ["M9", 24.200, 167.000],
  ["M9", 24.200, 171.000],
  ["M9", 24.200, 175.000],
  ["M9", 24.200, 179.000],
  ["M9", 24.200, 183.000],
  ["M9", 24.200, 217.000],
  ["M9", 24.200, 221.000],
  ["M9", 24.200, 225.000],
  ["M9", 24.200, 229.000],
  ["M9", 24.200, 233.000]
]
sources.VSS = [
  ["M9", 949.200, 17.000],
  ["M9", 949.200, 21.000],
  ["M9", 949.200, 25.000],
  ["M9", 949.200, 29.000],
  ["M9", 949.200, 33.000],
  ["M9", 949.200, 67.000],
  ["M9", 949.200, 71.000],
  ["M9", 949.200, 75.000],
  ["M9", 949.200, 79.000],
  ["M9", 949.200, 83.000],
  ["M9", 949.200, 117.000],
  ["M9", 949.200, 121.000],
  ["M9", 949.200, 125.000],
  ["M9", 949.200, 129.000],
  ["M9", 949.200, 133.000],
  ["M9", 949.200, 167.000],
  ["M9", 949.200, 171.000],
  ["M9", 949.200, 175.000],
  ["M9", 949.200, 179.000],
  ["M9", 949.200, 183.000],
  ["M9", 949.200, 217.000],
  ["M9", 949.200, 221.000],
  ["M9", 949.200, 225.000],
  ["M9", 949.200, 229.000],
  ["M9", 949.200, 233.000],
  ["M9", 899.200, 17.000],
  ["M9", 899.200, 21.000],
  ["M9", 899.200, 25.000],
  ["M9", 899.200, 29.000],
  ["M9", 899.200, 33.000],
  ["M9", 899.200, 67.000],
  ["M9", 899.200, 71.000],
  ["M9", 899.200, 75.000],
  ["M9", 899.200, 79.000],
  ["M9", 899.200, 83.000],
  ["M9", 899.200, 117.000],
  ["M9", 899.200, 121.000],
  ["M9", 899.200, 125.000],
  ["M9", 899.200, 129.000],
  ["M9", 899.200, 133.000],
  ["M9", 899.200, 167.000],
  ["M9", 899.200, 171.000],
  ["M9", 899.200, 175.000],
  ["M9", 899.200, 179.000],
  ["M9", 899.200, 183.000],
  ["M9", 899.200, 217.000],
  ["M9", 899.200, 221.000],
  ["M9", 899.200, 225.000],
  ["M9", 899.200, 229.000],
  ["M9", 899.200, 233.000],
  ["M9", 849.200, 17.000],
  ["M9", 849.200, 21.000],
  ["M9", 849.200, 25.000],
  ["M9", 849.200, 29.000],
  ["M9", 849.200, 33.000],
  ["M9", 849.200, 67.000],
  ["M9", 849.200, 71.000],
  ["M9", 849.200, 75.000],
  ["M9", 849.200, 79.000],
  ["M9", 849.200, 83.000],
  ["M9", 849.200, 117.000],
  ["M9", 849.200, 121.000],
  ["M9", 849.200, 125.000],
  ["M9", 849.200, 129.000],
  ["M9", 849.200, 133.000],
  ["M9", 849.200, 167.000],
  ["M9", 849.200, 171.000],
  ["M9", 849.200, 175.000],
  ["M9", 849.200, 179.000],
  ["M9", 849.200, 183.000],
  ["M9", 849.200, 217.000],
  ["M9", 849.200, 221.000],
  ["M9", 849.200, 225.000],
  ["M9", 849.200, 229.000],
  ["M9", 849.200, 233.000],
  ["M9", 799.200, 17.000],
  ["M9", 799.200, 21.000],
  ["M9", 799.200, 25.000],
  ["M9", 799.200, 29.000],
  ["M9", 799.200, 33.000],
  ["M9", 799.200, 67.000],
  ["M9", 799.200, 71.000],
  ["M9", 799.200, 75.000],
  ["M9", 799.200, 79.000],
  ["M9", 799.200, 83.000],
  ["M9", 799.200, 117.000],
  ["M9", 799.200, 121.000],
  ["M9", 799.200, 125.000],
  ["M9", 799.200, 129.000],
  ["M9", 799.200, 133.000],
  ["M9", 799.200, 167.000],
  ["M9", 799.200, 171.000],
  ["M9", 799.200, 175.000],
  ["M9", 799.200, 179.000],
  ["M9", 799.200, 183.000],
  ["M9", 799.200, 217.000],
  ["M9", 799.200, 221.000],
  ["M9", 799.200, 225.000],
  ["M9", 799.200, 229.000],
  ["M9", 799.200, 233.000],
  ["M9", 749.200, 17.000],
  ["M9", 749.200, 21.000],
  ["M9", 749.200, 25.000],
  ["M9", 749.200, 29.000],
  ["M9", 749.200, 33.000],
  ["M9", 749.200, 67.000],
  ["M9", 749.200, 71.000],
  ["M9", 749.200, 75.000],
  ["M9", 749.200, 79.000],
  ["M9", 749.200, 83.000],
  ["M9", 749.200, 117.000],
  ["M9", 749.200, 121.000],
  ["M9", 749.200, 125.000],
  ["M9", 749.200, 129.000],
  ["M9", 749.200, 133.000],
  ["M9", 749.200, 167.000],
  ["M9", 749.200, 171.000],
  ["M9", 749.200, 175.000],
  ["M9", 749.200, 179.000],
  ["M9", 749.200, 183.000],
  ["M9", 749.200, 217.000],
  ["M9", 749.200, 221.000],
  ["M9", 749.200, 225.000],
  ["M9", 749.200, 229.000],
  ["M9", 749.200, 233.000],
  ["M9", 699.200, 17.000],
  ["M9", 699.200, 21.000],
  ["M9", 699.200, 25.000],
  ["M9", 699.200, 29.000],
  ["M9", 699.200, 33.000],
  ["M9", 699.200, 67.000],
  ["M9", 699.200, 71.000],
  ["M9", 699.200, 75.000],
  ["M9", 699.200, 79.000],
  ["M9", 699.200, 83.000],
  ["M9", 699.200, 117.000],
  ["M9", 699.200, 121.000],
  ["M9", 699.200, 125.000],
  ["M9", 699.200, 129.000],
  ["M9", 699.200, 133.000],
  ["M9", 699.200, 167.000],
  ["M9", 699.200, 171.000],
  ["M9", 699.200, 175.000],
  ["M9", 699.200, 179.000],
  ["M9", 699.200, 183.000],
  ["M9", 699.200, 217.000],
  ["M9", 699.200, 221.000],
  ["M9", 699.200, 225.000],
  ["M9", 699.200, 229.000],
  ["M9", 699.200, 233.000],
  ["M9", 649.200, 17.000],
  ["M9", 649.200, 21.000],
  ["M9", 649.200, 25.000],
  ["M9", 649.200, 29.000],
  ["M9", 649.200, 33.000],
  ["M9", 649.200, 67.000],
  ["M9", 649.200, 71.000],
  ["M9", 649.200, 75.000],
  ["M9", 649.200, 79.000],
  ["M9", 649.200, 83.000],
  ["M9", 649.200, 117.000],
  ["M9", 649.200, 121.000],
  ["M9", 649.200, 125.000],
  ["M9", 649.200, 129.000],
  ["M9", 649.200, 133.000],
  ["M9", 649.200, 167.000],
  ["M9", 649.200, 171.000],
  ["M9", 649.200, 175.000],
  ["M9", 649.200, 179.000],
  ["M9", 649.200, 183.000],
  ["M9", 649.200, 217.000],
  ["M9", 649.200, 221.000],
  ["M9", 649.200, 225.000],
  ["M9", 649.200, 229.000],
  ["M9", 649.200, 233.000],
  ["M9", 599.200, 17.000],
  ["M9", 599.200, 21.000],
  ["M9", 599.200, 25.000],
  ["M9", 599.200, 29.000],
  ["M9", 599.200, 33.000],
  ["M9", 599.200, 67.000],
  ["M9", 599.200, 71.000],
  ["M9", 599.200, 75.000],
  ["M9", 599.200, 79.000],
  ["M9", 599.200, 83.000],
  ["M9", 599.200, 117.000],
  ["M9", 599.200, 121.000],
  ["M9", 599.200, 125.000],
  ["M9", 599.200, 129.000],
  ["M9", 599.200, 133.000],
  ["M9", 599.200, 167.000],
  ["M9", 599.200, 171.000],
  ["M9", 599.200, 175.000],
  ["M9", 599.200, 179.000],
  ["M9", 599.200, 183.000],
  ["M9", 599.200, 217.000],
  ["M9", 599.200, 221.000],
  ["M9", 599.200, 225.000],
  ["M9", 599.200, 229.000],
  ["M9", 599.200, 233.000],
  ["M9", 549.200, 17.000],
  ["M9", 549.200, 21.000],
  ["M9", 549.200, 25.000],
  ["M9", 549.200, 29.000],
  ["M9", 549.200, 33.000],
  ["M9", 549.200, 67.000],
  ["M9", 549.200, 71.000],
  ["M9", 549.200, 75.000],
  ["M9", 549.200, 79.000],
  ["M9", 549.200, 83.000],
  ["M9", 549.200, 117.000],
  ["M9", 549.200, 121.000],
  ["M9", 549.200, 125.000],
  ["M9", 549.200, 129.000],
  ["M9", 549.200, 133.000],
  ["M9", 549.200, 167.000],
  ["M9", 549.200, 171.000],
  ["M9", 549.200, 175.000],
  ["M9", 549.200, 179.000],
  ["M9", 549.200, 183.000],
  ["M9", 549.200, 217.000],
  ["M9", 549.200, 221.000],
  ["M9", 549.200, 225.000],
  ["M9", 549.200, 229.000],
  ["M9", 549.200, 233.000],
  ["M9", 499.200, 17.000],
  ["M9", 499.200, 21.000],
  ["M9", 499.200, 25.000],
  ["M9", 499.200, 29.000],
  ["M9", 499.200, 33.000],
  ["M9", 499.200, 67.000],
  ["M9", 499.200, 71.000],
  ["M9", 499.200, 75.000],
  ["M9", 499.200, 79.000],
  ["M9", 499.200, 83.000],
  ["M9", 499.200, 117.000],
  ["M9", 499.200, 121.000],
  ["M9", 499.200, 125.000],
  ["M9", 499.200, 129.000],
  ["M9", 499.200, 133.000],
  ["M9", 499.200, 167.000],
  ["M9", 499.200, 171.000],
  ["M9", 499.200, 175.000],
  ["M9", 499.200, 179.000],
  ["M9", 499.200, 183.000],
  ["M9", 499.200, 217.000],
  ["M9", 499.200, 221.000],
  ["M9", 499.200, 225.000],
  ["M9", 499.200, 229.000],
  ["M9", 499.200, 233.000],
  ["M9", 449.200, 17.000],
  ["M9", 449.200, 21.000],
  ["M9", 449.200, 25.000],
  ["M9", 449.200, 29.000],
  ["M9", 449.200, 33.000],
  ["M9", 449.200, 67.000],
  ["M9", 449.200, 71.000],
  ["M9", 449.200, 75.000],
  ["M9", 449.200, 79.000],
  ["M9", 449.200, 83.000],
  ["M9", 449.200, 117.000],
  ["M9", 449.200, 121.000],
  ["M9", 449.200, 125.000],
  ["M9", 449.200, 129.000],
  ["M9", 449.200, 133.000],
  ["M9", 449.200, 167.000],
  ["M9", 449.200, 171.000],
  ["M9", 449.200, 175.000],
  ["M9", 449.200, 179.000],
  ["M9", 449.200, 183.000],
  ["M9", 449.200, 217.000],
  ["M9", 449.200, 221.000],
  ["M9", 449.200, 225.000],
  ["M9", 449.200, 229.000],
  ["M9", 449.200, 233.000],
  ["M9", 399.200, 17.000],
  ["M9", 399.200, 21.000],
  ["M9", 399.200, 25.000],
  ["M9", 399.200, 29.000],
  ["M9", 399.200, 33.000],
  ["M9", 399.200, 67.000],
  ["M9", 399.200, 71.000],
  ["M9", 399.200, 75.000],
  ["M9", 399.200, 79.000],
  ["M9", 399.200, 83.000],
  ["M9", 399.200, 117.000],
  ["M9", 399.200, 121.000],
  ["M9", 399.200, 125.000],
  ["M9", 399.200, 129.000],
  ["M9", 399.200, 133.000],
  ["M9", 399.200, 167.000],
  ["M9", 399.200, 171.000],
  ["M9", 399.200, 175.000],
  ["M9", 399.200, 179.000],
  ["M9", 399.200, 183.000],
  ["M9", 399.200, 217.000],
  ["M9", 399.200, 221.000],
  ["M9", 399.200, 225.000],
  ["M9", 399.200, 229.000],
  ["M9", 399.200, 233.000],
  ["M9", 349.200, 17.000],
  ["M9", 349.200, 21.000],
  ["M9", 349.200, 25.000],
  ["M9", 349.200, 29.000],
  ["M9", 349.200, 33.000],
  ["M9", 349.200, 67.000],
  ["M9", 349.200, 71.000],
  ["M9", 349.200, 75.000],
  ["M9", 349.200, 79.000],
  ["M9", 349.200, 83.000],
  ["M9", 349.200, 117.000],
  ["M9", 349.200, 121.000],
  ["M9", 349.200, 125.000],
  ["M9", 349.200, 129.000],
  ["M9", 349.200, 133.000],
  ["M9", 349.200, 167.000],
  ["M9", 349.200, 171.000],
  ["M9", 349.200, 175.000],
  ["M9", 349.200, 179.000],
  ["M9", 349.200, 183.000],
  ["M9", 349.200, 217.000],
  ["M9", 349.200, 221.000],
  ["M9", 349.200, 225.000],
  ["M9", 349.200, 229.000],
  ["M9", 349.200, 233.000],
  ["M9", 299.200, 17.000],
  ["M9", 299.200, 21.000],
  ["M9", 299.200, 25.000],
  ["M9", 299.200, 29.000],
  ["M9", 299.200, 33.000],
  ["M9", 299.200, 67.000],
  ["M9", 299.200, 71.000],
  ["M9", 299.200, 75.000],
  ["M9", 299.200, 79.000],
  ["M9", 299.200, 83.000],
  ["M9", 299.200, 117.000],
  ["M9", 299.200, 121.000],
  ["M9", 299.200, 125.000],
  ["M9", 299.200, 129.000],
  ["M9", 299.200, 133.000],
  ["M9", 299.200, 167.000],
  ["M9", 299.200, 171.000],
  ["M9", 299.200, 175.000],
  ["M9", 299.200, 179.000],
  ["M9", 299.200, 183.000],
  ["M9", 299.200, 217.000],
  ["M9", 299.200, 221.000],
  ["M9", 299.200, 225.000],
  ["M9", 299.200, 229.000],
  ["M9", 299.200, 233.000],
  ["M9", 249.200, 17.000],
  ["M9", 249.200, 21.000],
  ["M9", 249.200, 25.000],
  ["M9", 249.200, 29.000],
  ["M9", 249.200, 33.000],
  ["M9", 249.200, 67.000],
  ["M9", 249.200, 71.000],
  ["M9", 249.200, 75.000],
  ["M9", 249.200, 79.000],
  ["M9", 249.200, 83.000],
  ["M9", 249.200, 117.000],
  ["M9", 249.200, 121.000],
  ["M9", 249.200, 125.000],
  ["M9", 249.200, 129.000],
  ["M9", 249.200, 133.000],
  ["M9", 249.200, 167.000],
  ["M9", 249.200, 171.000],
  ["M9", 249.200, 175.000],
  ["M9", 249.200, 179.000],
  ["M9", 249.200, 183.000],
  ["M9", 249.200, 217.000],
  ["M9", 249.200, 221.000],
  ["M9", 249.200, 225.000],
  ["M9", 249.200, 229.000],
  ["M9", 249.200, 233.000],
  ["M9", 199.200, 17.000],
  ["M9", 199.200, 21.000],
  ["M9", 199.200, 25.000],
  ["M9", 199.200, 29.000],
  ["M9", 199.200, 33.000],
  ["M9", 199.200, 67.000],
  ["M9", 199.200, 71.000],
  ["M9", 199.200, 75.000],
  ["M9", 199.200, 79.000],
  ["M9", 199.200, 83.000],
  ["M9", 199.200, 117.000],
  ["M9", 199.200, 121.000],
  ["M9", 199.200, 125.000],
  ["M9", 199.200, 129.000],
  ["M9", 199.200, 133.000],
  ["M9", 199.200, 167.000],
  ["M9", 199.200, 171.000],
  ["M9", 199.200, 175.000],
  ["M9", 199.200, 179.000],
  ["M9", 199.200, 183.000],
  ["M9", 199.200, 217.000],
  ["M9", 199.200, 221.000],
  ["M9", 199.200, 225.000],
  ["M9", 199.200, 229.000],
  ["M9", 199.200, 233.000],
  ["M9", 149.200, 17.000],
  ["M9", 149.200, 21.000],
  ["M9", 149.200, 25.000],
  ["M9", 149.200, 29.000],
  ["M9", 149.200, 33.000],
  ["M9", 149.200, 67.000],
  ["M9", 149.200, 71.000],
  ["M9", 149.200, 75.000],
  ["M9", 149.200, 79.000],
  ["M9", 149.200, 83.000],
  ["M9", 149.200, 117.000],
  ["M9", 149.200, 121.000],
  ["M9", 149.200, 125.000],
  ["M9", 149.200, 129.000],
  ["M9", 149.200, 133.000],
  ["M9", 149.200, 167.000],
  ["M9", 149.200, 171.000],
  ["M9", 149.200, 175.000],
  ["M9", 149.200, 179.000],
  ["M9", 149.200, 183.000],
  ["M9", 149.200, 217.000],
  ["M9", 149.200, 221.000],
  ["M9", 149.200, 225.000],
  ["M9", 149.200, 229.000],
  ["M9", 149.200, 233.000],
  ["M9", 99.200, 17.000],
  ["M9", 99.200, 21.000],
  ["M9", 99.200, 25.000],
  ["M9", 99.200, 29.000],
  ["M9", 99.200, 33.000],
  ["M9", 99.200, 67.000],
  ["M9", 99.200, 71.000],
  ["M9", 99.200, 75.000],
  ["M9", 99.200, 79.000],
  ["M9", 99.200, 83.000],
  ["M9", 99.200, 117.000],
  ["M9", 99.200, 121.000],
  ["M9", 99.200, 125.000],
  ["M9", 99.200, 129.000],
  ["M9", 99.200, 133.000],
  ["M9", 99.200, 167.000],
  ["M9", 99.200, 171.000],
  ["M9", 99.200, 175.000],
  ["M9", 99.200, 179.000],
  ["M9", 99.200, 183.000],
  ["M9", 99.200, 217.000],
  ["M9", 99.200, 221.000],
  ["M9", 99.200, 225.000],
  ["M9", 99.200, 229.000],
  ["M9", 99.200, 233.000],
  ["M9", 49.200, 17.000],
  ["M9", 49.200, 21.000],
  ["M9", 49.200, 25.000],
  ["M9", 49.200, 29.000],
  ["M9", 49.200, 33.000],
  ["M9", 49.200, 67.000],
  ["M9", 49.200, 71.000],
  ["M9", 49.200, 75.000],
  ["M9", 49.200, 79.000],
  ["M9", 49.200, 83.000],
  ["M9", 49.200, 117.000],
  ["M9", 49.200, 121.000],
  ["M9", 49.200, 125.000],
  ["M9", 49.200, 129.000],
  ["M9", 49.200, 133.000],
  ["M9", 49.200, 167.000],
  ["M9", 49.200, 171.000],
  ["M9", 49.200, 175.000],
  ["M9", 49.200, 179.000],
  ["M9", 49.200, 183.000],
  ["M9", 49.200, 217.000],
  ["M9", 49.200, 221.000],
  ["M9", 49.200, 225.000],
  ["M9", 49.200, 229.000],
  ["M9", 49.200, 233.000]
]
