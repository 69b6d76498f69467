# Top floorplan: partition row, spine, west column, MAC strip, pins and taps

source $::env(TOP_FLOW)/setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design egr_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Partitions, west to east by their number
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egr_port"} { lappend partitions $inst }
}
set partitions [lmap pair [lsort -dictionary -index 0 [lmap inst $partitions { list [$inst getName] $inst }]] { lindex $pair 1 }]
if {[llength $partitions] != 8} { error "expected eight egr_port instances, found [llength $partitions]" }
set port_master [[lindex $partitions 0] getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]

# Outline on the site grid (0.054 um by 0.270 um)
# The west column is wider than its registers need: the links of ports 2 to 5
# rise in it from their pins to the spine, about 1,160 wires at its widest
# point, and M3, M5 and M7 give 48 tracks a micrometre after the derate, less
# the supply straps. At 24 um the router took the rest up over partition 0
# through its reserved bands, which then overflowed.
set column 34.02
set channel 8.10
set east 4.05
set strip 4.05
set spine 66.15
set margin 1.08
set core_width [expr {$column + 8 * $port_width + 7 * $channel + $east}]
set core_height [expr {$strip + $port_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Partition row
set row_y [expr {$margin + $strip}]
set spine_y [expr {$row_y + $port_height}]
set x [expr {$margin + $column}]
# Each partition's origin is snapped to 0.432 um, a multiple of both the M5
# pitch and the site width, so that its pins lie on the top's M5 tracks; off
# them the router finds no access to the pins.
foreach inst $partitions {
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $row_y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $port_width + $channel}]
}
cut_rows -halo_width_x 0 -halo_width_y 0

# Fences
source $::env(TOP_FLOW)/fences.tcl

# Reserved M6 bands, from the partition's obstructions
set m6 [[ord::get_db_tech] findLayer M6]
set covered {}
foreach box [$port_master getObstructions] {
  if {[$box getTechLayer] eq $m6} { lappend covered [list [$box yMin] [$box yMax]] }
}
set bands {}
set low 0
foreach cover [lsort -integer -index 0 $covered] {
  # Only gaps of 10 um and more are bands; the abstract leaves smaller ones
  # between the partition's own M6 shapes.
  if {[lindex $cover 0] - $low >= 10 * $dbu} { lappend bands [list [expr {$row_y + $low / double($dbu)}] [expr {$row_y + [lindex $cover 0] / double($dbu)}]] }
  set low [expr {max($low, [lindex $cover 1])}]
}

# Cell links on the west edge, each port in its own span
set links {}
for {set p 0} {$p < 8} {incr p} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match "link${p}_*" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lappend links [lsort -dictionary $names]
}

# Ports 0 to 3 take the spans nearest the spine, which their links run in
# without a repeater. Ports 6 and 7 take the spans nearest the bands that their
# repeaters sit in, and ports 5 and 4 the spans left, the farther port higher.
set span [expr {($core_height - 2.0) / 8}]
set spans {}
for {set k 0} {$k < 8} {incr k} { lappend spans [expr {$margin + $core_height - 1.0 - ($k + 0.5) * $span}] }
set slot_of {0 0 1 1 2 2 3 3}
foreach {p band} [list 7 [lindex $bands end] 6 [lindex $bands 0]] {
  set centre [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
  set best -1
  for {set k 0} {$k < 8} {incr k} {
    if {$k in [dict values $slot_of]} continue
    if {$best < 0 || abs([lindex $spans $k] - $centre) < abs([lindex $spans $best] - $centre)} { set best $k }
  }
  dict set slot_of $p $best
}
set k 0
foreach p {5 4} {
  while {$k in [dict values $slot_of]} { incr k }
  dict set slot_of $p $k
  incr k
}
puts "west edge spans, north to south: [lmap k {0 1 2 3 4 5 6 7} { lindex [lsort -stride 2 -index 1 -integer $slot_of] [expr {2 * $k}] }]"

# West column, one fence for each port: the registers and clock gates that the
# link ports reach, and the register behind the credit. Ports 4 to 7 stand
# beside their pins. Ports 0 to 3, whose links reach their partitions without
# a repeater, stand in the column's part beside the spine instead, port 3
# lowest: the path from the pins has the larger share of the period.
set corner_height [expr {($margin + $core_height - $spine_y) / 4}]
for {set p 0} {$p < 8} {incr p} {
  if {$p < 4} {
    set low [expr {$spine_y + (3 - $p) * $corner_height}]
    set fence_box [list $margin $low [expr {$margin + $column}] [expr {$low + $corner_height}]]
  } else {
    set top [expr {[lindex $spans [dict get $slot_of $p]] + $span / 2}]
    set fence_box [list $margin [expr {$top - $span}] [expr {$margin + $column}] $top]
  }
  set fence [make_fence west_column$p $fence_box]
  set edge {}
  foreach name [lindex $links $p] {
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend edge {*}[registers_after [$bterm getNet]]
    } else {
      set register [register_before [$bterm getNet]]
      if {$register ne ""} { lappend edge $register }
    }
  }
  puts "west column, port $p: [fence_add $fence [lsort -unique $edge]] link and credit registers and clock gates"
}

