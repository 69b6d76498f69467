# egr_port global placement, spare groups, scan stitching and design repair
source flow/port/settings.tcl
source flow/common/platform.tcl
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/2_floorplan.odb
read_sdc constraints/egr_port_flow.sdc
source flow/common/layout.tcl
set_thread_count $threads

# first placement
global_placement -density $place_density -skip_io
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -density $place_density

# spares and chains
source flow/port/spares.tcl
source flow/port/scan_stitch.tcl
source flow/port/pins.tcl

# placement with the chains, spares held
set spares [get_cells spare_*]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
global_placement -density $place_density -timing_driven -incremental
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# design rules, scan enable tree included
estimate_parasitics -placement
repair_design
global_connect

write_db $stage_dir/3_1_place_global.odb
write_def $stage_dir/3_1_place_global.def
write_verilog $stage_dir/3_1_place_global.v
report_design_area
