# Supply points of the assumed bumps, for the sign-off's IR drop analysis
#
# Bumps stand on a 50 um pitch for each rail, on the M9 straps, whose pitch the
# grid takes from them. A bump's 16 um pad feeds its strap along its whole
# footprint, so each bump is written as five points 4 um apart on the strap.

source $::env(TOP_FLOW)/setup.tcl
read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

set out [open $::env(TOP_BUMPS) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box getDY] < [$box getDX]} continue
      set x [expr {[$box xCenter] / double($dbu)}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y 25.0} {$y + 8.0 <= $high} {set y [expr {$y + 50.0}]} {
        if {$y - 8.0 < $low} continue
        for {set d -8.0} {$d <= 8.0} {set d [expr {$d + 4.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $d}]]
        }
      }
    }
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [expr {[llength $points] / 5}] on $name"
}
close $out
