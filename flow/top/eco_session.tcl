# Session of a final step on the routed top at one corner (TOP_CORNER), timed
# on OpenROAD's extraction (TOP_OPEN_SPEF) with the flow's procs loaded.
source $::env(TOP_FLOW)/one_corner.tcl
source $::env(TOP_FLOW)/route_session.tcl
source $::env(TOP_FLOW)/route_close.tcl
read_stage final
set ::clock_tree_built 1
read_spef $::env(TOP_OPEN_SPEF)
# read once the wires are known: the port delays count from the extracted
# clock arrival at the registers' mean
read_constraints
set_propagated_clock [all_clocks]
