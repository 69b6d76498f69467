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

# Names, masters and places of the placed cells, fillers left out
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# The buffers named go: each one's loads move onto its input net, and the
# buffer and its output net are deleted. Returns the input nets, whose wires
# no longer fit them. A buffer that drives a port stays.
proc remove_buffer_cells {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "remove_buffer_cells: no instance $name" }
    set in [$inst findITerm A]
    set out [$inst findITerm Y]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      error "remove_buffer_cells: $name is no connected buffer"
    }
    set in_net [$in getNet]
    set out_net [$out getNet]
    if {[llength [$out_net getBTerms]]} {
      puts "remove_buffer_cells: $name drives a port and stays"
      continue
    }
    # dont-touch marks (the clock tree's) are lifted for the moves and kept
    set net_held [$in_net isDoNotTouch]
    $inst setDoNotTouch 0
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    foreach load [$out_net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} continue
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $in_net
      $load_inst setDoNotTouch $held
    }
    $in disconnect
    $out disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch $net_held
    dict set nets [$in_net getName] $in_net
  }
  return [dict values $nets]
}

# The end of an ECO on the routed top, after global_route -start_incremental
# and the edits: cells legalized in their fences, the nets of every cell that
# is new, resized or moved routed again with those given, fill, and the final
# database, DEF and netlist written.
proc eco_route_and_write {before tag {cut_nets {}}} {
  set block [ord::get_db_block]
  set report_dir $::env(TOP_BUILD)/reports
  puts "fences: [join_fences] cells joined"
  detailed_placement
  set after [cell_states]
  set changed {}
  foreach net $cut_nets { dict set changed [$net getName] $net }
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [dict values $changed] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
  global_route -end_incremental
  set cells [expr {[dict size $after] - [dict size $before]}]
  puts "$tag: $cells cells added, [dict size $changed] nets routed again"
  layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt
  for {set round 0} {$round < 3} {incr round} {
    layout_route_check $report_dir/route_drc.rpt
    if {[reroute_shorts $report_dir/route_drc.rpt] == 0} break
  }
  puts "$tag: [layout_finish_route] router markers left"
  puts "$tag: [layout_check_wiring] wiring faults"
  layout_route_check $report_dir/route_drc.rpt
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement
  write_db $::env(TOP_BUILD)/final.odb
  write_def $::env(TOP_BUILD)/final.def
  write_verilog $::env(TOP_BUILD)/final.v
  set markers [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]]
  puts "$tag: router markers $markers"
  return $markers
}

# Whether a point (um) lies on a partition
proc on_partition {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::partition_boxes]} {
    set ::partition_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend ::partition_boxes [$inst getBBox] }
    }
  }
  foreach box $::partition_boxes {
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} { return 1 }
  }
  return 0
}
# Half-way along an L from a to b, upright leg first or level leg first,
# whichever lands off the partitions; the straight midpoint if neither does
proc half_way {ax ay bx by} {
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set half [expr {(abs($dx) + abs($dy)) / 2.0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  if {$half <= abs($dy)} {
    set upright [list $ax [expr {$ay + $sy * $half}]]
  } else {
    set upright [list [expr {$ax + $sx * ($half - abs($dy))}] $by]
  }
  if {$half <= abs($dx)} {
    set level [list [expr {$ax + $sx * $half}] $ay]
  } else {
    set level [list $bx [expr {$ay + $sy * ($half - abs($dx))}]]
  }
  foreach point [list $upright $level] {
    if {![on_partition {*}$point]} { return $point }
  }
  return [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
}

# The cells on a clock pin's way back to the root, walked from driver to
# driver, nearest first
proc clock_path_cells {iterm} {
  set cells {}
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm ""
    foreach pin {A CLK} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL" && [$found getNet] ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} break
  }
  return $cells
}
