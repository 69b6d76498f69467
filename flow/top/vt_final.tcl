# Top final step: the setup misses that the ECO stage left, closed by
# swapping cells on their paths to LVT (vt_swap.tcl), on the ECO stage's
# extracted wires, at SS alone, with the hold at FF that vt_hold.tcl wrote
# for each cell; then the final database, DEF, netlist and parasitics again.
# A swap changes no wire, so the database read here keeps the router's patches.

source $::env(TOP_FLOW)/one_corner.tcl
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/vt_swap.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
read_spef $::env(TOP_BUILD)/final.spef
# the port delays count from the extracted clock arrival
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set report_dir $::env(TOP_BUILD)/reports
set hold_table {}
set file [open $report_dir/vt_hold.txt]
foreach {name slack} [read $file] { dict set hold_table $name $slack }
close $file
if {![dict size $hold_table]} { error "vt: no hold slack in $report_dir/vt_hold.txt" }
puts [format "vt: before, wns %.1f tns %.1f at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts "vt: [vt_swap_setup 5 10 20 $hold_table] cells swapped to LVT for setup"
puts [format "vt: after, wns %.1f tns %.1f at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

set extracted [expr {![catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]}]
if {$extracted} {
  write_spef $::env(TOP_BUILD)/final.spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_BUILD)/final.spef
  report_checks -path_delay max -group_path_count 10 -format end > $report_dir/final_setup_ends.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/final_setup.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/final_electrical.rpt
} else {
  puts "top final: no extraction ($message)"
}

# Figures
set cells 0
set area 0
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu)**2}]
  if {![$master isFiller]} { set used [expr {$used + $size}] }
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
}
set core_area [expr {[$core_box dx] * double([$core_box dy]) / double($dbu)**2}]
set markers [expr {[file exists $report_dir/route_drc.rpt] ? [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]] : -1}]
set timing [expr {$extracted ? [format "wns %.1f tns %.1f at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]] : "not timed"}]
puts "top final: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] $timing router markers $markers"
if {!$extracted} { error "eco: the routed top could not be extracted: $message" }
