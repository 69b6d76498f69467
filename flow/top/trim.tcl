# Top final step, at SS alone on OpenROAD's extraction (TOP_OPEN_SPEF), with
# the FF hold slack and delay of each buffer that vt_hold.tcl wrote on the same
# extraction (reports/hold_buffers.txt).
#
# Hold buffers that the ECO rounds at the corners put in with both corners
# loaded can leave a path more hold slack at FF than it needs while its setup
# at SS misses: on the layout of e572201 the link inputs of ports 2 and 3
# missed setup by 6.3 and 2.2 ps with 55 to 64 ps of hold slack at FF, through
# four hold buffers each. On every path that misses setup or keeps less than
# setup_margin, hold buffers go, the slowest at SS first, for as long as the
# hold slack at FF that is left through each, less the FF delay of those
# already taken on the path, keeps hold_margin. The changed nets are routed
# again, and the final database written. Nothing here adds a cell: a slew
# repair in this step, after the ECO rounds, took the FF hold of link 5's
# inputs from 3.9 ps to -13.1 ps on a trial of the layout of e572201; the
# ECO rounds repair slew before their timing repair instead.

source $::env(TOP_FLOW)/eco_session.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
puts "trim: [hold_long_nets_high] nets held to M4 to M7"
set setup_margin 5.0
set hold_margin 5.0

set buffers {}
set file [open $report_dir/hold_buffers.txt]
foreach {name slack delay} [read $file] { dict set buffers $name [list $slack $delay] }
close $file
if {![dict size $buffers]} { error "trim: no buffer in $report_dir/hold_buffers.txt" }

puts [format "trim: before, setup %.1f ps, tns %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
set taken {}
set short 0
foreach end $ends {
  set need [expr {$setup_margin - [get_property $end slack]}]
  # hold buffers on the path, with their delay at SS as this path sees it
  set candidates {}
  set pins [[$end path] pins]
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set out [lindex $pins $i]
    set in [lindex $pins [expr {$i + 1}]]
    set name [get_full_name [$out instance]]
    if {![dict exists $buffers $name] || ![string match hold* $name]} continue
    if {[get_full_name $in] ne "$name/A" || [get_full_name $out] ne "$name/Y"} continue
    lappend candidates [list $name [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]]
  }
  set gained 0.0
  set spent 0.0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$gained >= $need} break
    lassign $candidate name ss_delay
    lassign [dict get $buffers $name] hold ff_delay
    if {[dict exists $taken $name]} {
      set gained [expr {$gained + $ss_delay}]
      set spent [expr {$spent + $ff_delay}]
      continue
    }
    if {$hold - $spent - $ff_delay < $hold_margin} continue
    dict set taken $name 1
    set gained [expr {$gained + $ss_delay}]
    set spent [expr {$spent + $ff_delay}]
  }
  if {$gained < $need} {
    incr short
    puts [format "trim: %s keeps %.1f ps of its %.1f ps need" [get_full_name [get_property $end endpoint]] $gained $need]
  }
}
puts "trim: [llength $ends] endpoints within $setup_margin ps, [dict size $taken] hold buffers to go, $short endpoints short"

# Pins over their slew limit at SS on this extraction get a buffer half-way
# from their net's driver, in front of them alone. Two link input pins read
# 329 and 337 ps against 320 ps on a trial of the layout of e572201, on long
# repeater wires that the ECO stage's slew mend had passed on the layout
# tool's extraction. A general slew repair here cost setup: on that trial it
# added 864 buffers for 322 pins near the limit and took setup at SS from
# +2.9 to -130 ps.
remove_fillers
set before [cell_states]
global_route -start_incremental
mend_slew_pins $report_dir/trim_slew.rpt trim
set cut {}
if {[dict size $taken]} { set cut [remove_buffer_cells [dict keys $taken]] }
eco_route_and_write $before "trim" $cut
