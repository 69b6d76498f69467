# Setup misses left after the routed repair, closed by swapping cells on
# their paths from RVT to LVT. The two flavours share a footprint and pins, so
# no wire changes. The routed repair adds hold buffers that reach their margin
# at FF on extracted wires, which can cost a path its setup at SS once the
# last routes are extracted: the link inputs of port 6 into the west column
# met hold by 21 to 34 ps at FF and missed setup by up to 9 ps at SS on the
# routed top of the mac_tready budget change. A swap stands only where the
# hold slack through the cell stays at or above the margin at FF.

proc vt_swap_lvt_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt]} { return "" }
  set found [[ord::get_db] findMaster $lvt]
  if {$found eq "NULL"} { return "" }
  return $found
}

# Returns the number of cells swapped. Each round takes the paths whose setup
# slack at SS lies below the target and swaps, on each, the combinational RVT
# cell with the largest delay whose hold allows it. With a hold table (cell
# name to its worst hold slack at FF, from a session of that corner alone), a
# cell is swapped only where the table gives it the margin, and once.
proc vt_swap_setup {setup_target hold_margin rounds {hold_table {}}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_target -sort_by_slack]
    if {![llength $ends]} break
    set changed 0
    foreach end $ends {
      # the eligible cell with the largest delay: its output's arrival less
      # the arrival at the point before it
      set best ""
      set best_delay -1
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set delay [expr {$arrival - $previous}]
          if {$inst ne "NULL" && ![$inst isDoNotTouch] && $delay > $best_delay} {
            set master [$inst getMaster]
            if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
                && [vt_swap_lvt_master $master] ne ""} {
              set best $inst
              set best_delay $delay
            }
          }
        }
        set previous $arrival
      }
      if {$best eq ""} continue
      set old [$best getMaster]
      $best swapMaster [vt_swap_lvt_master $old]
      set held 1
      if {[dict size $hold_table]} {
        if {![dict exists $hold_table [$best getName]] || [dict get $hold_table [$best getName]] < $hold_margin} { set held 0 }
      } else {
        foreach iterm [$best getITerms] {
          if {![$iterm isOutputSignal]} continue
          set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
          if {$slack < $hold_margin} { set held 0 }
        }
      }
      if {$held} {
        incr swapped
        incr changed
      } else {
        $best swapMaster $old
      }
    }
    if {$changed == 0} break
  }
  return $swapped
}
