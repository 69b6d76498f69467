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

# A way of the clock tree between two of its buffers that is longer than
# limit (um, driver to load) gets a relay at half-way. The tree's relays stand
# a relay step apart along the planned way, but legalizing moved taps and
# starts out of the fences, and on the routed top of 30501b8 the way from
# relay to tap of port 6's link registers ran 145 um (165 um of M6 and M7
# wire). Such a wire is slower than the estimate by which the tree was
# balanced, and being wire, not cells, it stays as slow at FF as at SS: that
# branch clocked 45 ps after the port registers' mean at FF in the sign-off,
# over its port skew limit. Half the wire has a quarter of its delay.
proc split_long_clock_wires {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clock_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set ax [expr {[[$driver getBBox] xCenter] / double($dbu)}]
    set ay [expr {[[$driver getBBox] yCenter] / double($dbu)}]
    set bx [expr {[[$load getBBox] xCenter] / double($dbu)}]
    set by [expr {[[$load getBBox] yCenter] / double($dbu)}]
    if {abs($bx - $ax) + abs($by - $ay) <= $limit} continue
    regsub {_net$} [$net getName] {} name
    $net setDoNotTouch 0
    [$driver getInst] setDoNotTouch 0
    [$load getInst] setDoNotTouch 0
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $load] \
      -location [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]] -buffer_name ${name}_split -net_name ${name}_split
    $net setDoNotTouch 1
    [$driver getInst] setDoNotTouch 1
    [$load getInst] setDoNotTouch 1
    set new_net [$load getNet]
    $new_net setSigType CLOCK
    $new_net setDoNotTouch 1
    [[$new_net getFirstOutput] getInst] setDoNotTouch 1
    puts [format "route: %s split at (%.1f, %.1f), %.1f um from its driver to its load" [$net getName] \
      [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}] [expr {abs($bx - $ax) + abs($by - $ay)}]]
    incr split
  }
  return $split
}
