include = "signoff/egr_top.limits.toml"
design = "designs/egr_top.json"
# The top's layout is read flat with eight partition copies (a DEF of about
# 300 MB with its fill), so every tool gets three times its usual time-out.
patience = 3

[vars]
# The partition's hand-off views; a stand-in's folder may be given with -D.
port_views = "build/egr_port/views"

[files]
synth = "build/egr_top/synth.v"
def = "build/egr_top/final.def"
gds = "build/egr_top/final.gds"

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
gds = "build/egr_port/6_final.gds"
report = "build/signoff-runs/egr_port/report.json"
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

# Supply points of the assumed bumps, 50 um apart for each rail in rows centred
# on the die's height, five points a bump along the M9 strap under its 16 um
# pad. Written by flow/top/bumps.tcl from the floorplan (make top-bumps); the
# table below is its output.
[power]
sources.VDD = [
  ["M9", 924.200, 34.560],
  ["M9", 924.200, 38.560],
  ["M9", 924.200, 42.560],
  ["M9", 924.200, 46.560],
  ["M9", 924.200, 50.560],
  ["M9", 924.200, 84.560],
  ["M9", 924.200, 88.560],
  ["M9", 924.200, 92.560],
  ["M9", 924.200, 96.560],
  ["M9", 924.200, 100.560],
  ["M9", 924.200, 134.560],
  ["M9", 924.200, 138.560],
  ["M9", 924.200, 142.560],
  ["M9", 924.200, 146.560],
  ["M9", 924.200, 150.560],
  ["M9", 924.200, 184.560],
  ["M9", 924.200, 188.560],
  ["M9", 924.200, 192.560],
  ["M9", 924.200, 196.560],
  ["M9", 924.200, 200.560],
  ["M9", 924.200, 234.560],
  ["M9", 924.200, 238.560],
  ["M9", 924.200, 242.560],
  ["M9", 924.200, 246.560],
  ["M9", 924.200, 250.560],
  ["M9", 874.200, 34.560],
  ["M9", 874.200, 38.560],
  ["M9", 874.200, 42.560],
  ["M9", 874.200, 46.560],
  ["M9", 874.200, 50.560],
  ["M9", 874.200, 84.560],
  ["M9", 874.200, 88.560],
  ["M9", 874.200, 92.560],
  ["M9", 874.200, 96.560],
  ["M9", 874.200, 100.560],
  ["M9", 874.200, 134.560],
  ["M9", 874.200, 138.560],
  ["M9", 874.200, 142.560],
  ["M9", 874.200, 146.560],
  ["M9", 874.200, 150.560],
  ["M9", 874.200, 184.560],
  ["M9", 874.200, 188.560],
  ["M9", 874.200, 192.560],
  ["M9", 874.200, 196.560],
  ["M9", 874.200, 200.560],
  ["M9", 874.200, 234.560],
  ["M9", 874.200, 238.560],
  ["M9", 874.200, 242.560],
  ["M9", 874.200, 246.560],
  ["M9", 874.200, 250.560],
  ["M9", 824.200, 34.560],
  ["M9", 824.200, 38.560],
  ["M9", 824.200, 42.560],
  ["M9", 824.200, 46.560],
  ["M9", 824.200, 50.560],
  ["M9", 824.200, 84.560],
  ["M9", 824.200, 88.560],
  ["M9", 824.200, 92.560],
  ["M9", 824.200, 96.560],
  ["M9", 824.200, 100.560],
  ["M9", 824.200, 134.560],
  ["M9", 824.200, 138.560],
  ["M9", 824.200, 142.560],
  ["M9", 824.200, 146.560],
  ["M9", 824.200, 150.560],
  ["M9", 824.200, 184.560],
  ["M9", 824.200, 188.560],
  ["M9", 824.200, 192.560],
  ["M9", 824.200, 196.560],
  ["M9", 824.200, 200.560],
  ["M9", 824.200, 234.560],
  ["M9", 824.200, 238.560],
  ["M9", 824.200, 242.560],
  ["M9", 824.200, 246.560],
  ["M9", 824.200, 250.560],
  ["M9", 774.200, 34.560],
  ["M9", 774.200, 38.560],
  ["M9", 774.200, 42.560],
  ["M9", 774.200, 46.560],
  ["M9", 774.200, 50.560],
  ["M9", 774.200, 84.560],
  ["M9", 774.200, 88.560],
  ["M9", 774.200, 92.560],
  ["M9", 774.200, 96.560],
  ["M9", 774.200, 100.560],
  ["M9", 774.200, 134.560],
  ["M9", 774.200, 138.560],
  ["M9", 774.200, 142.560],
  ["M9", 774.200, 146.560],
  ["M9", 774.200, 150.560],
  ["M9", 774.200, 184.560],
  ["M9", 774.200, 188.560],
  ["M9", 774.200, 192.560],
  ["M9", 774.200, 196.560],
  ["M9", 774.200, 200.560],
  ["M9", 774.200, 234.560],
  ["M9", 774.200, 238.560],
  ["M9", 774.200, 242.560],
  ["M9", 774.200, 246.560],
  ["M9", 774.200, 250.560],
  ["M9", 724.200, 34.560],
  ["M9", 724.200, 38.560],
  ["M9", 724.200, 42.560],
  ["M9", 724.200, 46.560],
  ["M9", 724.200, 50.560],
  ["M9", 724.200, 84.560],
  ["M9", 724.200, 88.560],
  ["M9", 724.200, 92.560],
  ["M9", 724.200, 96.560],
  ["M9", 724.200, 100.560],
  ["M9", 724.200, 134.560],
  ["M9", 724.200, 138.560],
  ["M9", 724.200, 142.560],
  ["M9", 724.200, 146.560],
  ["M9", 724.200, 150.560],
  ["M9", 724.200, 184.560],
  ["M9", 724.200, 188.560],
  ["M9", 724.200, 192.560],
  ["M9", 724.200, 196.560],
  ["M9", 724.200, 200.560],
  ["M9", 724.200, 234.560],
  ["M9", 724.200, 238.560],
  ["M9", 724.200, 242.560],
  ["M9", 724.200, 246.560],
  ["M9", 724.200, 250.560],
  ["M9", 674.200, 34.560],
  ["M9", 674.200, 38.560],
  ["M9", 674.200, 42.560],
  ["M9", 674.200, 46.560],
  ["M9", 674.200, 50.560],
  ["M9", 674.200, 84.560],
  ["M9", 674.200, 88.560],
  ["M9", 674.200, 92.560],
  ["M9", 674.200, 96.560],
  ["M9", 674.200, 100.560],
  ["M9", 674.200, 134.560],
  ["M9", 674.200, 138.560],
  ["M9", 674.200, 142.560],
  ["M9", 674.200, 146.560],
  ["M9", 674.200, 150.560],
  ["M9", 674.200, 184.560],
  ["M9", 674.200, 188.560],
  ["M9", 674.200, 192.560],
  ["M9", 674.200, 196.560],
  ["M9", 674.200, 200.560],
  ["M9", 674.200, 234.560],
  ["M9", 674.200, 238.560],
  ["M9", 674.200, 242.560],
  ["M9", 674.200, 246.560],
  ["M9", 674.200, 250.560],
  ["M9", 624.200, 34.560],
  ["M9", 624.200, 38.560],
  ["M9", 624.200, 42.560],
  ["M9", 624.200, 46.560],
  ["M9", 624.200, 50.560],
  ["M9", 624.200, 84.560],
  ["M9", 624.200, 88.560],
  ["M9", 624.200, 92.560],
  ["M9", 624.200, 96.560],
  ["M9", 624.200, 100.560],
  ["M9", 624.200, 134.560],
  ["M9", 624.200, 138.560],
  ["M9", 624.200, 142.560],
  ["M9", 624.200, 146.560],
  ["M9", 624.200, 150.560],
  ["M9", 624.200, 184.560],
  ["M9", 624.200, 188.560],
  ["M9", 624.200, 192.560],
  ["M9", 624.200, 196.560],
  ["M9", 624.200, 200.560],
  ["M9", 624.200, 234.560],
  ["M9", 624.200, 238.560],
  ["M9", 624.200, 242.560],
  ["M9", 624.200, 246.560],
  ["M9", 624.200, 250.560],
  ["M9", 574.200, 34.560],
  ["M9", 574.200, 38.560],
  ["M9", 574.200, 42.560],
  ["M9", 574.200, 46.560],
  ["M9", 574.200, 50.560],
  ["M9", 574.200, 84.560],
  ["M9", 574.200, 88.560],
  ["M9", 574.200, 92.560],
  ["M9", 574.200, 96.560],
  ["M9", 574.200, 100.560],
  ["M9", 574.200, 134.560],
  ["M9", 574.200, 138.560],
  ["M9", 574.200, 142.560],
  ["M9", 574.200, 146.560],
  ["M9", 574.200, 150.560],
  ["M9", 574.200, 184.560],
  ["M9", 574.200, 188.560],
  ["M9", 574.200, 192.560],
  ["M9", 574.200, 196.560],
  ["M9", 574.200, 200.560],
  ["M9", 574.200, 234.560],
  ["M9", 574.200, 238.560],
  ["M9", 574.200, 242.560],
  ["M9", 574.200, 246.560],
  ["M9", 574.200, 250.560],
  ["M9", 524.200, 34.560],
  ["M9", 524.200, 38.560],
  ["M9", 524.200, 42.560],
  ["M9", 524.200, 46.560],
  ["M9", 524.200, 50.560],
  ["M9", 524.200, 84.560],
  ["M9", 524.200, 88.560],
  ["M9", 524.200, 92.560],
  ["M9", 524.200, 96.560],
  ["M9", 524.200, 100.560],
  ["M9", 524.200, 134.560],
  ["M9", 524.200, 138.560],
  ["M9", 524.200, 142.560],
  ["M9", 524.200, 146.560],
  ["M9", 524.200, 150.560],
  ["M9", 524.200, 184.560],
  ["M9", 524.200, 188.560],
  ["M9", 524.200, 192.560],
  ["M9", 524.200, 196.560],
  ["M9", 524.200, 200.560],
  ["M9", 524.200, 234.560],
  ["M9", 524.200, 238.560],
  ["M9", 524.200, 242.560],
  ["M9", 524.200, 246.560],
  ["M9", 524.200, 250.560],
  ["M9", 474.200, 34.560],
  ["M9", 474.200, 38.560],
  ["M9", 474.200, 42.560],
  ["M9", 474.200, 46.560],
  ["M9", 474.200, 50.560],
  ["M9", 474.200, 84.560],
  ["M9", 474.200, 88.560],
  ["M9", 474.200, 92.560],
  ["M9", 474.200, 96.560],
  ["M9", 474.200, 100.560],
  ["M9", 474.200, 134.560],
  ["M9", 474.200, 138.560],
  ["M9", 474.200, 142.560],
  ["M9", 474.200, 146.560],
  ["M9", 474.200, 150.560],
  ["M9", 474.200, 184.560],
  ["M9", 474.200, 188.560],
  ["M9", 474.200, 192.560],
  ["M9", 474.200, 196.560],
  ["M9", 474.200, 200.560],
  ["M9", 474.200, 234.560],
  ["M9", 474.200, 238.560],
  ["M9", 474.200, 242.560],
  ["M9", 474.200, 246.560],
  ["M9", 474.200, 250.560],
  ["M9", 424.200, 34.560],
  ["M9", 424.200, 38.560],
  ["M9", 424.200, 42.560],
  ["M9", 424.200, 46.560],
  ["M9", 424.200, 50.560],
  ["M9", 424.200, 84.560],
  ["M9", 424.200, 88.560],
  ["M9", 424.200, 92.560],
  ["M9", 424.200, 96.560],
  ["M9", 424.200, 100.560],
  ["M9", 424.200, 134.560],
  ["M9", 424.200, 138.560],
  ["M9", 424.200, 142.560],
  ["M9", 424.200, 146.560],
  ["M9", 424.200, 150.560],
  ["M9", 424.200, 184.560],
  ["M9", 424.200, 188.560],
  ["M9", 424.200, 192.560],
  ["M9", 424.200, 196.560],
  ["M9", 424.200, 200.560],
  ["M9", 424.200, 234.560],
  ["M9", 424.200, 238.560],
  ["M9", 424.200, 242.560],
  ["M9", 424.200, 246.560],
  ["M9", 424.200, 250.560],
  ["M9", 374.200, 34.560],
  ["M9", 374.200, 38.560],
  ["M9", 374.200, 42.560],
  ["M9", 374.200, 46.560],
  ["M9", 374.200, 50.560],
  ["M9", 374.200, 84.560],
  ["M9", 374.200, 88.560],
  ["M9", 374.200, 92.560],
  ["M9", 374.200, 96.560],
  ["M9", 374.200, 100.560],
  ["M9", 374.200, 134.560],
  ["M9", 374.200, 138.560],
  ["M9", 374.200, 142.560],
  ["M9", 374.200, 146.560],
  ["M9", 374.200, 150.560],
  ["M9", 374.200, 184.560],
  ["M9", 374.200, 188.560],
  ["M9", 374.200, 192.560],
  ["M9", 374.200, 196.560],
  ["M9", 374.200, 200.560],
  ["M9", 374.200, 234.560],
  ["M9", 374.200, 238.560],
  ["M9", 374.200, 242.560],
  ["M9", 374.200, 246.560],
  ["M9", 374.200, 250.560],
  ["M9", 324.200, 34.560],
  ["M9", 324.200, 38.560],
  ["M9", 324.200, 42.560],
  ["M9", 324.200, 46.560],
  ["M9", 324.200, 50.560],
  ["M9", 324.200, 84.560],
  ["M9", 324.200, 88.560],
  ["M9", 324.200, 92.560],
  ["M9", 324.200, 96.560],
  ["M9", 324.200, 100.560],
  ["M9", 324.200, 134.560],
  ["M9", 324.200, 138.560],
  ["M9", 324.200, 142.560],
  ["M9", 324.200, 146.560],
  ["M9", 324.200, 150.560],
  ["M9", 324.200, 184.560],
  ["M9", 324.200, 188.560],
  ["M9", 324.200, 192.560],
  ["M9", 324.200, 196.560],
  ["M9", 324.200, 200.560],
  ["M9", 324.200, 234.560],
  ["M9", 324.200, 238.560],
  ["M9", 324.200, 242.560],
  ["M9", 324.200, 246.560],
  ["M9", 324.200, 250.560],
  ["M9", 274.200, 34.560],
  ["M9", 274.200, 38.560],
  ["M9", 274.200, 42.560],
  ["M9", 274.200, 46.560],
  ["M9", 274.200, 50.560],
  ["M9", 274.200, 84.560],
  ["M9", 274.200, 88.560],
  ["M9", 274.200, 92.560],
  ["M9", 274.200, 96.560],
  ["M9", 274.200, 100.560],
  ["M9", 274.200, 134.560],
  ["M9", 274.200, 138.560],
  ["M9", 274.200, 142.560],
  ["M9", 274.200, 146.560],
  ["M9", 274.200, 150.560],
  ["M9", 274.200, 184.560],
  ["M9", 274.200, 188.560],
  ["M9", 274.200, 192.560],
  ["M9", 274.200, 196.560],
  ["M9", 274.200, 200.560],
  ["M9", 274.200, 234.560],
  ["M9", 274.200, 238.560],
  ["M9", 274.200, 242.560],
  ["M9", 274.200, 246.560],
  ["M9", 274.200, 250.560],
  ["M9", 224.200, 34.560],
  ["M9", 224.200, 38.560],
  ["M9", 224.200, 42.560],
  ["M9", 224.200, 46.560],
  ["M9", 224.200, 50.560],
  ["M9", 224.200, 84.560],
  ["M9", 224.200, 88.560],
  ["M9", 224.200, 92.560],
  ["M9", 224.200, 96.560],
  ["M9", 224.200, 100.560],
  ["M9", 224.200, 134.560],
  ["M9", 224.200, 138.560],
  ["M9", 224.200, 142.560],
  ["M9", 224.200, 146.560],
  ["M9", 224.200, 150.560],
  ["M9", 224.200, 184.560],
  ["M9", 224.200, 188.560],
  ["M9", 224.200, 192.560],
  ["M9", 224.200, 196.560],
  ["M9", 224.200, 200.560],
  ["M9", 224.200, 234.560],
  ["M9", 224.200, 238.560],
  ["M9", 224.200, 242.560],
  ["M9", 224.200, 246.560],
  ["M9", 224.200, 250.560],
  ["M9", 174.200, 34.560],
  ["M9", 174.200, 38.560],
  ["M9", 174.200, 42.560],
  ["M9", 174.200, 46.560],
  ["M9", 174.200, 50.560],
  ["M9", 174.200, 84.560],
  ["M9", 174.200, 88.560],
  ["M9", 174.200, 92.560],
  ["M9", 174.200, 96.560],
  ["M9", 174.200, 100.560],
  ["M9", 174.200, 134.560],
  ["M9", 174.200, 138.560],
  ["M9", 174.200, 142.560],
  ["M9", 174.200, 146.560],
  ["M9", 174.200, 150.560],
  ["M9", 174.200, 184.560],
  ["M9", 174.200, 188.560],
  ["M9", 174.200, 192.560],
  ["M9", 174.200, 196.560],
  ["M9", 174.200, 200.560],
  ["M9", 174.200, 234.560],
  ["M9", 174.200, 238.560],
  ["M9", 174.200, 242.560],
  ["M9", 174.200, 246.560],
  ["M9", 174.200, 250.560],
  ["M9", 124.200, 34.560],
  ["M9", 124.200, 38.560],
  ["M9", 124.200, 42.560],
  ["M9", 124.200, 46.560],
  ["M9", 124.200, 50.560],
  ["M9", 124.200, 84.560],
  ["M9", 124.200, 88.560],
  ["M9", 124.200, 92.560],
  ["M9", 124.200, 96.560],
  ["M9", 124.200, 100.560],
  ["M9", 124.200, 134.560],
  ["M9", 124.200, 138.560],
  ["M9", 124.200, 142.560],
  ["M9", 124.200, 146.560],
  ["M9", 124.200, 150.560],
  ["M9", 124.200, 184.560],
  ["M9", 124.200, 188.560],
  ["M9", 124.200, 192.560],
  ["M9", 124.200, 196.560],
  ["M9", 124.200, 200.560],
  ["M9", 124.200, 234.560],
  ["M9", 124.200, 238.560],
  ["M9", 124.200, 242.560],
  ["M9", 124.200, 246.560],
  ["M9", 124.200, 250.560],
  ["M9", 74.200, 34.560],
  ["M9", 74.200, 38.560],
  ["M9", 74.200, 42.560],
  ["M9", 74.200, 46.560],
  ["M9", 74.200, 50.560],
  ["M9", 74.200, 84.560],
  ["M9", 74.200, 88.560],
  ["M9", 74.200, 92.560],
  ["M9", 74.200, 96.560],
  ["M9", 74.200, 100.560],
  ["M9", 74.200, 134.560],
  ["M9", 74.200, 138.560],
  ["M9", 74.200, 142.560],
  ["M9", 74.200, 146.560],
  ["M9", 74.200, 150.560],
  ["M9", 74.200, 184.560],
  ["M9", 74.200, 188.560],
  ["M9", 74.200, 192.560],
  ["M9", 74.200, 196.560],
  ["M9", 74.200, 200.560],
  ["M9", 74.200, 234.560],
  ["M9", 74.200, 238.560],
  ["M9", 74.200, 242.560],
  ["M9", 74.200, 246.560],
  ["M9", 74.200, 250.560],
  ["M9", 24.200, 34.560],
  ["M9", 24.200, 38.560],
  ["M9", 24.200, 42.560],
  ["M9", 24.200, 46.560],
  ["M9", 24.200, 50.560],
  ["M9", 24.200, 84.560],
  ["M9", 24.200, 88.560],
  ["M9", 24.200, 92.560],
  ["M9", 24.200, 96.560],
  ["M9", 24.200, 100.560],
  ["M9", 24.200, 134.560],
  ["M9", 24.200, 138.560],
  ["M9", 24.200, 142.560],
  ["M9", 24.200, 146.560],
  ["M9", 24.200, 150.560],
  ["M9", 24.200, 184.560],
  ["M9", 24.200, 188.560],
  ["M9", 24.200, 192.560],
  ["M9", 24.200, 196.560],
  ["M9", 24.200, 200.560],
  ["M9", 24.200, 234.560],
  ["M9", 24.200, 238.560],
  ["M9", 24.200, 242.560],
  ["M9", 24.200, 246.560],
  ["M9", 24.200, 250.560]
]
sources.VSS = [
  ["M9", 949.200, 34.560],
  ["M9", 949.200, 38.560],
  ["M9", 949.200, 42.560],
  ["M9", 949.200, 46.560],
  ["M9", 949.200, 50.560],
  ["M9", 949.200, 84.560],
  ["M9", 949.200, 88.560],
  ["M9", 949.200, 92.560],
  ["M9", 949.200, 96.560],
  ["M9", 949.200, 100.560],
  ["M9", 949.200, 134.560],
  ["M9", 949.200, 138.560],
  ["M9", 949.200, 142.560],
  ["M9", 949.200, 146.560],
  ["M9", 949.200, 150.560],
  ["M9", 949.200, 184.560],
  ["M9", 949.200, 188.560],
  ["M9", 949.200, 192.560],
  ["M9", 949.200, 196.560],
  ["M9", 949.200, 200.560],
  ["M9", 949.200, 234.560],
  ["M9", 949.200, 238.560],
  ["M9", 949.200, 242.560],
  ["M9", 949.200, 246.560],
  ["M9", 949.200, 250.560],
  ["M9", 899.200, 34.560],
  ["M9", 899.200, 38.560],
  ["M9", 899.200, 42.560],
  ["M9", 899.200, 46.560],
  ["M9", 899.200, 50.560],
  ["M9", 899.200, 84.560],
  ["M9", 899.200, 88.560],
  ["M9", 899.200, 92.560],
  ["M9", 899.200, 96.560],
  ["M9", 899.200, 100.560],
  ["M9", 899.200, 134.560],
  ["M9", 899.200, 138.560],
  ["M9", 899.200, 142.560],
  ["M9", 899.200, 146.560],
  ["M9", 899.200, 150.560],
  ["M9", 899.200, 184.560],
  ["M9", 899.200, 188.560],
  ["M9", 899.200, 192.560],
  ["M9", 899.200, 196.560],
  ["M9", 899.200, 200.560],
  ["M9", 899.200, 234.560],
  ["M9", 899.200, 238.560],
  ["M9", 899.200, 242.560],
  ["M9", 899.200, 246.560],
  ["M9", 899.200, 250.560],
  ["M9", 849.200, 34.560],
  ["M9", 849.200, 38.560],
  ["M9", 849.200, 42.560],
  ["M9", 849.200, 46.560],
  ["M9", 849.200, 50.560],
  ["M9", 849.200, 84.560],
  ["M9", 849.200, 88.560],
  ["M9", 849.200, 92.560],
  ["M9", 849.200, 96.560],
  ["M9", 849.200, 100.560],
  ["M9", 849.200, 134.560],
  ["M9", 849.200, 138.560],
  ["M9", 849.200, 142.560],
  ["M9", 849.200, 146.560],
  ["M9", 849.200, 150.560],
  ["M9", 849.200, 184.560],
  ["M9", 849.200, 188.560],
  ["M9", 849.200, 192.560],
  ["M9", 849.200, 196.560],
  ["M9", 849.200, 200.560],
  ["M9", 849.200, 234.560],
  ["M9", 849.200, 238.560],
  ["M9", 849.200, 242.560],
  ["M9", 849.200, 246.560],
  ["M9", 849.200, 250.560],
  ["M9", 799.200, 34.560],
  ["M9", 799.200, 38.560],
  ["M9", 799.200, 42.560],
  ["M9", 799.200, 46.560],
  ["M9", 799.200, 50.560],
  ["M9", 799.200, 84.560],
  ["M9", 799.200, 88.560],
  ["M9", 799.200, 92.560],
  ["M9", 799.200, 96.560],
  ["M9", 799.200, 100.560],
  ["M9", 799.200, 134.560],
  ["M9", 799.200, 138.560],
  ["M9", 799.200, 142.560],
  ["M9", 799.200, 146.560],
  ["M9", 799.200, 150.560],
  ["M9", 799.200, 184.560],
  ["M9", 799.200, 188.560],
  ["M9", 799.200, 192.560],
  ["M9", 799.200, 196.560],
  ["M9", 799.200, 200.560],
  ["M9", 799.200, 234.560],
  ["M9", 799.200, 238.560],
  ["M9", 799.200, 242.560],
  ["M9", 799.200, 246.560],
  ["M9", 799.200, 250.560],
  ["M9", 749.200, 34.560],
  ["M9", 749.200, 38.560],
  ["M9", 749.200, 42.560],
  ["M9", 749.200, 46.560],
  ["M9", 749.200, 50.560],
  ["M9", 749.200, 84.560],
  ["M9", 749.200, 88.560],
  ["M9", 749.200, 92.560],
  ["M9", 749.200, 96.560],
  ["M9", 749.200, 100.560],
  ["M9", 749.200, 134.560],
  ["M9", 749.200, 138.560],
  ["M9", 749.200, 142.560],
  ["M9", 749.200, 146.560],
  ["M9", 749.200, 150.560],
  ["M9", 749.200, 184.560],
  ["M9", 749.200, 188.560],
  ["M9", 749.200, 192.560],
  ["M9", 749.200, 196.560],
  ["M9", 749.200, 200.560],
  ["M9", 749.200, 234.560],
  ["M9", 749.200, 238.560],
  ["M9", 749.200, 242.560],
  ["M9", 749.200, 246.560],
  ["M9", 749.200, 250.560],
  ["M9", 699.200, 34.560],
  ["M9", 699.200, 38.560],
  ["M9", 699.200, 42.560],
  ["M9", 699.200, 46.560],
  ["M9", 699.200, 50.560],
  ["M9", 699.200, 84.560],
  ["M9", 699.200, 88.560],
  ["M9", 699.200, 92.560],
  ["M9", 699.200, 96.560],
  ["M9", 699.200, 100.560],
  ["M9", 699.200, 134.560],
  ["M9", 699.200, 138.560],
  ["M9", 699.200, 142.560],
  ["M9", 699.200, 146.560],
  ["M9", 699.200, 150.560],
  ["M9", 699.200, 184.560],
  ["M9", 699.200, 188.560],
  ["M9", 699.200, 192.560],
  ["M9", 699.200, 196.560],
  ["M9", 699.200, 200.560],
  ["M9", 699.200, 234.560],
  ["M9", 699.200, 238.560],
  ["M9", 699.200, 242.560],
  ["M9", 699.200, 246.560],
  ["M9", 699.200, 250.560],
  ["M9", 649.200, 34.560],
  ["M9", 649.200, 38.560],
  ["M9", 649.200, 42.560],
  ["M9", 649.200, 46.560],
  ["M9", 649.200, 50.560],
  ["M9", 649.200, 84.560],
  ["M9", 649.200, 88.560],
  ["M9", 649.200, 92.560],
  ["M9", 649.200, 96.560],
  ["M9", 649.200, 100.560],
  ["M9", 649.200, 134.560],
  ["M9", 649.200, 138.560],
  ["M9", 649.200, 142.560],
  ["M9", 649.200, 146.560],
  ["M9", 649.200, 150.560],
  ["M9", 649.200, 184.560],
  ["M9", 649.200, 188.560],
  ["M9", 649.200, 192.560],
  ["M9", 649.200, 196.560],
  ["M9", 649.200, 200.560],
  ["M9", 649.200, 234.560],
  ["M9", 649.200, 238.560],
  ["M9", 649.200, 242.560],
  ["M9", 649.200, 246.560],
  ["M9", 649.200, 250.560],
  ["M9", 599.200, 34.560],
  ["M9", 599.200, 38.560],
  ["M9", 599.200, 42.560],
  ["M9", 599.200, 46.560],
  ["M9", 599.200, 50.560],
  ["M9", 599.200, 84.560],
  ["M9", 599.200, 88.560],
  ["M9", 599.200, 92.560],
  ["M9", 599.200, 96.560],
  ["M9", 599.200, 100.560],
  ["M9", 599.200, 134.560],
  ["M9", 599.200, 138.560],
  ["M9", 599.200, 142.560],
  ["M9", 599.200, 146.560],
  ["M9", 599.200, 150.560],
  ["M9", 599.200, 184.560],
  ["M9", 599.200, 188.560],
  ["M9", 599.200, 192.560],
  ["M9", 599.200, 196.560],
  ["M9", 599.200, 200.560],
  ["M9", 599.200, 234.560],
  ["M9", 599.200, 238.560],
  ["M9", 599.200, 242.560],
  ["M9", 599.200, 246.560],
  ["M9", 599.200, 250.560],
  ["M9", 549.200, 34.560],
  ["M9", 549.200, 38.560],
  ["M9", 549.200, 42.560],
  ["M9", 549.200, 46.560],
  ["M9", 549.200, 50.560],
  ["M9", 549.200, 84.560],
  ["M9", 549.200, 88.560],
  ["M9", 549.200, 92.560],
  ["M9", 549.200, 96.560],
  ["M9", 549.200, 100.560],
  ["M9", 549.200, 134.560],
  ["M9", 549.200, 138.560],
  ["M9", 549.200, 142.560],
  ["M9", 549.200, 146.560],
  ["M9", 549.200, 150.560],
  ["M9", 549.200, 184.560],
  ["M9", 549.200, 188.560],
  ["M9", 549.200, 192.560],
  ["M9", 549.200, 196.560],
  ["M9", 549.200, 200.560],
  ["M9", 549.200, 234.560],
  ["M9", 549.200, 238.560],
  ["M9", 549.200, 242.560],
  ["M9", 549.200, 246.560],
  ["M9", 549.200, 250.560],
  ["M9", 499.200, 34.560],
  ["M9", 499.200, 38.560],
  ["M9", 499.200, 42.560],
  ["M9", 499.200, 46.560],
  ["M9", 499.200, 50.560],
  ["M9", 499.200, 84.560],
  ["M9", 499.200, 88.560],
  ["M9", 499.200, 92.560],
  ["M9", 499.200, 96.560],
  ["M9", 499.200, 100.560],
  ["M9", 499.200, 134.560],
  ["M9", 499.200, 138.560],
  ["M9", 499.200, 142.560],
  ["M9", 499.200, 146.560],
  ["M9", 499.200, 150.560],
  ["M9", 499.200, 184.560],
  ["M9", 499.200, 188.560],
  ["M9", 499.200, 192.560],
  ["M9", 499.200, 196.560],
  ["M9", 499.200, 200.560],
  ["M9", 499.200, 234.560],
  ["M9", 499.200, 238.560],
  ["M9", 499.200, 242.560],
  ["M9", 499.200, 246.560],
  ["M9", 499.200, 250.560],
  ["M9", 449.200, 34.560],
  ["M9", 449.200, 38.560],
  ["M9", 449.200, 42.560],
  ["M9", 449.200, 46.560],
  ["M9", 449.200, 50.560],
  ["M9", 449.200, 84.560],
  ["M9", 449.200, 88.560],
  ["M9", 449.200, 92.560],
  ["M9", 449.200, 96.560],
  ["M9", 449.200, 100.560],
  ["M9", 449.200, 134.560],
  ["M9", 449.200, 138.560],
  ["M9", 449.200, 142.560],
  ["M9", 449.200, 146.560],
  ["M9", 449.200, 150.560],
  ["M9", 449.200, 184.560],
  ["M9", 449.200, 188.560],
  ["M9", 449.200, 192.560],
  ["M9", 449.200, 196.560],
  ["M9", 449.200, 200.560],
  ["M9", 449.200, 234.560],
  ["M9", 449.200, 238.560],
  ["M9", 449.200, 242.560],
  ["M9", 449.200, 246.560],
  ["M9", 449.200, 250.560],
  ["M9", 399.200, 34.560],
  ["M9", 399.200, 38.560],
  ["M9", 399.200, 42.560],
  ["M9", 399.200, 46.560],
  ["M9", 399.200, 50.560],
  ["M9", 399.200, 84.560],
  ["M9", 399.200, 88.560],
  ["M9", 399.200, 92.560],
  ["M9", 399.200, 96.560],
  ["M9", 399.200, 100.560],
  ["M9", 399.200, 134.560],
  ["M9", 399.200, 138.560],
  ["M9", 399.200, 142.560],
  ["M9", 399.200, 146.560],
  ["M9", 399.200, 150.560],
  ["M9", 399.200, 184.560],
  ["M9", 399.200, 188.560],
  ["M9", 399.200, 192.560],
  ["M9", 399.200, 196.560],
  ["M9", 399.200, 200.560],
  ["M9", 399.200, 234.560],
  ["M9", 399.200, 238.560],
  ["M9", 399.200, 242.560],
  ["M9", 399.200, 246.560],
  ["M9", 399.200, 250.560],
  ["M9", 349.200, 34.560],
  ["M9", 349.200, 38.560],
  ["M9", 349.200, 42.560],
  ["M9", 349.200, 46.560],
  ["M9", 349.200, 50.560],
  ["M9", 349.200, 84.560],
  ["M9", 349.200, 88.560],
  ["M9", 349.200, 92.560],
  ["M9", 349.200, 96.560],
  ["M9", 349.200, 100.560],
  ["M9", 349.200, 134.560],
  ["M9", 349.200, 138.560],
  ["M9", 349.200, 142.560],
  ["M9", 349.200, 146.560],
  ["M9", 349.200, 150.560],
  ["M9", 349.200, 184.560],
  ["M9", 349.200, 188.560],
  ["M9", 349.200, 192.560],
  ["M9", 349.200, 196.560],
  ["M9", 349.200, 200.560],
  ["M9", 349.200, 234.560],
  ["M9", 349.200, 238.560],
  ["M9", 349.200, 242.560],
  ["M9", 349.200, 246.560],
  ["M9", 349.200, 250.560],
  ["M9", 299.200, 34.560],
  ["M9", 299.200, 38.560],
  ["M9", 299.200, 42.560],
  ["M9", 299.200, 46.560],
  ["M9", 299.200, 50.560],
  ["M9", 299.200, 84.560],
  ["M9", 299.200, 88.560],
  ["M9", 299.200, 92.560],
  ["M9", 299.200, 96.560],
  ["M9", 299.200, 100.560],
  ["M9", 299.200, 134.560],
  ["M9", 299.200, 138.560],
  ["M9", 299.200, 142.560],
  ["M9", 299.200, 146.560],
  ["M9", 299.200, 150.560],
  ["M9", 299.200, 184.560],
  ["M9", 299.200, 188.560],
  ["M9", 299.200, 192.560],
  ["M9", 299.200, 196.560],
  ["M9", 299.200, 200.560],
  ["M9", 299.200, 234.560],
  ["M9", 299.200, 238.560],
  ["M9", 299.200, 242.560],
  ["M9", 299.200, 246.560],
  ["M9", 299.200, 250.560],
  ["M9", 249.200, 34.560],
  ["M9", 249.200, 38.560],
  ["M9", 249.200, 42.560],
  ["M9", 249.200, 46.560],
  ["M9", 249.200, 50.560],
  ["M9", 249.200, 84.560],
  ["M9", 249.200, 88.560],
  ["M9", 249.200, 92.560],
  ["M9", 249.200, 96.560],
  ["M9", 249.200, 100.560],
  ["M9", 249.200, 134.560],
  ["M9", 249.200, 138.560],
  ["M9", 249.200, 142.560],
  ["M9", 249.200, 146.560],
  ["M9", 249.200, 150.560],
  ["M9", 249.200, 184.560],
  ["M9", 249.200, 188.560],
  ["M9", 249.200, 192.560],
  ["M9", 249.200, 196.560],
  ["M9", 249.200, 200.560],
  ["M9", 249.200, 234.560],
  ["M9", 249.200, 238.560],
  ["M9", 249.200, 242.560],
  ["M9", 249.200, 246.560],
  ["M9", 249.200, 250.560],
  ["M9", 199.200, 34.560],
  ["M9", 199.200, 38.560],
  ["M9", 199.200, 42.560],
  ["M9", 199.200, 46.560],
  ["M9", 199.200, 50.560],
  ["M9", 199.200, 84.560],
  ["M9", 199.200, 88.560],
  ["M9", 199.200, 92.560],
  ["M9", 199.200, 96.560],
  ["M9", 199.200, 100.560],
  ["M9", 199.200, 134.560],
  ["M9", 199.200, 138.560],
  ["M9", 199.200, 142.560],
  ["M9", 199.200, 146.560],
  ["M9", 199.200, 150.560],
  ["M9", 199.200, 184.560],
  ["M9", 199.200, 188.560],
  ["M9", 199.200, 192.560],
  ["M9", 199.200, 196.560],
  ["M9", 199.200, 200.560],
  ["M9", 199.200, 234.560],
  ["M9", 199.200, 238.560],
  ["M9", 199.200, 242.560],
  ["M9", 199.200, 246.560],
  ["M9", 199.200, 250.560],
  ["M9", 149.200, 34.560],
  ["M9", 149.200, 38.560],
  ["M9", 149.200, 42.560],
  ["M9", 149.200, 46.560],
  ["M9", 149.200, 50.560],
  ["M9", 149.200, 84.560],
  ["M9", 149.200, 88.560],
  ["M9", 149.200, 92.560],
  ["M9", 149.200, 96.560],
  ["M9", 149.200, 100.560],
  ["M9", 149.200, 134.560],
  ["M9", 149.200, 138.560],
  ["M9", 149.200, 142.560],
  ["M9", 149.200, 146.560],
  ["M9", 149.200, 150.560],
  ["M9", 149.200, 184.560],
  ["M9", 149.200, 188.560],
  ["M9", 149.200, 192.560],
  ["M9", 149.200, 196.560],
  ["M9", 149.200, 200.560],
  ["M9", 149.200, 234.560],
  ["M9", 149.200, 238.560],
  ["M9", 149.200, 242.560],
  ["M9", 149.200, 246.560],
  ["M9", 149.200, 250.560],
  ["M9", 99.200, 34.560],
  ["M9", 99.200, 38.560],
  ["M9", 99.200, 42.560],
  ["M9", 99.200, 46.560],
  ["M9", 99.200, 50.560],
  ["M9", 99.200, 84.560],
  ["M9", 99.200, 88.560],
  ["M9", 99.200, 92.560],
  ["M9", 99.200, 96.560],
  ["M9", 99.200, 100.560],
  ["M9", 99.200, 134.560],
  ["M9", 99.200, 138.560],
  ["M9", 99.200, 142.560],
  ["M9", 99.200, 146.560],
  ["M9", 99.200, 150.560],
  ["M9", 99.200, 184.560],
  ["M9", 99.200, 188.560],
  ["M9", 99.200, 192.560],
  ["M9", 99.200, 196.560],
  ["M9", 99.200, 200.560],
  ["M9", 99.200, 234.560],
  ["M9", 99.200, 238.560],
  ["M9", 99.200, 242.560],
  ["M9", 99.200, 246.560],
  ["M9", 99.200, 250.560],
  ["M9", 49.200, 34.560],
  ["M9", 49.200, 38.560],
  ["M9", 49.200, 42.560],
  ["M9", 49.200, 46.560],
  ["M9", 49.200, 50.560],
  ["M9", 49.200, 84.560],
  ["M9", 49.200, 88.560],
  ["M9", 49.200, 92.560],
  ["M9", 49.200, 96.560],
  ["M9", 49.200, 100.560],
  ["M9", 49.200, 134.560],
  ["M9", 49.200, 138.560],
  ["M9", 49.200, 142.560],
  ["M9", 49.200, 146.560],
  ["M9", 49.200, 150.560],
  ["M9", 49.200, 184.560],
  ["M9", 49.200, 188.560],
  ["M9", 49.200, 192.560],
  ["M9", 49.200, 196.560],
  ["M9", 49.200, 200.560],
  ["M9", 49.200, 234.560],
  ["M9", 49.200, 238.560],
  ["M9", 49.200, 242.560],
  ["M9", 49.200, 246.560],
  ["M9", 49.200, 250.560]
]
