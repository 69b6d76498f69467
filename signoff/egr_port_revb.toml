include = "signoff/egr_port.limits.toml"
design = "$design"

[vars]
design = "build/revb/designs/egr_port.json"

[files]
synth = "build/revb/synth/egr_port.v"
def = "build/egr_port_revb/6_final.def"
gds = "build/egr_port_revb/6_final.gds"

# Revision B is a metal-only ECO on revision A's routed database, so every
# cell, the clock tree, the pins and the outline stay. The ECO routes on M1 to
# M6 as revision A did, and the listed layers above that must not change.
[frozen]
start = "build/egr_port/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[mode]]
name = "func"
sdc = ["constraints/egr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egr_port_shift.sdc"]

# Pin budgets of the plan's partition budgets, against the partition's mean clock arrival
[[timing.port]]
name = ["link_credit", "cfg_rdata*", "cfg_ack", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 10

[[timing.port]]
name = ["link_*", "cfg_*", "clk", "rst_n", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mac_tready"]
modes = ["func"]
input_ns = [-0.060, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
output_ns = [0.0, 0.410]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.300]
output_ns = [0.0, 4.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration addresses are byte addresses of 32-bit registers, so the top drives the two low bits as 0 and the partition reads only cfg_addr[7:2]"
