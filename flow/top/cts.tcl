# Top clock tree: trunks along the spine with a drop to each partition's clk
# pin, taps for the top's registers delayed to the partition's insertion
# delay, clock gates cloned at their registers, leaves by the tree builder;
# then setup and hold repair at SS and FF

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/repeaters.tcl
source $::env(TOP_FLOW)/fences.tcl
source $::env(TOP_FLOW)/clock.tcl
source $::env(TOP_PNR_STEPS)
read_stage placed
read_constraints
set_dont_use $dont_use
set_opt_config -close_reachable 1 -area_per_period 20
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Floorplan figures
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] { lindex $pair 1 }]
set spine_y [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set row_y [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu)}]
set column_x [expr {[[[lindex $partitions 0] getBBox] xMin] / double($dbu)}]
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set centres [lmap inst $partitions { expr {[[$inst getBBox] xCenter] / double($dbu)} }]
# Lanes down from the spine: the west column and the channels
set lanes [list [expr {($core_x + $column_x) / 2}]]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend lanes [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
}

# The builder stops on a dont_touch flop, so the spare flops are freed for the
# tree and protected again after it.
foreach inst [$block getInsts] {
  if {[regexp {^spare[0-9]+_flop[01]$} [$inst getName]]} { $inst setDoNotTouch 0 }
}

# Clock gates on clk
# Each gate drives its registers directly, with no tree behind it, so that it
# is clocked only its own delay ahead of them and its enable keeps nearly the
# whole period. A gate behind a tree of 287 registers was clocked about 200 ps
# early. An LVT ICGx5 keeps its edge within 60 ps at SS up to 12 registers.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_sinks 12
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [clock_source [$inst findITerm CLK]] ne "clk"} continue
  $inst swapMaster $gate_master
  lappend gates $inst
}
set gate_families [clone_clock_gates $gates $gate_sinks]
set family_names [lsort -unique [dict values $gate_families]]
puts "clock: [llength $gates] clock gates on clk become [dict size $gate_families] ICGx5_ASAP7_75t_L of at most $gate_sinks registers"

# Trunks
# Two trunks run west and east along the spine from the root at the clock pin
# in the middle of the north edge, with a stop over the middle of each
# partition and one over the west column. The early one, 4 um above the
# partitions' north edge, feeds the partitions' drops and the far taps below
# the spine. The late one, 4 um higher, feeds the taps in the spine through a
# shared delay chain at the root, which stands for the partition's own tree.
# The insertion delay is that of the farthest way, from the root to the west
# column's lower end, and no balance between the stops is built in: the pads
# at each tap give it.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }
foreach iterm $sinks { $iterm disconnect }
set root_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
set root_y [expr {$spine_y + 60.0}]
set trunk_y [expr {$spine_y + 4.0}]
set late_y [expr {$spine_y + 8.0}]
set root_net [clock_buffer clock_root $trunk_master $clock_net $root_x $root_y]
set stops [concat [list [lindex $lanes 0]] $centres]
set trunk_nodes {}
set leaves [clock_fishbone clock_trunk $root_net $root_x $stops $trunk_y]
set early_nodes $trunk_nodes
set leaf_nets {}
foreach {x net} $leaves { lappend leaf_nets $net }
set late_net [clock_buffer clock_late_start $trunk_master $root_net $root_x [expr {$root_y - 4.0}]]
set clock_groups [dict create late [dict create leaf $root_net input [[$block findInst clock_late_start] findITerm A] lead 0.0 \
  pads {} pad_at [list $root_x [expr {$root_y - 2.0}]] tap $late_net]]
set trunk_nodes {}
clock_fishbone clock_late $late_net $root_x $stops $late_y
set late_nodes $trunk_nodes
set trunk_nodes [concat $early_nodes $late_nodes]

