# Top power grid: rails, M5 and M6 straps in the top's own areas, M7 straps
# onto the partitions' M6 supply pins, and an M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserved M6 bands, as the floorplan read them from the partition's obstructions
# M6 straps of the top must stay out of the bands at their full width east of
# the west column, in the channels too, because links 6 and 7 cross there.
# pdngen keeps out of routing obstructions, so the bands are covered for the
# time it runs. In the west column the bands are covered too, but for one pair
# of straps each (below): the column's rails there had no M6 over 26 um, and
# the VSS drop peaked at the registers of port 6 in the lowest band.
set column_east [expr {$margin + $column}]
set band_covers {}
foreach band $bands {
  lassign $band y_low y_high
  puts "reserved M6 band: [format %.3f $y_low] to [format %.3f $y_high] um"
  lappend band_covers [create_obstruction -layer M6 -region [list $column_east $y_low [expr {$margin + $core_width}] $y_high]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 every 2.7 um, so that each 8.1 um channel holds straps of both nets.
# Straps of 0.216 um take the wide M4 landing in the stack from M2, as in the
# partition; at 0.12 um the stack's narrower M3 and M4 landings broke the M4
# width, jog and spacing rules.
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.35

# Channel M5
# A channel's rows span only 4.3 um between its end caps, which the 2.7 um
# lattice crosses once or twice, so that a repeater fence in a band (no M6
# there) hung on a single strap of one net over 13 um and more. Every free
# place on a 0.675 um lattice inside the rows gets a strap of its own, both
# nets in turn, and covers keep these straps out of the spine's tracks.
set channel_covers {}
for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
  set west [expr {[[[lindex $partitions $i] getBBox] xMax] / double($dbu)}]
  set east [expr {[[[lindex $partitions [expr {$i + 1}]] getBBox] xMin] / double($dbu)}]
  set low $east
  set high $west
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr {[$box xMin] / double($dbu)}]
    set row_high [expr {[$box xMax] / double($dbu)}]
    if {$row_low >= $west && $row_high <= $east} {
      set low [expr {min($low, $row_low)}]
      set high [expr {max($high, $row_high)}]
    }
  }
  set straps {}
  for {set m [expr {int(ceil(($low + 0.2 - $margin - 1.35) / 0.675))}]} {$margin + 1.35 + 0.675 * $m <= $high - 0.2} {incr m} {
    if {$m % 4 == 0} continue
    set x [expr {$margin + 1.35 + 0.675 * $m}]
    set net [expr {($m % 8) in {2 5 7} ? "VDD" : "VSS"}]
    add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch $core_width -offset [expr {$x - $margin}] -number_of_straps 1 -nets $net
    lappend channel_covers [create_obstruction -layer M5 -region [list [expr {$x - 0.108}] $spine_y [expr {$x + 0.108}] [expr {2 * $margin + $core_height}]]]
    lappend straps "$net [format %.3f $x]"
  }
  puts "channel M5 east of [[lindex $partitions $i] getName]: [join $straps {, }]"
}

# M6 in the partition row on the partitions' own supply pin rows, every second
# pair, so that the straps in the channels and the west column line up with the
# pins; every 10.8 um in the MAC strip and the spine
set port_master [[lindex $partitions 0] getMaster]
set pin_low {}
foreach name {VSS VDD} {
  foreach mpin [[$port_master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { dict lappend pin_low $name [expr {[$box yMin] / double($dbu)}] }
    }
  }
}
set vss_low [tcl::mathfunc::min {*}[dict get $pin_low VSS]]
set vdd_low [tcl::mathfunc::min {*}[dict get $pin_low VDD]]
set first_row [expr {$row_y + $vss_low + 0.144 - $margin}]
set pairs [expr {int(($spine_y - $margin - $first_row - 0.5) / 8.64) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -spacing [expr {$vdd_low - $vss_low - 0.288}] \
  -offset $first_row -starts_with GROUND -number_of_straps $pairs
# West column: in each band, the pair nearest its middle is left open
set pair_height [expr {$vdd_low - $vss_low + 0.288}]
foreach band $bands {
  lassign $band y_low y_high
  set middle [expr {($y_low + $y_high) / 2}]
  set k [expr {round(($middle - $pair_height / 2 + 0.144 - $margin - $first_row) / 8.64)}]
  set pair_low [expr {$margin + $first_row + 8.64 * $k - 0.144 - 0.1}]
  set pair_high [expr {$pair_low + $pair_height + 0.2}]
  lappend band_covers [create_obstruction -layer M6 -region [list $margin $y_low $column_east $pair_low]]
  lappend band_covers [create_obstruction -layer M6 -region [list $margin $pair_high $column_east $y_high]]
  puts "west column M6 pair in band [format %.3f $y_low]: [format %.3f $pair_low] to [format %.3f $pair_high] um"
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset [expr {2.7 + 10.8 * ceil(($spine_y - $margin - 2.7) / 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they are laid as dense as their spacing allows.
# At one M9 strap of each net every 50 um, under the bumps alone, the west
# column's ground came from the strap at x = 49.2 um over 15 to 48 um of M8.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.0 -offset 3.0
# M9 every 10 um; the bumps stand on every fifth strap of each net
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset [expr {25.0 - $margin - 0.8 - 20.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to the spacing the rule deck asks of V6 and V8 arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -macro -cells egr_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach cover [concat $band_covers $channel_covers] { odb::dbObstruction_destroy $cover }
