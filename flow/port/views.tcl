# egr_port views for the top at one corner a session, from the final database:
# Liberty, and at the slow corner also the LEF abstract, netlist, SPEF and SDC
source flow/port/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/port/corners.tcl
set stage_dir $::env(STAGE_DIR)
set view_dir $stage_dir/views
file mkdir $view_dir

# The constraints are read again once the parasitics are in, so that port
# delays count from the extracted clock arrival, and the SPEF again after that,
# since loads set after it are timed wrongly until it is read.
read_db $stage_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/egr_port_views.sdc
read_spef $stage_dir/6_final.spef
read_sdc constraints/egr_port_views.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef

write_timing_model -corner $view_corner -library_name egr_port_$view_corner -cell_name $top \
    $view_dir/egr_port_$view_corner.lib
report_clock_latency > $stage_dir/reports/views_latency_$view_corner.rpt

if {$view_corner eq "slow"} {
    write_verilog $view_dir/egr_port.v
    file copy -force $stage_dir/6_final.spef $view_dir/egr_port.spef
    write_sdc -map_hpins $view_dir/egr_port.sdc

    # The M6 bands are routing blockages in the database so that the router
    # keeps out, but the top routes through them: they are taken out, in this
    # session only, before the abstract is written.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} { odb::dbObstruction_destroy $obstruction }
    }
    write_abstract_lef $view_dir/egr_port.lef
}
