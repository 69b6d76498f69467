# Insertion delay and skew of the top's clk tree at one corner, one corner a
# session, on a stage's database with estimated wires or on the final one with
# its parasitics. Arrivals are read without derates. The top's registers are
# counted apart from the partitions, whose pins count with their own tree as
# their views give it.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set port_views $::env(TOP_PORT_VIEWS)
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set view [dict get {slow slow fast fast typical typical} $corner]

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
set ::clock_tree_built 1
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

# Slack as the constraints give it, derates included
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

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
