# Procs shared by the routing and ECO stages

# Covers over the partitions' north edges while routing. An M6 track runs
# along each edge over the tops of the M5 pins, 0.096 um apart, and a wire
# there shorted with another net's via onto a configuration pin. Below the
# pins M4 runs inside the partition, and a via landing there on M4 touched
# the partition's own wire to the neighbouring pin. Both layers are closed
# along the edges, so the pins are reached on M5 from above. Returns the
# covers, which are removed after routing.
proc cover_partition_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set covers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    lappend covers [create_obstruction -layer M6 -region [list $left [expr {$top - 0.12}] $right [expr {$top + 0.10}]]]
    lappend covers [create_obstruction -layer M4 -region [list $left [expr {$top - 0.12}] $right $top]]
  }
  return $covers
}

# Shorts between nets: the nets within 3 um of each are routed again.
# Returns the number of shorts found in the report.
proc reroute_shorts {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set text [read [open $report]]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {violation type: Short\s*\n\s*srcs: net:\S+ net:\S+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x1 - 3}] [expr {$y1 - 3}] [expr {$x2 + 3}] [expr {$y2 + 3}]] { expr {round($value * $dbu)} }]
  }
  if {[llength $boxes] == 0} { return 0 }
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
  layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report
  return [llength $boxes]
}
