# Top ECO at the corners on OpenROAD's extraction (extract.tcl): the setup
# misses at SS and the hold misses at FF that the sign-off would read, which
# the layout tool's own extraction hid, repaired with SS and FF loaded and
# both read from that extraction. Changed and new cells are legalized in
# their fences, their nets routed again, and the final database, DEF and
# netlist written anew.

source $::env(TOP_FLOW)/route_session.tcl
source $::env(TOP_FLOW)/route_close.tcl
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

puts [format "eco corners: before, setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
set before [cell_states]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -setup_margin 10
eco_route_and_write $before "eco corners"
