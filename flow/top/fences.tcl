# Fences for the link and credit registers, the link repeaters and the MAC
# port buffers, with their members found by connectivity

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

# Registers and clock gates that a net reaches through up to three levels of logic
proc registers_after {net} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set front $next
  }
  dict values $found
}

# Register behind a net, through buffers, inverters and simple gates
proc register_before {net} {
  for {set level 0} {$level < 4} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] isBlock]} { return "" }
    if {[is_register $driver]} { return $driver }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# The clock gate in front of a register, if any
proc clock_gate_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

proc make_fence {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region $name
}

proc fence_add {group insts} {
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
  }
  llength $insts
}

# Legalization keeps cells that belong to no fence out of every fence. Cells
# that the placer or a repair put inside one therefore join it first, as long
# as its members fill at most 60% of it; the rest are pushed out by legalizing.
proc join_fences {} {
  set block [ord::get_db_block]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set boxes {}
  set room {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set area 0.0
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      set area [expr {$area + [$box getDX] * double([$box getDY]) / $dbu2}]
    }
    set used 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu2}]
    }
    dict set room $group [expr {0.6 * $area - $used}]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x1 <= $x && $x < $x2 && $y1 <= $y && $y < $y2} {
        if {[dict get $room $group] >= $size} {
          $group addInst $inst
          dict set room $group [expr {[dict get $room $group] - $size}]
          incr joined
        }
        break
      }
    }
  }
  return $joined
}
