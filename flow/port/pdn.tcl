# Power grid: M1 and M2 rails, M5 and M6 straps, M6 supply pins, and a grid over
# each macro that joins its M4 supply pins to the straps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
    -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# The SRAM's M4 supply pins are 0.096 um tall, and the vias onto them take
# that height for their M4 landing, an even multiple of the M4 width, which
# the rule deck forbids. Those landings are cut to 0.072 um, inside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tall [expr {round(0.096 * $dbu)}]
set cut [expr {round(0.012 * $dbu)}]
set replaced {}
foreach via [$block getVias] {
  set boxes [$via getBoxes]
  set m4 [lsearch -all -inline -exact [lmap box $boxes { [$box getTechLayer] getName }] M4]
  if {[llength $m4] != 1} continue
  set landing [lindex $boxes [lsearch -exact [lmap box $boxes { [$box getTechLayer] getName }] M4]]
  if {[$landing getDY] != $tall} continue
  set short [odb::dbVia_create $block [$via getName]_m4cut]
  foreach box $boxes {
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$box eq $landing} {
      incr y1 $cut
      incr y2 -$cut
    }
    odb::dbBox_create $short [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2
  }
  dict set replaced $via $short
}
set swapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![dict exists $replaced [$sbox getBlockVia]]} continue
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      set short [dict get $replaced [$sbox getBlockVia]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $short $x $y $shape
      incr swapped
    }
  }
}
puts "pdn: $swapped vias onto the SRAM pins with M4 landings of 0.072 um"
