# Picture of the routed top, drawn by OpenROAD from the routed DEF before fill
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_PORT_VIEWS)/egr_port.lef
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, so every layer is drawn, the supply mesh too.
save_image -resolution 0.4 $::env(PICTURE_PNG)
