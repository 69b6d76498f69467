# Static IR drop estimate of the top at TT, fed at the bump points of a sign-off
# [power] table, with each partition at its own run's power and every other net
# toggling at an assumed share of clock cycles; fails over the top's 2.25%
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set activity $::env(IR_ACTIVITY)
set partition_power $::env(IR_PARTITION_W)
set supply 0.7
set limit_pct 2.25
set_thread_count $::env(TOP_THREADS)

# Typical views
define_corners typical
foreach vt {L R} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $::env(TOP_PORT_VIEWS)/egr_port_typical.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_PORT_VIEWS)/egr_port.lef
read_db $::env(CHECK_DB)

read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power
foreach partition [get_cells -filter "ref_name == egr_port"] {
  set_pdnsim_inst_power -inst [get_full_name $partition] -power $partition_power
}

# Bump points: the [power] table's feed points, one source file a rail
set table [open $::env(IR_BUMPS)]
set net ""
set points [dict create VDD {} VSS {}]
foreach line [split [read $table] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net]} continue
  if {[regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} { dict lappend points $net [list $x $y] }
}
close $table

set failures 0
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {[llength [dict get $points $net]] == 0} { error "top_ir_estimate: no bump points for $net in $::env(IR_BUMPS)" }
  set source_file $::env(IR_OUT)/$net.vsrc
  set out [open $source_file w]
  foreach point [dict get $points $net] { puts $out "[lindex $point 0], [lindex $point 1], 1.6, $volts" }
  close $out
  with_output_to_variable text {
    analyze_power_grid -net $net -corner typical -vsrc $source_file -voltage_file $::env(IR_OUT)/$net.voltage.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $text -> drop]} {
    error "top_ir_estimate: no drop found in the report of $net"
  }
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent > $limit_pct ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "top_ir_estimate: %s  %s worst drop %.2f mV, %.2f%% (limit %.2f%%) at activity %s" \
    $verdict $net [expr {$drop * 1000}] $percent $limit_pct $activity]
}
if {$failures} { error "top_ir_estimate: $failures rail(s) over the limit" }
