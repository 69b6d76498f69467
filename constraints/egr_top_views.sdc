# egr_top constraints for the timing views: the functional mode as signed off,
# without port drivers

# The model writer counts a port's driver into every arc from that port, the
# clock port's included. The functional constraints set the drivers without a
# switch, and changing them would send the routed top through its whole flow
# again, so the command is made to do nothing while they are read.
set ::env(SIGNOFF_MODE) func
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/egr_top_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
