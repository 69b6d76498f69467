# Top routing: global route with setup repair on the routes, detailed route
# with a time limit, and repair on extracted wires

source $::env(TOP_FLOW)/route_session.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -close_reachable 1 -area_per_period 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir

# The links of ports 0 to 5 run east in the spine. Until ports 0 to 2 have
# left it, about 1,750 wires need nearly all of M4 and M6 over the spine's
# 66 um, which overflowed where they leave the west column and along the
# spine's west part. The nets that lie wholly in the west column and the
# spine west of partition 3 also take M2.
proc open_spine_west {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
  }
  set partitions [lmap pair [lsort -integer -index 0 $partitions] { lindex $pair 1 }]
  set spine_y [[[lindex $partitions 0] getBBox] yMax]
  set column_x [[[lindex $partitions 0] getBBox] xMin]
  set east_limit [[[lindex $partitions 3] getBBox] xMin]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set inside 1
    set pins 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      if {$x > $east_limit || ($y < $spine_y - 2 * $dbu && $x > $column_x)} { set inside 0; break }
      incr pins
    }
    if {$inside && $pins > 1} { lappend names [$net getName] }
  }
  if {[llength $names]} { set_net_routing -layers M2-M7 [get_nets $names] }
  return [llength $names]
}

# Routing layers, with the kit's usual derate of a quarter of the tracks
set_routing_layers -signal M2-M7 -clock M4-M7
puts "route: [hold_long_nets_high] nets held to M4 to M7"
puts "route: [open_spine_west] nets in the west column and the spine west of partition 3 on M2 to M7"
set_global_routing_layer_adjustment M2-M7 0.25

# Clock ways longer than 1.4 relay steps get a relay at half-way, in the
# fence where it stands, before any wire is laid.
puts "route: [split_long_clock_wires 140] clock ways split"
puts "fences: [join_fences] cells joined"
detailed_placement

set core_box [$block getCoreArea]

# Global route, then setup repair on the routes, the new cells legalized in
# their fences and routed again. Slew, wire length and hold are left to the
# repair on extracted wires, since global routing's estimates of the long
# links ran about 100 ps over their extracted delay.
global_route -allow_congestion
estimate_parasitics -global_routing
puts [format "top route 0: wns %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
repair_timing -setup -setup_margin 5 -skip_pin_swap
puts "fences: [join_fences] cells joined"
detailed_placement
global_connect
check_placement
global_route -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "top route 1: wns %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
write_stage routed_global

# Detailed route. The time limit stops a route that does not converge, with
# its markers kept for reading.
layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt

reroute_shorts $report_dir/route_drc.rpt

# Repair on extracted wires, rerouting what changes, then the shorts that
# its routing left
layout_routed_repair 5 10
for {set round 0} {$round < 3} {incr round} {
  layout_route_check $report_dir/route_drc.rpt
  if {[reroute_shorts $report_dir/route_drc.rpt] == 0} break
}
global_connect
write_stage routed
