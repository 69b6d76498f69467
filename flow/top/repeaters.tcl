# Repeaters on the long nets between the top's cells and the partition pins
#
# Each net to or from one partition pin gets a chain of buffers along the way that the floorplan gives it: up the west column or a
# channel, along the spine, or along a reserved M6 band with one buffer in each
# channel that it crosses, since nothing can stand on a partition.

# BUFx8 every 150 um: at SS the delay per length of a repeated M4 to M7 wire
# is near its least there, about 0.5 ps/um, against 0.7 with BUFx4 every 100 um.
set repeater_master BUFx8_ASAP7_75t_L
set repeater_step 150.0
set column_step 110.0

proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# Waypoints from a to b: corners of the way in the partition row, the columns
# it rises in and the spine. A run from below the spine takes a lane whose
# height in the spine follows the height of the end below it, so that the
# chains spread over the spine's whole height in the order of the west column:
# the links alone fill nearly all its tracks.
proc repeater_way {a b} {
  global spine_y spine_top core_y column_x channels
  lassign $a xa ya
  lassign $b xb yb
  # Pins on the partitions' north edge count as in the spine.
  set in_row_a [expr {$ya < $spine_y - 2.0}]
  set in_row_b [expr {$yb < $spine_y - 2.0}]
  if {$in_row_a && $in_row_b} {
    # Through the partitions: on the next free track of the reserved bands
    set y [next_band_track]
    return [list $a [list $xa $y] [list $xb $y] $b]
  }
  set low [expr {$in_row_a ? $ya : ($in_row_b ? $yb : ($ya + $yb) / 2)}]
  if {$in_row_a && $xa < $column_x} {
    # Rising in the west column, the links of ports 4 and 5 take the spine's
    # lanes in turn over its whole height. Lanes that followed their pins'
    # heights put them beside ports 2 and 3 in the spine's lowest 30 um,
    # which overflowed where all four leave the column.
    set lane [next_spine_lane]
  } elseif {$in_row_a || $in_row_b} {
    set lane [expr {$spine_y + 2.0 + ($spine_top - $spine_y - 4.0) * ($low - $core_y) / ($spine_top - $core_y)}]
  } elseif {$xa < $column_x} {
    # From the column's part beside the spine, a link keeps the height of its
    # register's fence, so that ports 0 to 3 lie in four bands of the spine.
    set lane $ya
  } else {
    set lane $low
  }
  if {$in_row_a && $xa > $column_x} {
    # From a band repeater: along the band to the channel west of the pin's partition
    set rise $xa
    foreach x $channels { if {$x < $xb && $x > $rise} { set rise $x } }
    set y [next_band_track]
    return [list $a [list $xa $y] [list $rise $y] [list $rise $lane] [list $xb $lane] $b]
  }
  return [list $a [list $xa $lane] [list $xb $lane] $b]
}

# Lanes of the spine, 0.5 um apart over its height less 2 um at each edge,
# handed out in a stride that spreads consecutive bits of a link over the
# whole height
proc next_spine_lane {} {
  global spine_y spine_top spine_lane_next
  set count [expr {int(($spine_top - $spine_y - 4.0) / 0.5) + 1}]
  if {![info exists spine_lane_next]} { set spine_lane_next 0 }
  set stride [expr {$count / 2 + 1}]
  while {$count % $stride == 0 || $stride % $count == 0} { incr stride }
  set lane [expr {$spine_y + 2.0 + 0.5 * (($spine_lane_next * $stride) % $count)}]
  incr spine_lane_next
  return $lane
}

# Tracks of the reserved M6 bands, handed out in turn so that the links that
# cross the partitions spread evenly over all bands: none alone holds a link.
proc next_band_track {} {
  global band_tracks band_next
  set y [lindex $band_tracks $band_next]
  set band_next [expr {($band_next + 1) % [llength $band_tracks]}]
  return $y
}

