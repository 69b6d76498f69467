# Libraries, views and settings shared by the top's stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set port_views $::env(TOP_PORT_VIEWS)

# Corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $port_views/egr_port_$corner.lib
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $port_views/egr_port.lef

proc read_stage {name} {
  read_db $::env(TOP_BUILD)/$name.odb
}

proc write_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
  write_def $::env(TOP_BUILD)/$name.def
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
  # The top's signal wire is mostly the long nets to the partitions, which are
  # held to M4 and above, so estimates take those layers rather than the kit's
  # average of small blocks.
  set_wire_rc -signal -layers {M4 M5 M6 M7}
  set_wire_rc -clock -layer M5
}

set_thread_count $::env(TOP_THREADS)

# Cells the steps may use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICGx*DC* DHLx* DLLx*}
