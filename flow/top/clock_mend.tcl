# Top final step, at FF alone on OpenROAD's extraction (TOP_OPEN_SPEF): the
# routed clock tree measured against the port skew limit.
#
# Port skew: each register that a top input port feeds is a port register,
# and its clock arrival (midway between early and late) counts against the
# mean clock arrival that the port budgets count from. The tree was balanced at SS on estimated wires; at FF
# on extracted wires a group may lie later than the limit allows (port 6's
# link registers, 45.3 ps after the mean against 44.4 ps, in the sign-off of
# the layout of 30501b8). A group whose latest port register lies more than
# skew_aim after the mean loses as many of its delay pads as bring it within
# the aim, each pad at its own delay as timed here. A group that lies as far
# before the mean is reported; pads are not added here.
#
# The nets of removed pads are routed again, and the final database written;
# the ECO rounds at the corners then repair what this moved.

source $::env(TOP_FLOW)/eco_session.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The limit is 5% of the period; the aim keeps 8 ps of it in hand.
set period [get_property [get_clocks clk] period]
set skew_limit [expr {0.05 * $period}]
set skew_aim [expr {$skew_limit - 8.0}]

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Port registers
set inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  if {[get_full_name $port] in {clk pclk rst_n presetn scan_en test_mode} || [string match scan_in* [get_full_name $port]]} continue
  lappend inputs $port
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  dict set registers [$inst getName] [clock_arrival [sta::db_to_sta_pin $clock_pin]]
}
if {![dict size $registers]} { error "clock mend: no port register found" }
# The mean is the one that the port budgets count from (mean_clock_arrival of
# the constraints' procedure), as the sign-off measures port skew against it. The
# mean of the port registers alone read 410.3 ps at FF on the layout of
# 35dd1dc against 400.1 ps, and left g_link[4].u_edge.out_valid 46.3 ps after
# the sign-off's mean while it read 36.2 ps here.
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean]} { error "clock mend: no mean clock arrival ($mean)" }

# Each register's pad group, from the pads on its clock path
set groups {}
dict for {name arrival} $registers {
  set group ""
  foreach cell [clock_path_cells [[$block findInst $name] findITerm CLK]] {
    if {[regexp {^clock_pad_(.+)_[0-9]+$} $cell all found]} { set group $found; break }
  }
  if {$group eq ""} continue
  dict lappend groups $group [expr {$arrival - $mean}]
}
puts [format "clock mend: %d port registers, mean arrival %.1f ps at FF, limit %.1f ps, aim %.1f ps" \
  [dict size $registers] $mean $skew_limit $skew_aim]

remove_fillers
set before [cell_states]
global_route -start_incremental
set cut {}
set removed {}
dict for {group offsets} $groups {
  set late [tcl::mathfunc::max {*}$offsets]
  set early [tcl::mathfunc::min {*}$offsets]
  puts [format "clock mend: group %-10s %4d port registers, %+.1f to %+.1f ps from the mean" $group [llength $offsets] $early $late]
  if {$early < -$skew_aim} { puts "clock mend: group $group lies early beyond the aim; no pad is added here" }
  if {$late <= $skew_aim} continue
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp "^clock_pad_${group}_\[0-9\]+\$" [$inst getName]]} continue
    $inst getName
  }]]
  set over [expr {$late - $skew_aim}]
  set take {}
  foreach name [lreverse $pads] {
    if {$over <= 0} break
    set delay [expr {[clock_arrival [sta::db_to_sta_pin [[$block findInst $name] findITerm Y]]] - \
      [clock_arrival [sta::db_to_sta_pin [[$block findInst $name] findITerm A]]]}]
    lappend take $name
    set over [expr {$over - $delay}]
    puts [format "clock mend: group %s loses pad %s, %.1f ps" $group $name $delay]
  }
  if {$over > 0} { puts [format "clock mend: group %s stays %.1f ps over the aim with no pad left" $group $over] }
  lappend removed {*}$take
}
if {[llength $removed]} { lappend cut {*}[remove_buffer_cells $removed] }

puts "clock mend: [llength $removed] pads removed"
eco_route_and_write $before "clock mend" $cut
