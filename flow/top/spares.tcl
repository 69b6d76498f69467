# Spare groups: a lattice over the spine at the floorplan, and more groups
# wherever placed cells in the channels, west column or MAC strip are left
# farther than 15 um from one

set spare_cells {
  nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 xor0 XOR2x1 xor1 XOR2x1
  mux0 AO22x1 mux0_inv INVx1 mux1 AO22x1 mux1_inv INVx1 inv INVx1
  flop0 SDFHx1 flop1 SDFHx1 tie_high TIEHIx1 tie_low TIELOx1
}
set spare_reach 15.0

# One group in two rows from a point. Inputs are tied low through the group's
# own tie cell, and the flops sit on the clock and the scan enable.
proc add_spare_group {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set group [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare*_tie_low]]
  set row_bottom [expr {$core_y + floor(($y - $core_y) / 0.27) * 0.27}]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set tie [odb::dbNet_create $block spare${group}_tie]
  # A group inside a fence joins the fence, or legalization pushes it out.
  set fence NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
        set fence [lindex [$region getGroups] 0]
      }
    }
  }
  set cursor $x
  set row 0
  foreach {name cell} $::spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] spare${group}_$name]
    if {$row == 0 && $cursor - $x > 6.0} {
      set row 1
      set cursor $x
    }
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($row_bottom + $row * 0.27) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} { $fence addInst $inst }
    set cursor [expr {$cursor + [[$inst getMaster] getWidth] / double($dbu)}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$cell eq "TIELOx1" && $pin eq "L"} {
        $iterm connect $tie
      } elseif {$cell eq "SDFHx1" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$cell eq "SDFHx1" && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {[$iterm isInputSignal] && !($cell eq "SDFHx1" && $pin eq "SI")} {
        $iterm connect $tie
      }
    }
  }
}

# Centres of the groups, from their tie-low cells
proc spare_centres {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare*_tie_low [$inst getName]]} continue
    set box [$inst getBBox]
    lappend centres [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  return $centres
}

# Placed standard cells farther than the reach from every group
proc uncovered_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres [spare_centres]
  set reach2 [expr {$::spare_reach ** 2}]
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    if {[string match spare* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set covered 0
    foreach centre $centres {
      lassign $centre cx cy
      if {($x - $cx) ** 2 + ($y - $cy) ** 2 <= $reach2} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend far [list $x $y [$inst getName]] }
  }
  return $far
}

# Greedy cover: a new group at the westmost uncovered cell, until none is left
proc cover_with_spares {} {
  set far [lsort -real -index 0 [uncovered_cells]]
  set reach2 [expr {$::spare_reach ** 2}]
  set added 0
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low [expr {[$core xMin] / double($dbu) + 0.5}]
  set x_high [expr {[$core xMax] / double($dbu) - 7.0}]
  set y_low [expr {[$core yMin] / double($dbu)}]
  set y_high [expr {[$core yMax] / double($dbu) - 0.6}]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] x y
    # The group stands within the core, beside the cell it covers.
    add_spare_group [expr {min(max($x - 2.0, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]
    incr added
    set far [lmap cell $far {
      lassign $cell cx cy
      if {($cx - $x) ** 2 + ($cy - $y) ** 2 <= $reach2} continue
      set cell
    }]
  }
  return $added
}

# Repairs would size the spare cells and buffer their tie nets, which revision B
# must find as they are. This comes once their scan inputs are stitched.
proc protect_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare*_tie [$net getName]]} { $net setDoNotTouch 1 }
  }
}

proc hold_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
}
