# egr_port revision B: metal-only ECO on revision A's final database, with
# the touched nets routed again and the final database, DEF, netlist and parasitics
source flow/port/settings.tcl
set corners {slow fast}
source flow/port/corners.tcl
source flow/port/reports.tcl
source $::env(PNR_STEPS)
set stage_dir $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir

read_db $::env(START_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
source flow/common/layout.tcl
layout_estimate_rules
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

set ::eco_touched_nets {}
set ::eco_used_spares {}

# Stomp signature: at each zero bit the stomp register's D pin leaves the
# mask inverter's output for its input, the FCS net
set signature 0x53544F4D
set registers {}
set rewired 0
foreach inverter [$block getInsts] {
    if {![regexp {u_stomp_mask\.u_inv_(\d+)$} [$inverter getName] -> bit]} continue
    if {($signature >> $bit) & 1} continue
    set fcs_net [[$inverter findITerm A] getNet]
    set stomped_net [[$inverter findITerm Y] getNet]
    set sinks {}
    foreach iterm [$stomped_net getITerms] {
        if {[$iterm getInst] ne $inverter} { lappend sinks $iterm }
    }
    set sink [lindex $sinks 0]
    if {[llength $sinks] != 1 || [[$sink getMTerm] getName] ne "D" || ![[[$sink getInst] getMaster] isSequential]} {
        error "eco_revb: [$inverter getName] does not drive exactly one register's D pin"
    }
    $sink disconnect
    $sink connect $fcs_net
    lappend ::eco_touched_nets [$fcs_net getName] [$stomped_net getName]
    regsub {\\?\[\d+\\?\].*$} [[$sink getInst] getName] {} register
    dict incr registers $register
    incr rewired
}
dict for {register bits} $registers {
    puts "eco_revb: signature rewires $bits D pins of $register"
}
if {[dict size $registers] != 2 || $rewired != 32} {
    error "eco_revb: $rewired D pins rewired on [dict size $registers] stomp registers, 16 on each of 2 expected"
}
set signature_nets [llength $::eco_touched_nets]
set signature_spares [llength $::eco_used_spares]
puts "eco_revb: signature touches $signature_nets nets and uses $signature_spares spare cells"
set spare_record [open $stage_dir/eco_spares.txt w]
puts $spare_record [concat signature $::eco_used_spares]

# Start threshold, where its edit is present
if {[file exists flow/port/eco_threshold.tcl]} {
    source flow/port/eco_threshold.tcl
    puts "eco_revb: threshold touches [expr {[llength $::eco_touched_nets] - $signature_nets}] nets\
        and uses [expr {[llength $::eco_used_spares] - $signature_spares}] spare cells"
    puts $spare_record [concat threshold [lrange $::eco_used_spares $signature_spares end]]
}
close $spare_record

# Touched nets routed again from scratch
set touched {}
foreach name [lsort -unique $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_revb: touched net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $net
}
global_route -end_incremental
puts "eco_revb: [llength $touched] nets routed again"

# Antennas are cured by metal bridges only, since a diode or repeater would add a cell.
layout_eco_route $route_time_limit -output_drc $report_dir/6_eco_route_drc.rpt
global_connect

set cells_after [llength [$block getInsts]]
puts "eco_revb: $cells_before cells before the ECO, $cells_after after"
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

# checks of the routed layout; the router's check leaves its report empty when clean
if {[check_antennas -report_file $report_dir/6_antenna.rpt] > 0} { error "eco_revb: antenna violations, see 6_antenna.rpt" }
layout_route_check $report_dir/6_route_drc.rpt
if {[file size $report_dir/6_route_drc.rpt] > 0} { error "eco_revb: routing violations, see 6_route_drc.rpt" }
report_design_area > $report_dir/6_area.rpt

# parasitics, then the constraints again so that port delays count from the
# extracted clock arrival, and the SPEF read back after the loads are set
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef
stage_reports 6_final
