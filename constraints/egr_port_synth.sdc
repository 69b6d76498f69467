# egr_port constraints for synthesis: the functional ones, with mac_tready at
# the budget that the netlist was frozen on (455 ps, 0 ps minimum). The layout
# meets the budget of -60 to 500 ps, which acts from the layout on: the netlist
# was synthesized 45 ps looser on that pin than the layout is signed off at,
# and is kept so that revision B's ECO finds revision A's netlist as it was.

source constraints/egr_port_func.sdc
set_input_delay {*}$outside -max 455 [get_ports mac_tready]
set_input_delay {*}$outside -min 0 [get_ports mac_tready]
