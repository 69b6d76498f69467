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
# database, DEF and netlist written. With hold_placed, the cells that were
# there before stay where they stand, and only new cells are legalized. With
# give_up, a route that leaves more markers than that writes nothing and
# returns -1: on a trial of the layout of 8da17e0 a route left 23,430 markers,
# and the shorts' reroute that followed had 172,546 in its first pass.
proc eco_route_and_write {before tag {cut_nets {}} {hold_placed 0} {give_up 0}} {
  set block [ord::get_db_block]
  set report_dir $::env(TOP_BUILD)/reports
  puts "fences: [join_fences] cells joined"
  set held {}
  if {$hold_placed} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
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
  if {$give_up > 0} {
    set left [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]]
    if {$left > $give_up} {
      puts "$tag: $left router markers after the route, over $give_up: nothing written"
      return -1
    }
  }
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

# The buffers that a net reaches through buffers alone, and the other pins it
# so reaches: {buffer_names sink_iterms}. Repeaters, and buffers that drive a
# port, end the walk as sinks.
proc buffer_tree {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set out [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match repeater* [$inst getName]]
          && $out ne "NULL" && [$out getNet] ne "NULL" && ![llength [[$out getNet] getBTerms]]} {
        lappend buffers [$inst getName]
        lappend queue [$out getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# The enable of a clock gate and its clones, fed by a chain of buffers that
# the timing repair grew one load at a time, rebuilt as one level: the
# smallest buffer tree that reaches every clone's ENA is taken out, and its
# pins, split in runs of at most max_loads along the longer side of their
# spread, each get a buffer at their centre, driven from the tree's root net.
# On the layout of 8da17e0 the enable of port 7's repeater went through seven
# buffers in series along its column of 32 clones (240 ps at SS) and missed
# setup by 44 ps. Returns the number of buffers put in, or 0 with a message.
proc rebuild_enable_tree {gate max_loads buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enables {}
  # the database escapes the brackets of the timer's names
  set db_gate [string map {[ \\[ ] \\]} $gate]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ne $db_gate && !([string first ${db_gate}_clone $name] == 0 && [regexp {_clone[0-9]+$} $name])} continue
    set ena [$inst findITerm ENA]
    if {$ena ne "NULL" && [$ena getNet] ne "NULL"} { lappend enables $ena }
  }
  if {![llength $enables]} { error "rebuild_enable_tree: $gate has no connected ENA" }
  # up from one enable until the tree below reaches them all
  set net [[lindex $enables 0] getNet]
  set root ""
  for {set step 0} {$step < 30} {incr step} {
    lassign [buffer_tree $net] buffers sinks
    set reached 1
    foreach ena $enables { if {[lsearch -exact $sinks $ena] < 0} { set reached 0; break } }
    if {$reached} { set root $net; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match repeater* [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$root eq ""} {
    puts "rebuild_enable_tree: $gate, no buffer tree reaches all [llength $enables] enables"
    return 0
  }
  if {![llength $buffers]} {
    puts "rebuild_enable_tree: $gate, its enables already share one net"
    return 0
  }
  if {[llength [lsearch -all -inline -not -glob $buffers enable_tree*]] == 0} {
    puts "rebuild_enable_tree: $gate, its tree is one level already"
    return 0
  }
  set points {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend points [list $sink [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set runs [expr {([llength $points] + $max_loads - 1) / $max_loads}]
  set size [expr {([llength $points] + $runs - 1) / $runs}]
  remove_buffer_cells $buffers
  set count 0
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set run [lrange $points $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach point $run { set x [expr {$x + [lindex $point 1]}]; set y [expr {$y + [lindex $point 2]}] }
    set x [expr {$x / [llength $run]}]
    set y [expr {$y / [llength $run]}]
    set pins [lmap point $run { sta::db_to_sta_pin [lindex $point 0] }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name enable_tree -net_name enable_tree
    incr count
  }
  puts "rebuild_enable_tree: $gate, [llength $buffers] buffers out, $count in, [llength $points] pins from [[[$root getFirstOutput] getInst] getName]"
  return $count
}

# Input pins over their slew limit on the current parasitics, clock nets
# left out, each get a buffer half-way from their net's driver, in front of
# them alone. Returns the number of buffers put in.
proc mend_slew_pins {report tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set slew_pins {}
  foreach {all pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    lappend slew_pins [list $pin $iterm [$net getFirstOutput]]
  }
  puts "$tag: [llength $slew_pins] pins over their slew limit"
  foreach entry $slew_pins {
    lassign $entry pin iterm driver
    set ax [expr {[[$driver getBBox] xCenter] / double($dbu)}]
    set ay [expr {[[$driver getBBox] yCenter] / double($dbu)}]
    set bx [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    set by [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
    [$iterm getNet] setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [get_pins $pin]] \
      -location [half_way $ax $ay $bx $by] -buffer_name slew_mend -net_name slew_mend
    puts "$tag: a buffer half-way to $pin"
  }
  return [llength $slew_pins]
}

# Every input port that meets logic with no buffer between gets one beside
# its pin. Returns the number put in.
proc mend_port_buffers {buffer_cell tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare {}
    set held {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]} continue
      lappend bare [sta::db_to_sta_pin $iterm]
      # A held cell (a spare flop on scan_en, say) keeps its hold; only the
      # net at its pin changes, so the hold is lifted for the insertion alone.
      if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
    }
    if {![llength $bare]} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $buffer_cell -load_pins $bare \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name port_mend -net_name port_mend
    foreach inst $held { $inst setDoNotTouch 1 }
    puts "$tag: a buffer at port [$bterm getName] for [llength $bare] pins"
    incr count
  }
  return $count
}

# A leaf buffer of the clock tree whose loads' clock pins read over limit (ps) of slew moves to
# the centre of those loads, when that lies over min_move (um) away. On the
# layout of 8da17e0 the tree builder's leaf buffers of the repeaters' and
# west links' gate clones stood 20 to 40 um from their eight to eleven
# clones, and the clones' clock pins read up to 85 ps at SS against 60 ps.
# Returns the number of buffers moved.
proc move_clock_leaves {limit min_move tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # leaves only: every load a register or a clock gate (a partition's
    # clock tap stands where the tree was balanced for it)
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match {[BI][UN][FV]*} [$master getName]]} { set leaf 0; break }
    }
    if {!$leaf} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $limit} { dict set drivers [$inst getName] $net; break }
    }
  }
  set moved 0
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr loads
    }
    set box [$inst getBBox]
    set x [expr {$x / $loads - ([$box xMax] - [$box xMin]) / 2.0}]
    set y [expr {$y / $loads - ([$box yMax] - [$box yMin]) / 2.0}]
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
    if {$distance < $min_move} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $held
    puts [format "%s: clock buffer %s moved %.1f um to its %d loads" $tag $name $distance $loads]
    incr moved
  }
  return $moved
}
