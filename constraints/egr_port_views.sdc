# egr_port constraints for the timing views: the functional ones without port drivers

set port_drivers 0
source constraints/egr_port_func.sdc
