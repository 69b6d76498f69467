# Top routing: global route with setup and hold repair on the routes, detailed
# route with a time limit, fill, and the final database and DEF

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
source $::env(TOP_PNR_STEPS)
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

set core_box [$block getCoreArea]

# Global route, then setup repair on the routes, the new cells legalized in
# their fences and routed again. Hold is left as the clock tree stage
# repaired it: its misses come from the tree's skew, which more hold buffers
# would not mend.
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

# Detailed route
# An M6 track runs along each partition's north edge over the tops of its M5
# pins, 0.096 um apart, and a wire there shorted with another net's via onto a
# configuration pin. M6 is closed along those edges while routing; the pins
# are reached on M5 from above.
set edge_covers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  lappend edge_covers [create_obstruction -layer M6 -region [list [expr {[$box xMin] / double($dbu)}] [expr {$top - 0.12}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$top + 0.10}]]]
}

# The time limit stops a route that does not converge, with its markers kept
# for reading.
layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt

# Shorts between nets: the nets within 3 um of each are routed again once.
set text [read [open $report_dir/route_drc.rpt]]
set boxes {}
foreach {all x1 y1 x2 y2} [regexp -all -inline {violation type: Short\s*\n\s*srcs: net:\S+ net:\S+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  lappend boxes [lmap value [list [expr {$x1 - 3}] [expr {$y1 - 3}] [expr {$x2 + 3}] [expr {$y2 + 3}]] { expr {round($value * $dbu)} }]
}
if {[llength $boxes]} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set bbox [[$net getWire] getBBox]
    if {$bbox eq "NULL"} continue
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$bbox xMin] <= $x2 && [$bbox xMax] >= $x1 && [$bbox yMin] <= $y2 && [$bbox yMax] >= $y1} {
        lappend nets $net
        break
      }
    }
  }
  puts "route: [llength $boxes] shorts, [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt
}
foreach cover $edge_covers { odb::dbObstruction_destroy $cover }
global_connect
write_stage routed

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
if {!$extracted} { error "route: the routed top could not be extracted: $message" }
