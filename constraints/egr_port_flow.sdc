# egr_port constraints for the layout steps: functional timing with the scan controls free

source constraints/egr_port_func.sdc

# Freeing the scan controls times the shift paths at the functional clock, so they get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
