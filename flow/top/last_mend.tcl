# Top final step, the last one, at SS alone on OpenROAD's extraction
# (TOP_OPEN_SPEF) of the layout after the wide trim: clock gate enables get a
# trunk buffer, and detoured wires on failing paths are routed again.
#
# Enable trunks. The finish rounds rebuild a clock gate's enable as one level of buffers, one
# for each run of at most ten clones, driven from the root net of its old tree.
# On the layout of 379b7d3 that root was driven from 80 um south of port 7's
# repeater gate column (x = 838 um, y = 130 to 208 um), and after the rebuild
# the enables missed setup by up to 37.6 ps. The wide trim then took out the
# level's buffer of the northern six clones, whose own net spans under 15 um:
# the root net ran 156 um up the column with three buffers and six enables on
# it (48 fF), and 25 enables missed setup, by up to 32.0 ps.
#
# On the layout of 35dd1dc, before the finish rounds rebuilt it, that enable
# went from the same root driver to one buffer at the column's south end that
# drove all 30 clones there (66 ps from the root driver's output to the
# enables, +28.3 ps of setup slack). A trunk at the middle of the enables with
# a buffer for each run of ten behind it took 121 ps on a trial (-46.1 ps).
#
# So for each clock gate with an enable that misses setup, the enable buffers
# between its root net and its enables go, and one trunk buffer drives all the
# enables, from the end of their spread nearest the root driver, driven from
# the root net. A gate whose root driver stands within 30 um of the enables'
# middle keeps its enables as they are.
#
# Detoured wires. On the same layout the upright repeater wire of the same
# enable path in the west column (x = 32 um, 85 um long) was routed 124 um long
# (94 um on the layout of 35dd1dc), and its stage took 89 ps against 65 ps. A
# wire of at most four pins on a path that misses setup, routed more than 20%
# and 10 um over its pins' half perimeter, is routed again.
#
# The cells already placed stay where they stand; the changed nets are routed
# again.

source $::env(TOP_FLOW)/eco_session.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
puts "last mend: [hold_long_nets_high] nets held to M4 to M7"
set near 30.0

puts [format "last mend: before, setup %.1f ps, tns %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set gates {}
set detours {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $end endpoint]
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    dict incr gates [regsub {_clone[0-9]+$} [get_full_name [$pin instance]] ""]
  }
  foreach path_pin [[$end path] pins] {
    if {[get_property $path_pin direction] ne "input"} continue
    # a port's pin has no instance terminal
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 4} continue
    set box [$net getTermBBox]
    set span [expr {([$box getDX] + [$box getDY]) / double($dbu)}]
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length > 1.2 * $span && $length > $span + 10.0} { dict set detours [$net getName] [list $net $length $span] }
  }
}
dict for {name entry} $detours {
  lassign $entry net length span
  puts [format "last mend: %s routed %.1f um over a %.1f um half perimeter" $name $length $span]
}
if {![dict size $gates] && ![dict size $detours]} {
  puts "last mend: nothing to mend, the final database stays"
  exit
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
}

remove_fillers
set before [cell_states]
global_route -start_incremental
set added 0
dict for {gate count} $gates {
  # the gate's enables, on its root net or behind an enable buffer on it
  set db_gate [string map {[ \\[ ] \\]} $gate]
  set enables {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ne $db_gate && !([string first ${db_gate}_clone $name] == 0 && [regexp {_clone[0-9]+$} $name])} continue
    set ena [$inst findITerm ENA]
    if {$ena ne "NULL" && [$ena getNet] ne "NULL"} { lappend enables $ena }
  }
  set roots {}
  set levels {}
  foreach ena $enables {
    set net [$ena getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match enable_tree* [$driver getName]]} {
      dict set levels [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }
  if {[dict size $roots] != 1} {
    puts "last mend: $gate, its enables hang on [dict size $roots] nets, left as they are"
    continue
  }
  set root [lindex [dict values $roots] 0]
  lassign [centre [lmap ena $enables { $ena getInst }]] x y
  set driver [[$root getFirstOutput] getInst]
  lassign [centre [list $driver]] rx ry
  if {abs($rx - $x) + abs($ry - $y) < $near} {
    puts [format "last mend: %s, root driver %s within %.0f um, left as it is" $gate [$driver getName] $near]
    continue
  }
  if {[dict size $levels]} { remove_buffer_cells [dict keys $levels] }
  # the trunk stands at the end of the enables' spread nearest the root
  # driver, along the longer side of the spread
  set xs [lmap ena $enables { expr {[[[$ena getInst] getBBox] xCenter] / double($dbu)} }]
  set ys [lmap ena $enables { expr {[[[$ena getInst] getBBox] yCenter] / double($dbu)} }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$x_high - $x_low > $y_high - $y_low} {
    set tx [expr {abs($rx - $x_low) < abs($rx - $x_high) ? $x_low : $x_high}]
    set ty $y
  } else {
    set tx $x
    set ty [expr {abs($ry - $y_low) < abs($ry - $y_high) ? $y_low : $y_high}]
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap ena $enables { sta::db_to_sta_pin $ena }] \
    -location [list $tx $ty] -buffer_name enable_trunk -net_name enable_trunk
  incr added
  puts [format "last mend: %s, %d enables missed setup; %d buffers out, trunk at (%.1f, %.1f) for %d enables, from %s at (%.1f, %.1f)" \
    $gate $count [dict size $levels] $tx $ty [llength $enables] [$driver getName] $rx $ry]
}
puts "last mend: $added enable trunks, [dict size $detours] detoured wires"
if {$added + [dict size $detours] == 0} {
  puts "last mend: nothing to mend, the final database stays"
  exit
}
set cut [lmap entry [dict values $detours] { lindex $entry 0 }]
if {[eco_route_and_write $before "last mend" $cut 1 500] < 0} {
  puts "last mend: round dropped, the final database stays"
}
