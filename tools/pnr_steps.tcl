# Layout steps that need the layout tool's own commands or options. The flow's
# scripts call these procs and otherwise keep to OpenROAD's commands.

# Wire estimates that foretell extraction, from the platform's rules
proc layout_estimate_rules {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Clock tree with a bound on skew, which the tree builder would otherwise spend on timing
proc layout_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Detailed route that stops after a time limit, with its markers kept for reading
proc layout_detailed_route {time_limit args} {
    detailed_route {*}$args -droute_time_limit $time_limit
}

# Setup and hold repair on extracted wires, routed and extracted again each round
proc layout_routed_repair {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# The router's rule check of a routed design, without routing
proc layout_route_check {report} {
    detailed_route -check_only -output_drc $report
}

# Mends the markers that repair rounds left on a routed design, opens among
# them; returns the count left
proc layout_finish_route {} {
    finish_route
}

# Faults of the wiring by metal alone; returns their count
proc layout_check_wiring {} {
    check_wiring
}

# Clock tree leaves brought under a slew at the register clock pins, on a
# routed design: rerouted and extracted
proc layout_repair_clock_slew {max_slew} {
    repair_clock_tree -max_slew $max_slew \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# Detailed route of a metal-only ECO on a routed design: antennas are mended
# with metal bridges, never with a diode or repeater, so that no cell is added
proc layout_eco_route {time_limit args} {
    detailed_route {*}$args -droute_time_limit $time_limit -bridge_antennas
}
