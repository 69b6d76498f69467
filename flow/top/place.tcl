# Global placement, scan stitch, repair and detailed placement of the top

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/spares.tcl
read_stage floorplan
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_opt_config -close_reachable 1 -area_per_period 20

# Global placement, then the repeaters on the partition nets where it put their ends
global_placement -density 0.55 -pad_left 1 -pad_right 1
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
plant_repeaters
puts "repeaters: [hold_long_nets_high] nets held to M4 to M7"
puts "fences: [join_fences] cells joined"
detailed_placement
write_stage global

# Port buffers, the MAC buffers held in the strip under the partitions
estimate_parasitics -placement
buffer_ports
set strip_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match mac* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] { lappend strip_buffers [$iterm getInst] }
}
set strip_group [lindex [[$block findRegion mac_strip] getGroups] 0]
puts "MAC strip: [fence_add $strip_group $strip_buffers] port buffers"

# Scan chains by location, the lattices' spare flops included
stitch_scan_chains
protect_spares

# Electrical repair, with repeaters at least every 170 um on the long links
estimate_parasitics -placement
repair_design -max_wire_length 170
puts "fences: [join_fences] cells joined"
detailed_placement
write_stage repaired

# Setup repair
# Hold is repaired once the clock tree exists, since ideal clocks say nothing of it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
puts "fences: [join_fences] cells joined"
detailed_placement

# Spare groups wherever placed cells are still farther than the reach from one,
# their flops spliced into the nearest chain. Legalizing can move cells away
# from a group, so this is repeated until every cell is covered.
set added 0
for {set round 0} {$round < 5 && [llength [uncovered_cells]] > 0} {incr round} {
  incr added [cover_with_spares]
  foreach inst [$block getInsts] {
    if {[regexp {^spare[0-9]+_flop[01]$} [$inst getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { splice_into_chain $inst }
  }
  global_connect
  protect_spares
  estimate_parasitics -placement
  repair_design -max_wire_length 170
  puts "fences: [join_fences] cells joined"
  detailed_placement
  hold_spares
}
check_placement
puts "spare groups added for coverage: $added"
puts "spare coverage: [llength [uncovered_cells]] cells farther than $spare_reach um from a group, [llength [spare_centres]] groups"
write_stage placed
write_scan_chains $::env(TOP_BUILD)/scan_chains.txt

# Figures
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $::env(TOP_BUILD)/placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(TOP_BUILD)/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 > $::env(TOP_BUILD)/placed_hold.rpt
set cells 0
set area 0
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
  if {![$master isFiller]} { set used [expr {$used + $size}] }
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / double([$block getDbUnitsPerMicron])**2}]
puts "top: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