# Link repeaters of ports 4 to 7, near their own partition: the partition
# leaves the top less of the period on the last leg to its pins than on the leg
# from the west column, which has a whole cycle. Ports 4 and 5 stay in the
# spine, 150 um west of their partition. Ports 6 and 7 go into the channel just
# west of theirs, at the height of a reserved M6 band, the lowest band for port
# 6 and the highest for port 7, so that their wires run straight along it.
for {set p 4} {$p < 8} {incr p} {
  set inst [lindex $partitions $p]
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  if {$p < 6} {
    set fence_box [list [expr {$west - 159}] [expr {$spine_y + 2}] [expr {$west - 141}] [expr {$spine_y + 18}]]
  } else {
    lassign [lindex $bands [expr {$p == 6 ? 0 : "end"}]] band_low band_high
    set band_centre [expr {($band_low + $band_high) / 2}]
    set fence_box [list [expr {$west - $channel}] [expr {$band_centre - 40}] $west [expr {$band_centre + 40}]]
  }
  set repeaters {}
  foreach iterm [$inst getITerms] {
    if {![string match link_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set register [register_before [$iterm getNet]]
    if {$register eq "" || [$register getGroup] ne "NULL"} continue
    lappend repeaters $register
    set gate [clock_gate_of $register]
    if {$gate ne ""} { lappend repeaters $gate }
  }
  set repeaters [lsort -unique $repeaters]
  set fence [make_fence repeater$p $fence_box]
  puts "repeater fence $p at [lmap v $fence_box { format %.1f $v }]: [fence_add $fence $repeaters] registers and clock gates"
}

# Configuration bus stages: the registers on each partition's configuration
# pins, both ways, stand over the middle of that partition's north edge, above
# the repeater fences of ports 4 and 5
foreach inst $partitions {
  set stage {}
  foreach iterm [$inst getITerms] {
    if {![string match cfg_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set register [register_before [$iterm getNet]]
      if {$register ne ""} { lappend stage $register }
    } else {
      lappend stage {*}[registers_after [$iterm getNet]]
    }
  }
  set centre [expr {[[$inst getBBox] xCenter] / double($dbu)}]
  set fence [make_fence [$inst getName]_cfg [list [expr {$centre - 20}] [expr {$spine_y + 20}] [expr {$centre + 20}] [expr {$spine_y + 30}]]]
  puts "configuration stage of [$inst getName]: [fence_add $fence [lsort -unique $stage]] registers and clock gates"
}

# MAC strip east of the west column, filled with the port buffers after placement
make_fence mac_strip [list [expr {$margin + $column}] $margin [expr {$margin + $core_width}] $row_y]

# Pins
for {set p 0} {$p < 8} {incr p} {
  set top [expr {[lindex $spans [dict get $slot_of $p]] + $span / 2}]
  set_io_pin_constraint -pin_names [lindex $links $p] -region left:[expr {$top - $span}]-$top
}
# MAC ports on the south edge, under their own partition
for {set p 0} {$p < 8} {incr p} {
  set inst [lindex $partitions $p]
  set low [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set_io_pin_constraint -pin_names [get_ports mac${p}_*] -region bottom:$low-[expr {$low + $port_width}]
}

# APB, clocks, resets and scan on the north edge over the middle of the spine
set middle [expr {$die_width / 2}]
set north [get_ports {apb_* rst_n pclk presetn scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $north -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.48} -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192 -corner_avoidance 2.0

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::env(TOP_FLOW)/power.tcl

# Scan flops, then the spare lattices
# Rows 22 um apart and groups 20 um apart keep the spine within 15 um of a group
# up to its edges: the farthest point lies 10 um along and 11 um across.
source $::env(TOP_FLOW)/scan.tcl
swap_scan_flops
source $::env(TOP_FLOW)/spares.tcl
for {set x [expr {$margin + 10.0}]} {$x < $margin + $core_width} {set x [expr {$x + 20.0}]} {
  foreach rise {11.0 33.0 55.0} { add_spare_group $x [expr {$spine_y + $rise}] }
}
# The west column and the MAC strip are full of registers and port buffers, so
# their groups are set now as well: every 25 um up the column, 28 um along the strip.
for {set y [expr {$margin + 12.0}]} {$y < $margin + $core_height} {set y [expr {$y + 25.0}]} {
  add_spare_group [expr {$margin + 4.0}] $y
}
for {set x [expr {$margin + $column + 12.0}]} {$x < $margin + $core_width} {set x [expr {$x + 28.0}]} {
  add_spare_group $x [expr {$margin + 1.0}]
}
global_connect
detailed_placement
hold_spares
puts "spare groups in the lattices: [llength [spare_centres]]"

write_stage floorplan
