# Top ECO at the corners on OpenROAD's extraction (extract.tcl): the setup
# misses at SS and the hold misses at FF that the sign-off would read, which
# the layout tool's own extraction hid, repaired with SS and FF loaded and
# both read from that extraction. Changed and new cells are legalized in
# their fences, their nets routed again, and the final database, DEF and
# netlist written anew.

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
source $::env(TOP_PNR_STEPS)
source $::env(TOP_FLOW)/route_steps.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(TOP_OPEN_SPEF)
read_spef -corner fast $::env(TOP_OPEN_SPEF)
# the port delays count from the extracted clock arrival
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
puts "eco corners: [hold_long_nets_high] nets held to M4 to M7"

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

puts [format "eco corners: before, setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
set before [cell_states]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -setup_margin 10
puts "fences: [join_fences] cells joined"
detailed_placement
set after [cell_states]
# Nets of every cell that is new, resized or moved lose their wires
set changed {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [dict values $changed] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
set cells [expr {[dict size $after] - [dict size $before]}]
puts "eco corners: $cells cells added, [dict size $changed] nets routed again"
layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  layout_route_check $report_dir/route_drc.rpt
  if {[reroute_shorts $report_dir/route_drc.rpt] == 0} break
}
puts "eco corners: [layout_finish_route] router markers left"
puts "eco corners: [layout_check_wiring] wiring faults"
layout_route_check $report_dir/route_drc.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v
set markers [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]]
puts "eco corners: router markers $markers"
