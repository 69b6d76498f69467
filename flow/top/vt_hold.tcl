# Hold at FF alone on the final database and its parasitics: the worst hold
# slack through each cell's outputs, for the LVT swap at SS, which sees no
# FF; and the final hold report and figure.

source $::env(TOP_FLOW)/one_corner.tcl
source $::env(TOP_FLOW)/setup.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
read_spef $::env(TOP_BUILD)/final.spef
# the port delays count from the extracted clock arrival
read_constraints
set_propagated_clock [all_clocks]
set report_dir $::env(TOP_BUILD)/reports
set file [open $report_dir/vt_hold.txt w]
set cells 0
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
}
close $file
report_checks -path_delay min -group_path_count 3 > $report_dir/final_hold.rpt
puts [format "vt hold: %d cells, hold at FF %.1f ps" $cells [sta::worst_slack -min]]
