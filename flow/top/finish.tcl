# Top final step, after the trim, at SS alone on OpenROAD's extraction
# (TOP_OPEN_SPEF) of the trimmed layout:
#
# - a clock buffer whose loads' clock pins read over 55 ps of slew moves to
#   their centre (move_clock_leaves), for the clock slew limit of 60 ps;
# - clock gates whose enables miss setup or keep less than setup_margin get
#   their enable's buffer tree rebuilt as one level (rebuild_enable_tree);
# - pins over their slew limit get a buffer half-way from their driver, as
#   in the trim: the trim's rerouting on the layout of 8da17e0 took 22 other
#   long repeater wires of the west column over the limit (up to 378 ps at
#   SS). The route of each round in turn takes others over: the step runs in
#   two rounds, and what the last leaves stays open;
# - an input port that meets logic with no buffer between gets one: scan_in[51]
#   lost its buffer on that layout before this stage.
#
# The cells already placed stay where they stand: only the new ones are
# legalized, and the nets of the changed cells are routed again.

source $::env(TOP_FLOW)/eco_session.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
puts "finish: [hold_long_nets_high] nets held to M4 to M7"
set setup_margin 10.0

puts [format "finish: before, setup %.1f ps, tns %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set gates {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set pin [get_property $end endpoint]
  if {[get_property $pin lib_pin_name] ne "ENA"} continue
  set gate [regsub {_clone[0-9]+$} [get_full_name [$pin instance]] ""]
  dict incr gates $gate
}
dict for {gate count} $gates { puts "finish: gate $gate, $count enables within $setup_margin ps" }

remove_fillers
set before [cell_states]
global_route -start_incremental
set moved [move_clock_leaves 55.0 8.0 finish]
puts "finish: $moved clock buffers moved"
set added 0
foreach gate [dict keys $gates] { incr added [rebuild_enable_tree $gate 10 BUFx12f_ASAP7_75t_L] }
puts "finish: $added enable buffers"
set slew [mend_slew_pins $report_dir/finish_slew.rpt finish]
puts "finish: $slew slew buffers"
set ports [mend_port_buffers BUFx2_ASAP7_75t_R finish]
puts "finish: $ports port buffers"
if {$moved + $added + $slew + $ports == 0} {
  puts "finish: nothing to mend, the final database stays"
  exit
}
# A round whose route does not close leaves the database as it was.
if {[eco_route_and_write $before "finish" {} 1 500] < 0} {
  puts "finish: round dropped, the final database stays"
}