# Arrival at each node of the early trunk, for the far taps' choice of node
estimate_parasitics -placement
set node_arrival {}
foreach node $early_nodes {
  set driver [[lindex $node 2] getFirstOutput]
  dict set node_arrival [lindex $node 2] [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
}

# Groups: each partition's drop, each clock gate, and the registers on clk
# near each leaf, in the spine and below it. A drop hangs on its leaf of the
# early trunk, a group in the spine on its leaf of the late one. One below the
# spine, whose way down a lane is long, hangs on the node of the early trunk
# from which it comes earliest by the node's arrival and the way's length.
# Each tap gets delay pads in front of it.
#
# The west column's registers are clocked link_lead early at SS. Their link
# inputs count from the mean arrival of the top's registers, and from SS to FF
# the column's long wires slow less than the near taps' pads, so that at FF the
# column would lie behind the mean and each input would need two or three hold
# buffers (10,250 in all at a lead of 45 ps, 8,194 at 60, 6,473 at 75). The
# partitions are clocked early by the share of the mean that the lead takes,
# so that they stay level with the mean, which their MAC ready inputs count
# from.
set link_lead 60.0
proc nearest_node {nodes x level} {
  set best ""
  foreach node $nodes {
    lassign $node node_level node_x net
    if {$node_level != $level} continue
    if {$best eq "" || abs($node_x - $x) < abs([lindex $best 1] - $x)} { set best $node }
  }
  return $best
}
set leaf_level [tcl::mathfunc::max {*}[lmap node $early_nodes { lindex $node 0 }]]
set members {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[$master isBlock]} {
    dict lappend members drop[lsearch $partitions $inst] [list $iterm $x $y]
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend members gate[lsearch -exact $family_names [dict get $gate_families [$inst getName]]] [list $iterm $x $y]
  } else {
    # Below the spine a group is at most 60 um tall, so that its leaves stay
    # short in the west column and the channels.
    set area [expr {$y >= $spine_y ? "spine" : "below[expr {int(($spine_y - $y) / 60.0)}]_"}]
    set leaf [nearest_node $early_nodes $x $leaf_level]
    dict lappend members ${area}[lsearch $leaf_nets [lindex $leaf 2]] [list $iterm $x $y]
  }
}
set tap_nets {}
dict for {group list} $members {
  set xs [lmap m $list { lindex $m 1 }]
  set ys [lmap m $list { lindex $m 2 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set master $tap_master
  if {[string match drop* $group]} {
    set cy [expr {$spine_y + 1.0}]
    set master $drop_master
  } elseif {$cy < $spine_y} {
    # Below the spine a tap takes the lane nearest its registers' middle.
    set lane [lindex $lanes 0]
    foreach x $lanes { if {abs($x - $cx) < abs($lane - $cx)} { set lane $x } }
    if {[string match gate* $group]} { set lane $cx }
    set cx $lane
  }
  if {[string match drop* $group]} {
    set node [nearest_node $early_nodes $cx $leaf_level]
    set tap [clock_buffer clock_${group}_tap $master [lindex $node 2] $cx $cy]
    set tap_inst [$block findInst clock_${group}_tap]
    set input [$tap_inst findITerm A]
    set pad_at [list $cx [expr {$cy + 0.27}]]
  } else {
    set node [nearest_node $late_nodes $cx $leaf_level]
    set y_from $late_y
    if {$cy < $spine_y} {
      set best 1e9
      foreach candidate $early_nodes {
        set cost [expr {[dict get $node_arrival [lindex $candidate 2]] + $relay_delay_per_um * (abs([lindex $candidate 1] - $cx) + $trunk_y - $cy)}]
        if {$cost < $best} {
          set best $cost
          set node $candidate
        }
      }
      set y_from $trunk_y
    }
    set from [list [lindex $node 1] [expr {$y_from + 2.0}]]
    set start [clock_buffer clock_${group}_start $relay_master [lindex $node 2] {*}$from]
    set feed [clock_relay_way clock_$group $start $from [list $cx $cy] $lanes]
    set tap [clock_buffer clock_${group}_tap $master $feed $cx $cy]
    set tap_inst [$block findInst clock_${group}_tap]
    # Pads stand beside the tap in the spine, and beside the start below it,
    # where the fences leave no room.
    if {$cy < $spine_y} {
      set input [[$block findInst clock_${group}_start] findITerm A]
      set pad_at [list [lindex $from 0] [expr {[lindex $from 1] + 0.54}]]
    } else {
      set input [$tap_inst findITerm A]
      set pad_at [list $cx [expr {$cy + 0.27}]]
    }
  }
  foreach m $list { [lindex $m 0] connect $tap }
  set late [expr {[lsearch -exact $late_nodes $node] >= 0}]
  set lead 0.0
  if {[string match gate* $group]} {
    if {[string match {g_link*u_beat_gate*} [dict get $gate_families [[[lindex $list 0 0] getInst] getName]]]} { set lead $link_lead }
  } elseif {![string match drop* $group] && $cx < $column_x} {
    set lead $link_lead
  }
  dict set clock_groups $group [dict create leaf [$input getNet] input $input pads {} pad_at $pad_at tap $tap late $late lead $lead \
    node [lsearch -exact [expr {$late ? $late_nodes : $early_nodes}] $node]]
  if {![string match drop* $group]} { lappend tap_nets $tap }
}
puts "clock: [llength $leaf_nets] trunk stops, [dict size $clock_groups] groups ([llength $tap_nets] taps, [llength $family_names] of them for gate families)"

# pclk is left to the builder from its port, its clock gates' branches too.
set pclk_nets [list [[$block findBTerm pclk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "pclk"} {
    lappend pclk_nets [[$inst findITerm GCLK] getNet]
  }
}

# Leaves
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set names [lmap net [concat $tap_nets $pclk_nets] { $net getName }]
# The builder would delay whole trees to spare hold cells (CTS-0957), which
# undoes the balance below: the trees are left as short as they come. Its
# slew aim is set under sign-off's TT limit of 60 ps, at SS and on estimates.
set_max_transition -clock_path 42 [get_clocks clk]
layout_clock_tree 30 -clk_nets [get_nets $names] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -no_tree_balance \
  -sink_clustering_max_diameter 40

# The builder's buffers join the fence of their loads whatever its fill.
# Outside it, legalizing pushed leaf buffers of the west column and the MAC
# strip 60 to 110 um from their registers, up to 64 ps of slew at SS.
set fenced 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set votes {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne "NULL"} { dict incr votes [[[$iterm getInst] getGroup] getName] }
  }
  if {![dict size $votes]} continue
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$block findGroup $name] addInst $inst
  incr fenced
}
puts "clock: $fenced tree buffers join their loads' fences"
puts "fences: [join_fences] cells joined"
detailed_placement

