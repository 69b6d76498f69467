# Supply points of the assumed bumps, for the sign-off's IR drop analysis
#
# Bumps stand on a 50 um pitch for each rail, VDD at x = 24.2 um and VSS at
# 49.2 um plus multiples of 50, on every fifth M9 strap of their net. A bump's
# 16 um pad feeds its strap along its whole footprint, so each bump is written
# as five points 4 um apart on the strap.
#
# The rows are centred on the die's height: one row on its middle line and one
# every 50 um from it, as far as the M9 straps hold a whole pad. Rows from
# y = 25 um left 60 um at the north edge without a row against 17 um at the
# south, and the VSS drop peaked at the north-west corner, 48 um from the
# nearest VSS column and 35 um above the last row.

source $::env(TOP_FLOW)/setup.tcl
read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# Straps under the bump lattice, and the rows of pads that all of them hold
set straps {}
set low -1e9
set high 1e9
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box getDY] < [$box getDX]} continue
      set x [expr {[$box xCenter] / double($dbu)}]
      set lattice [expr {($x - 24.2) / 25.0}]
      if {abs($lattice - round($lattice)) > 0.001} continue
      dict lappend straps $name $x
      set low [expr {max($low, [$box yMin] / double($dbu))}]
      set high [expr {min($high, [$box yMax] / double($dbu))}]
    }
  }
}

set die [$block getDieArea]
set middle [expr {round(([$die yMin] + [$die yMax]) / 2.0) / double($dbu)}]
set out [open $::env(TOP_BUMPS) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach x [dict get $straps $name] {
    for {set k -10} {$k <= 10} {incr k} {
      set y [expr {$middle + 50.0 * $k}]
      if {$y - 8.0 < $low || $y + 8.0 > $high} continue
      for {set d -8.0} {$d <= 8.0} {set d [expr {$d + 4.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $d}]]
      }
    }
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [expr {[llength $points] / 5}] on $name"
}
close $out
