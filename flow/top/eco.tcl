# Top ECO on the routed database: the last slew, setup and hold misses
# repaired on extracted wires with only the changed nets routed again, then
# fill, the final database, DEF, netlist and parasitics

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
source $::env(TOP_PNR_STEPS)
source $::env(TOP_FLOW)/shorts.tcl
read_stage routed
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -close_reachable 1 -area_per_period 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
puts "eco: [hold_long_nets_high] nets held to M4 to M7"

# M6 closed along the partitions' north edges, as in the detailed route
set edge_covers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  lappend edge_covers [create_obstruction -layer M6 -region [list [expr {[$box xMin] / double($dbu)}] [expr {$top - 0.12}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$top + 0.10}]]]
}

# A planted chain whose last wire runs well past a repeater step to a sink
# is let go, so that the repair can buffer that wire. A chain to the
# west column's link registers ended at the spine, 240 um from its sinks,
# which broke the slew limit by half.
set released 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || ![string match repeater*_net [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq ""} continue
  set dx [[$driver getBBox] xCenter]
  set dy [[$driver getBBox] yCenter]
  foreach sink $sinks {
    if {abs([[$sink getBBox] xCenter] - $dx) + abs([[$sink getBBox] yCenter] - $dy) > 1.2 * $::repeater_step * $dbu} {
      $net setDoNotTouch 0
      [$driver getInst] setDoNotTouch 0
      incr released
      break
    }
  }
}
puts "eco: $released planted chains let go for the repair"

# Repair, then the shorts that its routing left
layout_routed_repair 5 10
for {set round 0} {$round < 3} {incr round} {
  layout_route_check $report_dir/route_drc.rpt
  if {[reroute_shorts $report_dir/route_drc.rpt] == 0} break
}
foreach cover $edge_covers { odb::dbObstruction_destroy $cover }

# Markers that the rounds left, opens among them, which stop extraction
puts "eco: [layout_finish_route] router markers left"
puts "eco: [layout_check_wiring] wiring faults"
global_connect
write_stage routed_eco

# Fill: plain fillers only, since decaps added after routing can break spacing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# Timing on extracted wires, port delays from the extracted clock arrival.
# Extraction refuses a layout with a short, which the routed check then names;
# the database and DEF stand either way.
set extracted [expr {![catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]}]
if {$extracted} {
  write_spef $::env(TOP_BUILD)/final.spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_BUILD)/final.spef
  report_checks -path_delay max -group_path_count 10 -format end > $report_dir/final_setup_ends.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/final_setup.rpt
  report_checks -path_delay min -group_path_count 3 > $report_dir/final_hold.rpt
  report_clock_latency -include_internal_latency -digits 1 -corner slow
  report_clock_latency -include_internal_latency -digits 1 -corner fast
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
set timing [expr {$extracted ? [format "wns %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]] : "not timed"}]
puts "top final: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] $timing router markers $markers"
if {!$extracted} { error "eco: the routed top could not be extracted: $message" }
