# Procs shared by the routing and ECO stages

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
