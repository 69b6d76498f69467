# Picture of a top stage, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_PORT_VIEWS)/egr_port.lef
read_def $::env(TOP_BUILD)/[expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "placed"}].def

# Cells and partitions, no wires or supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.5 $::env(TOP_PICTURE)
