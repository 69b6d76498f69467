# Top power grid: rails, M5 and M6 straps in the top's own areas, M7 straps
# onto the partitions' M6 supply pins, and an M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserved M6 bands, as the floorplan read them from the partition's obstructions
# M6 straps of the top must stay out of the bands at their full width, in the
# channels too, because links 6 and 7 cross there. pdngen keeps out of routing
# obstructions, so the bands are covered for the time it runs.
set band_covers {}
foreach band $bands {
  lassign $band y_low y_high
  puts "reserved M6 band: [format %.3f $y_low] to [format %.3f $y_high] um"
  lappend band_covers [create_obstruction -layer M6 -region [list $margin $y_low [expr {$margin + $core_width}] $y_high]]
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
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 12.0 -offset 3.0
# M9 follows the bumps: one strap of each net every 50 um, 25 um apart
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -spacing 23.4 -offset [expr {25.0 - $margin - 0.8}]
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

foreach cover $band_covers { odb::dbObstruction_destroy $cover }
