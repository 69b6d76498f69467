# Top ECO on the routed database: the last slew, setup and hold misses
# repaired on extracted wires with only the changed nets routed again, then
# fill, the final database, DEF, netlist and parasitics

source $::env(TOP_FLOW)/route_session.tcl
source $::env(TOP_FLOW)/route_close.tcl
read_stage routed
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -close_reachable 1 -area_per_period 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
puts "eco: [hold_long_nets_high] nets held to M4 to M7"

# The last wire of a planted chain is let go where it runs farther than
# 180 um to a sink, or 60 um to a clock gate's enable, so that the repair can
# buffer it. A chain to the west column's link registers ended at the spine,
# 240 um from its sinks, which broke the slew limit by half, and the chain to
# port 7's repeater reached its clock gate's enable over 133 um with a 138 ps
# slew, which cost 40 ps of that gate's setup.
set released_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || ![string match repeater*_net [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq ""} continue
  set dx [[$driver getBBox] xCenter]
  set dy [[$driver getBBox] yCenter]
  foreach sink $sinks {
    set reach [expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? 60 : 180}]
    if {abs([[$sink getBBox] xCenter] - $dx) + abs([[$sink getBBox] yCenter] - $dy) > $reach * $dbu} {
      $net setDoNotTouch 0
      [$driver getInst] setDoNotTouch 0
      lappend released_nets $net
      break
    }
  }
}
puts "eco: [llength $released_nets] planted chains let go for the repair"

# The clock gates, held at their size since the tree stage, are freed, so that
# a buffer can stand in front of a late enable's copies.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
}

# Repair, then the shorts that its routing left
layout_routed_repair 5 10
for {set round 0} {$round < 3} {incr round} {
  layout_route_check $report_dir/route_drc.rpt
  if {[reroute_shorts $report_dir/route_drc.rpt] == 0} break
}

# Loads still near the slew limit: a buffer half-way along the wire. The
# repair leaves them, since it undoes a round that loses setup anywhere, and
# it does not touch the planted chains. These are chains whose wire went
# round the crowded spine (150 to 180 um apart, 230 to 280 um of wire, 330 to
# 390 ps at SS), chains that run down a channel and then across a partition
# (260 um between two buffers), and the let-go last wires of the west column's
# chains, where a buffer beside the loads left the long wire in front of it.
# Slews are read on extracted wires at SS, in ps; the sign-off's extraction
# read within 15 ps of the flow's on the routed top of 8d8e651, and the mark
# stands 30 ps under the limit.
set slew_mend_at 290
# Two rounds, since the first round's wires crowd others: on the routed top of the
# MAC ready budget, one clock gate test-enable net that read under the mark before
# the first round read 347 ps after it.
for {set mend_round 1} {$mend_round <= 2} {incr mend_round} {
  # Parasitics of the wires as they now stand, where the extraction can read them
  if {[catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]} {
    puts "eco: slews read on the repair's parasitics ($message)"
  }
  set mended {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::db_to_sta_pin $iterm]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew < $slew_mend_at} continue
      lappend loads $pin
      lappend xs [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
      lappend ys [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
    }
    if {[llength $loads] == 0} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set dx [expr {[[$driver getBBox] xCenter] / double($dbu)}]
    set dy [expr {[[$driver getBBox] yCenter] / double($dbu)}]
    $net setDoNotTouch 0
    [$driver getInst] setDoNotTouch 0
    foreach pin $loads { [sta::sta_to_db_inst [$pin instance]] setDoNotTouch 0 }
    if {[llength $loads] > 8} {
      # Many loads: a strong buffer among them, and, where their driver stands
      # away, a second half-way in front of it. One buffer half-way in front of
      # the 96 clock gates' test enables of the west column read 360 ps; their
      # chain's end, 100 um from them in the spine, 528 ps.
      set before {}
      foreach inst [$block getInsts] {
        if {[string match fanout_mend* [$inst getName]]} { lappend before [$inst getName] }
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name fanout_mend -net_name fanout_mend
      set fanout_buffer ""
      foreach inst [$block getInsts] {
        if {[string match fanout_mend* [$inst getName]] && [$inst getName] ni $before} { set fanout_buffer $inst }
      }
      if {$fanout_buffer eq ""} { error "eco: the buffer in front of [$net getName]'s loads was not found" }
      if {abs($x - $dx) + abs($y - $dy) >= 40} {
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [sta::db_to_sta_pin [$fanout_buffer findITerm A]] \
          -location [half_way $dx $dy $x $y] -buffer_name slew_mend -net_name slew_mend
      }
    } elseif {abs($x - $dx) + abs($y - $dy) < 40} {
      # loads near their driver: a buffer among them
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name slew_mend -net_name slew_mend
    } else {
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [half_way $dx $dy $x $y] \
        -buffer_name slew_mend -net_name slew_mend
    }
    lappend mended $net
  }
  if {[llength $mended]} {
    detailed_placement
    global_route -start_incremental
    foreach net $mended { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    global_route -end_incremental
    layout_detailed_route $::env(TOP_ROUTE_TIME_LIMIT) -output_drc $report_dir/route_drc.rpt
  }
  puts "eco: mend round $mend_round, [llength $mended] buffers half-way along wires whose loads were near the slew limit"
  if {[llength $mended] == 0} break
}

# Markers that the rounds left, opens among them, which stop extraction
puts "eco: [layout_finish_route] router markers left"
puts "eco: [layout_check_wiring] wiring faults"
layout_route_check $report_dir/route_drc.rpt
global_connect
write_stage routed_eco

# Fill: plain fillers only, since decaps added after routing can break spacing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# Timing on extracted wires, port delays from the extracted clock arrival.
# Extraction refuses a layout with a short, which the routed check then names;
# the database and DEF stand either way.
set extracted [expr {![catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]}]
if {$extracted} {
  write_spef $::env(TOP_BUILD)/final.spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_BUILD)/final.spef
  report_checks -path_delay max -group_path_count 10 -format end > $report_dir/final_setup_ends.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/final_setup.rpt
  report_checks -path_delay min -group_path_count 3 > $report_dir/final_hold.rpt
  report_clock_latency -include_internal_latency -digits 1 -corner slow
  report_clock_latency -include_internal_latency -digits 1 -corner fast
} else {
  puts "top final: no extraction ($message)"
}

# Figures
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
set markers [expr {[file exists $report_dir/route_drc.rpt] ? [llength [regexp -all -inline {violation type} [read [open $report_dir/route_drc.rpt]]]] : -1}]
set timing [expr {$extracted ? [format "wns %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]] : "not timed"}]
puts "top final: cells $cells area [format %.1f $area] utilization [format %.1f [expr {100.0 * $used / $core_area}]] $timing router markers $markers"
if {!$extracted} { error "eco: the routed top could not be extracted: $message" }
