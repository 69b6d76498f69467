# egr_port floorplan: outline, macros, pins, taps, power grid and scan flops
source flow/port/settings.tcl
source flow/common/platform.tcl
set stage_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $top
read_sdc constraints/egr_port_flow.sdc
source flow/common/layout.tcl

# outline
set site asap7sc7p5t
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
source flow/port/macros.tcl

# M6 bands reserved for the top
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $m6_bands {
    lassign $band lower upper
    odb::dbObstruction_create $block $m6 0 [expr {round($lower * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($upper * $dbu)}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/port/pdn.tcl

# pins
source flow/port/pins.tcl

# scan flops
source flow/port/scan_swap.tcl

write_db $stage_dir/2_floorplan.odb
write_def $stage_dir/2_floorplan.def
report_design_area