# Balance: every group is delayed to the latest, a partition counting its pin
# and its own tree. Arrivals are read without derates. After the first look
# the shared chain of the late trunk takes the median gap of its groups, and
# every group then gets pads of its own, in up to three rounds, each with the
# delay per pad that the last round showed. The best round is kept.
set pad_delay 25.0
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set best_spread 1e9
for {set round 0} {$round <= 4} {incr round} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement
  set arrivals [clock_group_arrivals]
  if {$round == 0} {
    set register_counts [dict map {group entry} $clock_groups {
      if {$group eq "late" || [string match drop* $group]} { expr 0 } else { llength [clock_registers [dict get $entry tap]] }
    }]
    set top_count [tcl::mathop::+ {*}[dict values $register_counts]]
    set early_count 0
    dict for {group count} $register_counts { if {[dict get $clock_groups $group lead] > 0} { incr early_count $count } }
    set drop_lead [expr {$link_lead * $early_count / double($top_count)}]
    dict for {group entry} $clock_groups { if {[string match drop* $group]} { dict set clock_groups $group lead $drop_lead } }
    puts [format "clock: %d of %d top registers %.0f ps early, the partitions %.1f ps" $early_count $top_count $link_lead $drop_lead]
  }
  # The target is set once: cells that pads push aside would otherwise raise it round by round.
  set timed [dict filter $arrivals key drop* gate* spine*]
  dict for {group arrival} $timed { dict set timed $group [expr {$arrival + [dict get $clock_groups $group lead]}] }
  if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $timed]] }
  set spread [tcl::mathfunc::max {*}[lmap arrival [dict values $timed] { expr {abs($arrival - $target)} }]]
  set counts [dict map {group entry} $clock_groups { llength [dict get $entry pads] }]
  dict for {group arrival} $arrivals { puts [format "clock balance %d: %-8s %3d pads %6.1f ps" $round $group [dict get $counts $group] $arrival] }
  puts [format "clock balance %d: target %.1f ps, groups %.1f to %.1f ps, late chain %d pads" $round $target \
    [tcl::mathfunc::min {*}[dict values $timed]] [tcl::mathfunc::max {*}[dict values $timed]] [dict get $counts late]]
  if {$round > 0} {
    set seen {}
    dict for {group arrival} $arrivals {
      set added [expr {[dict get $counts $group] - [dict get $last_counts $group]}]
      if {[dict get $clock_groups $group late]} { incr added [expr {[dict get $counts late] - [dict get $last_counts late]}] }
      if {$added > 0} { lappend seen [expr {($arrival - [dict get $last_arrivals $group]) / $added}] }
    }
    if {[llength $seen]} { set pad_delay [lindex [lsort -real $seen] [expr {[llength $seen] / 2}]] }
    puts [format "clock balance %d: %.1f ps per pad" $round $pad_delay]
  }
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_counts $counts
  }
  if {$round == 4 || $spread < $pad_delay / 2} break
  if {$round == 3} {
    set counts $best_counts
  } else {
    if {$round == 0} {
      set gaps [lsort -real [lmap group [dict keys $arrivals] { if {![dict get $clock_groups $group late]} continue; expr {$target - [dict get $arrivals $group] - [dict get $clock_groups $group lead]} }]]
      set shift [expr {max(0, round([lindex $gaps [expr {[llength $gaps] / 2}]] / $pad_delay))}]
      dict set counts late $shift
      # A group on the late trunk that the shared chain would carry past the
      # target moves to the same node of the early trunk.
      dict for {group arrival} $arrivals {
        if {![dict get $clock_groups $group late] || $target - $arrival - [dict get $clock_groups $group lead] > ($shift - 0.5) * $pad_delay} continue
        set twin [lindex $early_nodes [dict get $clock_groups $group node] 2]
        set input [dict get $clock_groups $group input]
        if {[dict get $clock_groups $group leaf] eq [$input getNet]} {
          $input disconnect
          $input connect $twin
        }
        dict set clock_groups $group leaf $twin
        dict set clock_groups $group late 0
        puts "clock: $group moves to the early trunk"
      }
    }
    set shift [expr {([dict get $counts late] - [llength [dict get $clock_groups late pads]]) * $pad_delay}]
    dict for {group arrival} $arrivals {
      set moved [expr {[dict get $clock_groups $group late] ? $shift : 0.0}]
      dict set counts $group [expr {max(0, [dict get $counts $group] + round(($target - $arrival - [dict get $clock_groups $group lead] - $moved) / $pad_delay))}]
    }
  }
  set last_arrivals $arrivals
  set last_counts [dict map {group entry} $clock_groups { llength [dict get $entry pads] }]
  dict for {group count} $counts { clock_set_pads $group $count }
  puts "fences: [join_fences] cells joined"
  detailed_placement
}
set pads 0
dict for {group entry} $clock_groups {
  incr pads [llength [dict get $entry pads]]
  if {$group ne "late"} { puts [format "clock group %-8s %3d pads %6.1f ps, %.0f ps early" $group [llength [dict get $entry pads]] [dict get $arrivals $group] [dict get $entry lead]] }
}
puts "clock: $pads delay pads, [clock_hold_trunk] trunk, relay, tap and pad buffers held"
# A repair that sized a gate down would break the slew at its registers.
foreach name [dict keys $gate_families] { [$block findInst $name] setDoNotTouch 1 }

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "top cts tree: wns %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Setup, then hold, at SS and FF
protect_spares
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 12
puts "fences: [join_fences] cells joined"
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
write_stage cts

# Figures
report_clock_latency -include_internal_latency -digits 1 -corner slow
report_clock_latency -include_internal_latency -digits 1 -corner fast
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $::env(TOP_BUILD)/cts_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(TOP_BUILD)/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 > $::env(TOP_BUILD)/cts_hold.rpt
set cells 0
set area 0
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu)**2}]
  if {![$master isFiller]} { set used [expr {$used + $size}] }
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
}
set core_area [expr {[$core_box dx] * double([$core_box dy]) / double($dbu)**2}]
set slow_wns [sta::worst_slack -max]
set fast_hold [sta::worst_slack -min]
puts "top cts: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] wns [format %.1f $slow_wns] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f $fast_hold]"
