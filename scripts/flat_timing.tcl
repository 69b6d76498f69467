# Flat timing across the hierarchy: the top's netlist with every partition copy's
# final netlist and parasitics, one mode and one corner a session
#
# FLAT_STEP=estimate writes the placed top's netlist and its estimated
# parasitics from its database, while the top has no routed netlist of its own.
# FLAT_STEP=time reads FLAT_TOP_NETLIST and FLAT_TOP_SPEF, FLAT_PORT_NETLIST and
# FLAT_PORT_SPEF, and times FLAT_MODE (func or shift) at FLAT_CORNER (slow or
# fast). FLAT_TOP_CLOCK=ideal keeps the top's own clock nets ideal, for a top
# without its tree, and propagates the clock inside each partition.

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}

proc require_files {paths} {
    foreach path $paths {
        if {![file readable $path]} { fail "missing input $path" }
    }
}

require {FLAT_STEP FLAT_OUT}
file mkdir $::env(FLAT_OUT)

# Placed top
# The top flow's own set-up gives its libraries, wire estimates and constraints,
# so the estimate is the one that its placement was repaired on.
if {$::env(FLAT_STEP) eq "estimate"} {
    require {TOP_BUILD TOP_PORT_VIEWS TOP_SDC}
    require_files [list $::env(TOP_BUILD)/placed.odb $::env(TOP_PORT_VIEWS)/egr_port.lef]
    source flow/top/setup.tcl
    read_stage placed
    read_constraints
    estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/egr_top_placed.spef
    write_verilog $::env(FLAT_OUT)/egr_top_placed.v
    puts "flat_timing: placed top written with estimated parasitics"
    exit 0
}

require {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_NETLIST FLAT_PORT_SPEF FLAT_MODE FLAT_CORNER}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef $::env(FLAT_TOP_SPEF)
require_files [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF) constraints/egr_top_$mode.sdc]
if {![file readable $top_spef]} { fail "missing input $top_spef" }

# Libraries of one corner
# Netlists are linked from Liberty alone, which is all that timing needs.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Both levels' netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design egr_top

set handle [open $::env(FLAT_TOP_NETLIST)]
set copies {}
foreach {all name} [regexp -all -inline {\megr_port\s+\\?(\S+)\s*\(} [read $handle]] { lappend copies $name }
close $handle
set copies [lsort -dictionary $copies]
if {[llength $copies] != 8} { fail "[llength $copies] partition copies in the top netlist, not 8" }

# Parasitics: the top's, then each copy's under its instance
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
}

# Constraints of the mode as sign-off holds them. On the routed top the port
# delays count from the registers' mean clock arrival, as in sign-off, so the
# constraints are read with the tree built and the parasitics already in.
set top_clock_ideal [expr {[info exists ::env(FLAT_TOP_CLOCK)] && $::env(FLAT_TOP_CLOCK) eq "ideal"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$top_clock_ideal}]
read_sdc constraints/egr_top_$mode.sdc

# Clocks
# Without the top's tree its clock nets are one unbuffered net, so the top's
# own registers get an ideal clock at the middle of the partitions' insertion
# delay, which is what the top's tree is balanced to. Each partition's tree is
# propagated from its root under a clock of its own with the same edges.
if {$top_clock_ideal} {
    set roots {}
    foreach copy $copies {
        foreach pin [get_pins -quiet $copy/clkbuf_0_clk/A] { lappend roots $pin }
    }
    if {[llength $roots] != [llength $copies]} { fail "no clock root found in every partition copy" }
    set period [get_property [get_clocks clk] period]
    create_clock -name clk_partition -period $period $roots
    set_clock_uncertainty -setup 27 [get_clocks clk_partition]
    set_clock_uncertainty -hold 8 [get_clocks clk_partition]
    set_sense -type clock -stop_propagation -clocks [get_clocks clk] $roots
    set_propagated_clock [get_clocks clk_partition]
} else {
    set_propagated_clock [all_clocks]
}

# the top's ideal latency, once the partitions' trees are timed
set clock_note "clocks propagated"
if {$top_clock_ideal} {
    with_output_to_variable text { report_clock_latency -clock clk_partition -digits 2 }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
        puts $text
        fail "no partition clock latency in the report"
    }
    set middle [expr {($earliest + $latest) / 2.0}]
    set_clock_latency $middle [get_clocks clk]
    set clock_note [format "partition trees %.1f to %.1f ps, top clock ideal at %.1f ps" $earliest $latest $middle]
}

# Figures
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set report $::env(FLAT_OUT)/${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $report.setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end > $report.hold_ends.rpt
report_clock_latency -digits 1 > $report.latency.rpt
report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt

set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%d partition copies, %s)" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $copies] $clock_note]
if {$setup_wns < 0 || $hold_wns < 0} { fail $line }
puts "flat_timing: PASS $line"
