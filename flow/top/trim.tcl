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
# again, and the final database written. The first run adds no cell but the
# half-way buffers of the slew mend below: a slew
# repair in this step, after the ECO rounds, took the FF hold of link 5's
# inputs from 3.9 ps to -13.1 ps on a trial of the layout of e572201; the
# ECO rounds repair slew before their timing repair instead.
#
# With TOP_TRIM_WIDE set, the step runs again after the finish rounds, wider:
# every buffer on a path within setup_margin is a candidate, not the hold
# buffers alone, where nothing holds it (the planted repeaters and the clock
# tree are held) and its output net spans under 15 um, so that its driver
# takes on about the load that it drove; and a wire of a path that misses
# setup, whose own delay at SS is over slow_wire, gets a buffer half-way along
# it (a planted repeater wire of 150 um on M6 takes about 50 ps). On the
# layout of 8331ef4 after its finish rounds, port 6's repeater input
# out_beat[16] missed setup by 16.3 ps through three buffers in series, each
# driving under 6 fF, and port 5's out_beat[197] by 11.8 ps through repeater
# wires of 57 and 126 um on M2, whose stages took 121 and 158 ps.

source $::env(TOP_FLOW)/eco_session.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
puts "trim: [hold_long_nets_high] nets held to M4 to M7"
set setup_margin 5.0
set hold_margin 5.0
set wide [expr {[info exists ::env(TOP_TRIM_WIDE)] && $::env(TOP_TRIM_WIDE)}]
set slow_wire 80.0
set tag [expr {$wide ? "trim wide" : "trim"}]

# A buffer that the wide step may take: nothing holds it, it is no port
# buffer, and its output net spans under 15 um
proc wide_candidate {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  if {[regexp {^(input|output|port_mend|clock|clkbuf)} $name]} { return 0 }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  set net [$out getNet]
  if {[$net isDoNotTouch] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} { return 0 }
  set box [$net getTermBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {([$box getDX] + [$box getDY]) < 15 * $dbu}]
}

set buffers {}
set file [open $report_dir/hold_buffers.txt]
foreach {name slack delay} [read $file] { dict set buffers $name [list $slack $delay] }
close $file
if {![dict size $buffers]} { error "trim: no buffer in $report_dir/hold_buffers.txt" }

puts [format "$tag: before, setup %.1f ps, tns %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
set taken {}
set slow_pins {}
set short 0
foreach end $ends {
  set need [expr {$setup_margin - [get_property $end slack]}]
  # hold buffers on the path (or, wide, every free buffer), with their delay
  # at SS as this path sees it
  set candidates {}
  set pins [[$end path] pins]
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set out [lindex $pins $i]
    set in [lindex $pins [expr {$i + 1}]]
    # (the pins run from the endpoint back: a wire is a load pin followed by
    # its driver)
    if {$wide && $need > $setup_margin && [get_property $out direction] eq "input" && [get_property $in direction] eq "output"
        && [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise] > $slow_wire
        && ![string match clock* [get_full_name [$out instance]]]} {
      dict set slow_pins [get_full_name $out] 1
    }
    set name [get_full_name [$out instance]]
    if {![dict exists $buffers $name]} continue
    if {$wide ? ![wide_candidate $name] : ![string match hold* $name]} continue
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
    puts [format "$tag: %s keeps %.1f ps of its %.1f ps need" [get_full_name [get_property $end endpoint]] $gained $need]
  }
}
puts "$tag: [llength $ends] endpoints within $setup_margin ps, [dict size $taken] buffers to go, $short endpoints short"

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
mend_slew_pins $report_dir/[string map {" " _} $tag]_slew.rpt $tag
set cut {}
if {[dict size $taken]} { set cut [remove_buffer_cells [dict keys $taken]] }
if {!$wide} {
  eco_route_and_write $before "trim" $cut
  exit
}
# Slow wires: a buffer half-way from the driver, in front of that load alone
set dbu [$block getDbUnitsPerMicron]
foreach pin [dict keys $slow_pins] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set driver [$net getFirstOutput]
  set ax [expr {[[$driver getBBox] xCenter] / double($dbu)}]
  set ay [expr {[[$driver getBBox] yCenter] / double($dbu)}]
  set bx [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  set by [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
  $net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [get_pins $pin]] \
    -location [half_way $ax $ay $bx $by] -buffer_name wire_mend -net_name wire_mend
  puts "$tag: a buffer half-way to $pin"
}
puts "$tag: [dict size $slow_pins] slow wires"
# Scan inputs within hold_margin of hold at FF (reports/hold_ends.txt of the
# same extraction) get buffers in front of them, one for each 8 ps short (a
# BUFx2 takes 8.7 ps at the least at FF as a hold buffer on this top). On the
# layout of 8331ef4 the finish rounds' clock leaf moves left three shift paths
# inside the repeaters of ports 6 and 7 at -16.4, -7.2 and -2.7 ps at FF; a
# shift path runs from one register's output straight to the next one's SI,
# with hundreds of ps of setup slack at SS.
set hold_pins 0
set file [open $report_dir/hold_ends.txt]
foreach {pin slack} [read $file] {
  if {![string match */SI $pin] || $slack >= $hold_margin} continue
  set count [expr {int(ceil(($hold_margin - $slack) / 8.0))}]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  set y [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
      -location [list $x $y] -buffer_name hold_mend -net_name hold_mend
  }
  [$iterm getInst] setDoNotTouch $held
  puts [format "$tag: %d buffers in front of %s (%.1f ps at FF)" $count $pin $slack]
  incr hold_pins
}
close $file
puts "$tag: $hold_pins scan inputs mended for hold"
if {[dict size $taken] + [dict size $slow_pins] + $hold_pins == 0} {
  puts "$tag: nothing to mend, the final database stays"
  exit
}
# Only new cells are legalized; a route that does not close writes nothing.
if {[eco_route_and_write $before $tag $cut 1 500] < 0} {
  puts "$tag: dropped, the final database stays"
}
