# Static IR drop estimate of the routed partition at TT, fed at its M6 supply
# pins, with every SRAM at 3 mW and every other net toggling at an assumed
# share of clock cycles. It stands in for the sign-off's drop, which takes its
# activity from the workload run, while that run has no result, and fails over
# the partition's 0.75% share on either rail.
source flow/port/settings.tcl
set corners typical
source flow/port/corners.tcl
set activity $::env(IR_ACTIVITY)
set limit_pct 0.75
set sram_power 0.003

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/egr_port_func.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power
foreach sram [get_cells -filter "ref_name == fakeram_256x128"] {
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
}

set failures 0
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -corner typical -source_type STRAPS }
    puts $text
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V.*Percentage drop\s*:\s*(\S+)\s*%} $text -> drop percent]} {
        error "ir_estimate: no drop found in the report of $net"
    }
    set verdict [expr {$percent > $limit_pct ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "ir_estimate: %s  %s worst drop %.2f mV, %.2f%% (limit %.2f%%) at activity %s" \
        $verdict $net [expr {$drop * 1000}] $percent $limit_pct $activity]
}
if {$failures} { error "ir_estimate: $failures rail(s) over the limit" }
