# Parasitics of the final top by OpenROAD's extractor, with the kit's rules
# and its via resistances (its RC settings give them in kohm a cut). On the
# routed top of d50804c the layout tool's own extraction read the worst setup
# at SS 38 ps better and the worst hold at FF 15 ps better than the sign-off
# did; timed on this one, one corner a session, both read as the sign-off's
# (runs/top_signoff_6.rst). The ECO at the corners judges on it, and it is
# the final SPEF. Reads EXTRACT_DEF, writes EXTRACT_SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_PORT_VIEWS)/egr_port.lef
read_def $::env(EXTRACT_DEF)
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
set vias 0
foreach {all via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+([0-9.eE+-]+)} $text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  incr vias
}
if {$vias == 0} { error "extract: no via resistance in $platform/setRC.tcl" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $vias via layers at the kit's resistance"