# Points for the buffers: one at the start, so that the driver sees a short
# net, then every step along the way, except over a partition, where a
# horizontal run takes one buffer in each channel instead
proc repeater_points {way} {
  global spine_y channels repeater_step
  set points [list [lindex $way 0]]
  set walked 0.0
  for {set i 0} {$i < [llength $way] - 1} {incr i} {
    lassign [lindex $way $i] x1 y1
    lassign [lindex $way [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length == 0} continue
    if {$y1 == $y2 && $y1 < $spine_y - 2.0} {
      foreach x [lsort -real [expr {$x2 > $x1 ? "-increasing" : "-decreasing"}] $channels] {
        # The channel where a run turns takes a buffer too, the sink's does not.
        set last [expr {$i == [llength $way] - 2}]
        if {($x - $x1) * ($x2 - $x) >= 0 && abs($x - $x1) > 5 && (!$last || abs($x2 - $x) > 5)} { lappend points [list $x $y1] }
      }
      set walked 0.0
      continue
    }
    # Upright runs in the west column take a shorter step: their wires cross
    # the link registers' fences and detour round them.
    set step [expr {$x1 == $x2 && $x1 < $::column_x ? $::column_step : $repeater_step}]
    if {$walked > $step} { set walked $step }
    for {set d [expr {$step - $walked}]} {$d < $length - 5} {set d [expr {$d + $step}]} {
      set f [expr {$d / $length}]
      lappend points [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
    }
    set walked [expr {fmod($walked + $length, $step)}]
    # A buffer where a way from the partition row turns, so that the wire
    # after the turn is straight and the router cannot cut the corner through
    # a partition's bands
    if {$i < [llength $way] - 2 && $y1 < $spine_y - 2.0} {
      if {abs($x2 - [lindex $points end 0]) + abs($y2 - [lindex $points end 1]) > 5} { lappend points [list $x2 $y2] }
      set walked 0.0
    }
  }
  return $points
}

# Buffers from the driver towards the sink, each driving the next
proc plant_chain {net driver sinks points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::repeater_master]
  set feed $net
  set count 0
  foreach point $points {
    lassign $point x y
    set name "repeater[incr ::repeater_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set feed $out
    incr count
  }
  if {$count} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $feed
    }
  }
  return $count
}

# A lone inverter or buffer beside a register, and a gate that only a register
# reads, move next to the register, so that a chain starts or ends there.
proc pull_to_registers {} {
  set block [ord::get_db_block]
  set pulled 0
  set ::pulled_cells {}
  foreach cell [$block getInsts] {
    set inputs {}
    set outputs {}
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
      if {[$term isOutputSignal]} { lappend outputs $term }
    }
    if {[llength $inputs] == 0 || [llength $outputs] != 1 || [[$cell getMaster] isSequential]} continue
    if {[$cell isDoNotTouch] || ![$cell isPlaced] || [$cell isFixed]} continue
    set in [[lindex $inputs 0] getNet]
    set out [[lindex $outputs 0] getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    # A gate of one input follows the register that drives it; any gate whose
    # only load is a register, as the reset gate before a credit register, follows that.
    set register ""
    if {[llength $inputs] == 1} {
      foreach term [$in getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} { set register [$term getInst] }
      }
    }
    if {$register eq "" && [llength [$out getITerms]] == 2} {
      foreach term [$out getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} { set register [$term getInst] }
      }
    }
    if {$register ne ""} {
      $cell setLocation {*}[$register getLocation]
      if {[llength $inputs] == 1} { lappend ::pulled_cells $cell }
      incr pulled
    }
  }
  return $pulled
}

