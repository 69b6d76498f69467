# Insertion delay and skew of the partition's clock tree at one corner, on the
# routed layout with its extracted parasitics, against the plan's budget: the
# latest clock pin (registers and SRAMs) at most 250 ps from the clk pin, and
# every clock pin within 60 ps of each other (30 ps either side of the middle,
# the window of the registers on port paths). Clock latency is read without
# on-chip variation derates, from constraints without port drivers.
source flow/port/settings.tcl
set check_corner $::env(CHECK_CORNER)
set corners [list $check_corner]
source flow/port/corners.tcl
set skew_limit 60.0

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/egr_port_views.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# latency of the rising edge, the registers' active one
with_output_to_variable text { report_clock_latency -corner $check_corner -digits 2 }
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
    puts $text
    error "clock_tree: no rise latency found in the report at $check_corner"
}
set skew [expr {$latest - $earliest}]
set failures {}
if {$latest > $clock_insertion_budget} { lappend failures "insertion delay $latest ps over $clock_insertion_budget ps" }
if {$skew > $skew_limit} { lappend failures "skew $skew ps over $skew_limit ps" }

puts [format "clock_tree: %s insertion delay %.1f to %.1f ps (budget %s), skew %.1f ps (limit %s)" \
    $check_corner $earliest $latest $clock_insertion_budget $skew $skew_limit]
foreach failure $failures { puts "clock_tree: FAIL  $check_corner $failure" }
if {[llength $failures]} { error "clock_tree: [llength $failures] check(s) failed at $check_corner" }
puts "clock_tree: pass  $check_corner"
