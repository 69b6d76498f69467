# Insertion delay, skew and clock pin slew of the top's clk tree at one
# corner, one corner a session, on a stage's database with estimated wires or
# on the final one with its parasitics. Arrivals are read without derates. The
# top's registers are counted apart from the partitions, whose pins count with
# their own tree as their views give it.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set port_views $::env(TOP_PORT_VIEWS)
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set view [dict get {slow slow fast fast typical typical} $corner]
set slew_limit 60.0

define_corners $corner
foreach vt {L R} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $port_views/egr_port_$view.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $port_views/egr_port.lef
source $::env(TOP_FLOW)/clock.tcl

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set ::clock_tree_built 1
# Timed as sign-off times the func mode, scan and test mode held off
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# read again once the wires are known: the port delays count from the
# register nearest the mean of the propagated, extracted clock, as in the
# sign-off; read only before, they counted from an unextracted tree's (15 ps
# off on the sixth layout of the top)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Slack as the constraints give it, derates included
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# MAC ready window
# Each port's mac_tready into its partition, with the constraints' derates:
# the launch at the registers' mean arrival (the reference pin), the
# partition's pin clock, its view's hold and setup at the pin, the top's path,
# and both slacks. Their sum is the window left for hold buffers.
proc mac_ready_window {} {
  global corner
  for {set port 0} {$port < 8} {incr port} {
    set figures {}
    foreach side {min max} {
      set ends [sta::find_timing_paths -path_delay $side -from [get_ports mac${port}_tready] \
        -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
      if {![llength $ends]} { error "clock_check: no $side path from mac${port}_tready at $corner" }
      set end [lindex $ends 0]
      set input [expr {$side eq "max" ? 400.0 : 0.0}]
      set pin [get_ports mac${port}_tready]
      set at_port [tcl::mathfunc::$side [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
      set launch [expr {$at_port - $input}]
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set check [sta::time_sta_ui [$end margin]]
      set path [expr {[sta::time_sta_ui [$end data_arrival_time]] - $at_port}]
      set slack [sta::time_sta_ui [$end slack]]
      lappend figures $launch $capture $check $path $slack
    }
    lassign $figures hold_launch hold_capture hold_check hold_path hold_slack setup_launch setup_capture setup_check setup_path setup_slack
    puts [format "clock_check: %s mac%d_tready hold: mean %.1f, pin %.1f, hold %.1f, path %.1f, slack %.1f; setup: mean %.1f, pin %.1f, setup %.1f, path %.1f, slack %.1f; window %.1f ps" \
      $corner $port $hold_launch $hold_capture $hold_check $hold_path $hold_slack $setup_launch $setup_capture $setup_check $setup_path $setup_slack [expr {$hold_slack + $setup_slack}]]
  }
}

mac_ready_window

# Arrivals without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]
set registers {}
set partitions {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    set arrival [expr {$arrival + [partition_insertion $port_views/egr_port_$view.lib [get_property $pin slew_max_rise]]}]
    lappend partitions $arrival
  } else {
    lappend registers $arrival
  }
}
if {![llength $registers] || ![llength $partitions]} { error "clock_check: no registers or partitions on clk" }
proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
lassign [figures $registers] low high mean
lassign [figures $partitions] part_low part_high part_mean
puts [format "clock_check: %s top registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
puts [format "clock_check: %s partitions with their own tree %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the registers' mean" \
  $corner $part_low $part_high $part_mean [expr {$part_mean - $mean}]]
puts [format "clock_check: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]

# Clock pin slew
# Every clock pin of a register, clock gate and partition, in each mode with
# sign-off's case analysis. Each mode's constraints are read over the last
# ones, which leaves the clocks' slews as they are. The limit is sign-off's TT limit, held at every
# corner, so that the tree is built to it at SS.
set clock_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk}} continue
    lappend clock_pins "[$inst getName]/[$mterm getName]"
  }
}

set failures 0
foreach {mode sdc} [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set worst 0.0
  set worst_pin ""
  set over 0
  set measured 0
  foreach name $clock_pins {
    set pin [get_pins $name]
    if {![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr measured
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $slew_limit} {
      if {$over < 10} { puts [format "clock_check: %s %s slew %.1f ps at %s" $corner $mode $slew $name] }
      incr over
    }
  }
  if {$measured == 0} { error "clock_check: no clock pin measured at $corner in $mode" }
  puts [format "clock_check: %s %s clock pins %d, slew at most %.1f ps (%s), %d over %.0f ps" \
    $corner $mode $measured $worst $worst_pin $over $slew_limit]
  incr failures $over
}
unset ::env(SIGNOFF_MODE)
if {$failures} { error "clock_check: $failures clock pin slews over $slew_limit ps at $corner" }
