# Global route of the placed top, timing repair on the routed wires, and a
# second global route of the repaired placement

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/spares.tcl
read_stage placed
read_constraints
set_dont_use $dont_use
set_opt_config -close_reachable 1 -area_per_period 20
set block [ord::get_db_block]

# Routing layers, with the kit's usual derate of a quarter of the tracks
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
puts "route check: [hold_long_nets_high] nets held to M4 to M7"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# Timing on the routes. Their detours around the spine's west end make the
# long links slower than the placement's estimates; the repair sizes and
# buffers those paths on the routed wires, the cells that it adds are
# legalized within their fences, and the repaired placement is routed again.
# Each new route moves some detours, so this is done twice.
protect_spares
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  puts "top route $round: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
  repair_timing -setup -skip_pin_swap
  puts "fences: [join_fences] cells joined"
  detailed_placement
  check_placement
  global_route -congestion_report_file $::env(TOP_BUILD)/congestion.rpt -allow_congestion -verbose
}
puts "spare coverage: [llength [uncovered_cells]] cells farther than $spare_reach um from a group"
write_guides $::env(TOP_BUILD)/routed_global.guide
write_stage routed_global

# Timing on the global routes
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format end > $::env(TOP_BUILD)/routed_global_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(TOP_BUILD)/routed_global_setup.rpt
set cells 0
set area 0
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  if {![$master isFiller]} { set used [expr {$used + $size}] }
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / double([$block getDbUnitsPerMicron])**2}]
puts "top route: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
