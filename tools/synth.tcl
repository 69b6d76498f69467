# Synthesis of one level at the SS corner: gatesyn tools/synth.tcl top=T files=F.f sdc=S out=DIR [blackboxes=..] [params=..]
set settings [dict create blackboxes {} params {} threads 8 vts {R L} macros {fakeram_256x128} rebuild parities]
foreach word $argv {
    set split [string first = $word]
    dict set settings [string range $word 0 $split-1] [string range $word $split+1 end]
}
foreach key {top files sdc out} {
    if {![dict exists $settings $key]} { error "synth.tcl: $key=... is missing" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt [dict get $settings vts] {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro [dict get $settings macros] {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $settings vts] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict get $settings macros] {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Flops are limited to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 the layout
# swaps in after the floorplan. DFFHQx4 and the falling-edge flops have none.
# Latches are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# XOR networks written out by hand, such as a CRC written bit by bit as a loop,
# are rebuilt as trees. An early FCS unit written so missed the clock by about
# 2.3 ns without it, and the partition of cc2a43e is 400 cells smaller with it.
set_design_rules -rebuild [dict get $settings rebuild]

set_thread_count [dict get $settings threads]

# design
set options {}
foreach param [dict get $settings params] { lappend options -parameter $param }
foreach box [dict get $settings blackboxes] { lappend options -blackbox $box }
set sources {}
set list [open [dict get $settings files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Instantiated clock gates stay, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