# Every net from one driver to one sink that runs farther than a step gets a
# chain, nets on the partition pins and between the top's own registers alike.
proc plant_repeaters {} {
  global spine_y spine_top core_y column_x channels
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set spine_top [expr {[$core yMax] / double($dbu)}]
  set ::repeater_count 0
  set partitions {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend partitions $inst } }
  set spine_y 0
  set column_x 1e9
  set channels {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set spine_y [expr {max($spine_y, [$box yMax] / double($dbu))}]
    set column_x [expr {min($column_x, [$box xMin] / double($dbu))}]
  }
  # Band tracks from the partition's M6 obstructions: every second track of
  # each gap of 10 um or more, in an order that alternates between the bands
  global band_tracks band_next
  set m6 [[ord::get_db_tech] findLayer M6]
  set first [lindex $partitions 0]
  set row_y [expr {[[$first getBBox] yMin] / double($dbu)}]
  set covered {}
  foreach box [[$first getMaster] getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend covered [list [$box yMin] [$box yMax]] }
  }
  set per_band {}
  set low 0
  foreach cover [lsort -integer -index 0 $covered] {
    if {[lindex $cover 0] - $low >= 10 * $dbu} {
      set tracks {}
      for {set y [expr {$row_y + $low / double($dbu) + 0.5}]} {$y < $row_y + [lindex $cover 0] / double($dbu) - 0.5} {set y [expr {$y + 0.128}]} {
        lappend tracks $y
      }
      lappend per_band $tracks
    }
    set low [expr {max($low, [lindex $cover 1])}]
  }
  set band_tracks {}
  for {set i 0} {[llength $band_tracks] < [tcl::mathop::+ {*}[lmap tracks $per_band { llength $tracks }]]} {incr i} {
    foreach tracks $per_band { if {$i < [llength $tracks]} { lappend band_tracks [lindex $tracks $i] } }
  }
  set band_next 0
  set right_edges [lsort -real [lmap inst $partitions { expr {[[$inst getBBox] xMax] / double($dbu)} }]]
  set left_edges [lsort -real [lmap inst $partitions { expr {[[$inst getBBox] xMin] / double($dbu)} }]]
  foreach right [lrange $right_edges 0 end-1] left [lrange $left_edges 1 end] {
    lappend channels [expr {($right + $left) / 2 - 1.0}]
  }
  puts "repeaters: [pull_to_registers] inverters and buffers moved to their registers"
  set nets 0
  set buffers 0
  set trunks 0
  set stars 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] != 0} continue
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend sinks $term }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [llength $sinks] > 400} continue
    # Clock nets are left to the clock tree; a clock gate's enable is data.
    if {[lsearch -exact [lmap sink $sinks { expr {[[$sink getMTerm] getSigType] eq "CLOCK" || [[$sink getMTerm] getName] in {CLK clk}} }] 1] >= 0} continue
    set a [pin_point $driver]
    set xs [lmap sink $sinks { lindex [pin_point $sink] 0 }]
    set ys [lmap sink $sinks { lindex [pin_point $sink] 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread < 60.0} {
      # One sink, or sinks close together, as a register and its clock gate
      # in one fence: a chain to their middle
      set b [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      if {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) < $::repeater_step} continue
      set points [repeater_points [repeater_way $a $b]]
      if {[llength $points] == 0} continue
      incr buffers [plant_chain $net $driver $sinks $points]
      incr nets
    } elseif {[llength $sinks] <= 16 && $spread > $::repeater_step && [lindex $a 1] >= $spine_y - 2.0} {
      # Sinks spread along the spine, as the configuration bus: a trunk each way
      incr buffers [plant_trunk $net $driver $sinks]
      incr trunks
    } else {
      # Sinks spread farther, as a reset: a chain to each group of sinks
      # within 60 um of each other that lies farther than a step
      set clusters {}
      foreach sink $sinks x $xs y $ys { dict lappend clusters "[expr {int($x / 60)}] [expr {int($y / 60)}]" [list $sink $x $y] }
      # The last buffer of a chain drives its group alone, so large groups
      # are left to the repairs.
      if {[dict size $clusters] > 24 || [tcl::mathfunc::max {*}[lmap {key members} $clusters { llength $members }]] > 32} continue
      dict for {key members} $clusters {
        set cx [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / [llength $members]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / [llength $members]}]
        if {abs([lindex $a 0] - $cx) + abs([lindex $a 1] - $cy) < $::repeater_step} continue
        set points [repeater_points [repeater_way $a [list $cx $cy]]]
        if {[llength $points] == 0} continue
        incr buffers [plant_chain $net $driver [lmap m $members { lindex $m 0 }] $points]
      }
      incr stars
    }
  }
  # Repairs would take the chains apart and buffer them anew, worse, so they
  # are kept as planted, with the buffers as sized here.
  for {set i 1} {$i <= $::repeater_count} {incr i} {
    [$block findInst repeater$i] setDoNotTouch 1
    [$block findNet repeater${i}_net] setDoNotTouch 1
  }
  foreach cell $::pulled_cells { $cell setDoNotTouch 1 }
  puts "repeaters: $buffers buffers on $nets chains, $trunks trunks and $stars nets of several chains"
}

# A trunk from a driver in the spine: west and east, a buffer at each sink's
# distance along the spine with at most a step between two, each driving the
# sinks there and the next buffer
proc plant_trunk {net driver sinks} {
  global repeater_step
  set master [[ord::get_db] findMaster $::repeater_master]
  lassign [pin_point $driver] xa ya
  set count 0
  foreach side {-1 1} {
    set members {}
    foreach sink $sinks {
      set x [lindex [pin_point $sink] 0]
      if {($x - $xa) * $side > 0} { lappend members [list [expr {abs($x - $xa)}] $sink] }
    }
    set feed $net
    set at 0.0
    set pending {}
    foreach member [lsort -real -index 0 $members] {
      lassign $member distance sink
      if {$feed ne $net && $distance - $at < 10.0} {
        lappend pending $sink
        continue
      }
      attach_sinks $pending $feed
      set pending {}
      while {$distance - $at > $repeater_step} {
        set at [expr {$at + $repeater_step}]
        set feed [trunk_buffer $master $feed [expr {$xa + $side * $at}] $ya]
        incr count
      }
      set at $distance
      set feed [trunk_buffer $master $feed [expr {$xa + $side * $at}] $ya]
      incr count
      set pending [list $sink]
    }
    attach_sinks $pending $feed
  }
  return $count
}

proc attach_sinks {sinks net} {
  foreach sink $sinks {
    if {[$sink getNet] eq $net} continue
    $sink disconnect
    $sink connect $net
  }
}

# One trunk buffer, driven by feed; returns the net it drives
proc trunk_buffer {master feed x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name "repeater[incr ::repeater_count]"
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $out
}

# The chains and the nets on the partitions' pins route on M4 to M7, whose
# wires the estimates take, and not on the slow lower layers.
proc hold_long_nets_high {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[string match repeater*_net [$net getName]]} { lappend names [$net getName] }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![string match mac_* [[$iterm getMTerm] getName]]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  set names [lsort -unique $names]
  set_net_routing -layers M4-M7 [get_nets $names]
  return [llength $names]
}
