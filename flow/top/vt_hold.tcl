# Hold at FF alone on the final database and its parasitics (TOP_HOLD_SPEF,
# the final SPEF by default): the worst hold slack through each cell's
# outputs, for the LVT swap at SS, which sees no FF; each buffer's delay at FF
# beside it, for the hold buffer trim at SS; the endpoints within 10 ps of
# hold; and the final hold report and figure.

source $::env(TOP_FLOW)/one_corner.tcl
source $::env(TOP_FLOW)/setup.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
read_spef [expr {[info exists ::env(TOP_HOLD_SPEF)] ? $::env(TOP_HOLD_SPEF) : "$::env(TOP_BUILD)/final.spef"}]
# the port delays count from the extracted clock arrival
read_constraints
set_propagated_clock [all_clocks]
set report_dir $::env(TOP_BUILD)/reports
set file [open $report_dir/vt_hold.txt w]
set buffer_file [open $report_dir/hold_buffers.txt w]
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master isSequential]} continue
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} continue
  puts $file "[$inst getName] $worst"
  incr cells
  if {[string match BUF* [$master getName]]} {
    set a [sta::db_to_sta_pin [$inst findITerm A]]
    set y [sta::db_to_sta_pin [$inst findITerm Y]]
    set delays {}
    foreach edge {rise fall} {
      set from [get_property $a arrival_min_$edge]
      set to [get_property $y arrival_min_$edge]
      if {[string is double -strict $from] && [string is double -strict $to] && abs($to) < 1e6 && abs($from) < 1e6} { lappend delays [expr {$to - $from}] }
    }
    if {[llength $delays]} {
      puts $buffer_file "[$inst getName] $worst [tcl::mathfunc::min {*}$delays]"
      incr buffers
    }
  }
}
close $file
close $buffer_file
# Endpoints within 10 ps of hold, for the wide trim's hold mend
set end_file [open $report_dir/hold_ends.txt w]
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10.0] {
  puts $end_file "[get_full_name [get_property $end endpoint]] [get_property $end slack]"
}
close $end_file
report_checks -path_delay min -group_path_count 3 > $report_dir/final_hold.rpt
puts [format "vt hold: %d cells, %d buffers, hold at FF %.1f ps" $cells $buffers [sta::worst_slack -min]]
puts [format "vt hold: setup %.1f ps, tns %.1f ps at the %s corner" [sta::worst_slack -max] [sta::total_negative_slack -max] $::env(TOP_CORNER)]
