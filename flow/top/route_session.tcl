# The flow's procs for the routing stage and the steps after it
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
source $::env(TOP_PNR_STEPS)
source $::env(TOP_FLOW)/route_steps.tcl
