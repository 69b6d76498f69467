# egr_top views from the routed top at one corner a session, with the
# partition's own views of the same revision: Liberty at each corner, and the
# LEF abstract in a session of its own
set level egr_top
set view $::env(HANDOFF_VIEW)
set source_dir $::env(HANDOFF_SOURCE)
set port_views $::env(HANDOFF_PORT_VIEWS)
set out_dir $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

set corner [expr {$view eq "abstract" ? "slow" : $view}]
source flow/handoff/libraries.tcl
read_db $source_dir/final.odb

if {$view eq "abstract"} {
    # The top has no supply ports of its own, since the bumps land on its M9
    # straps. The straps become the VDD and VSS pins of the abstract, in this
    # session only, so that the chip's bump plan can see them.
    set block [ord::get_db_block]
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        set bpin [odb::dbBPin_create $bterm]
        set straps 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m9} continue
                odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
        if {!$straps} { error "top views: $name has no M9 strap" }
        $bpin setPlacementStatus FIRM
        puts "handoff: $name pin on $straps M9 straps"
    }
    write_abstract_lef $out_dir/egr_top.lef
    exit
}

# Port drivers are left out (egr_top_views.sdc), since the model writer counts
# the clock port's driver into every arc. The constraints are read again once
# the parasitics are in, so that port delays count from the extracted clock
# arrival, and the parasitics again after that.
set ::clock_tree_built 1
read_sdc constraints/egr_top_views.sdc
read_spef $source_dir/final.spef
read_sdc constraints/egr_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $source_dir/final.spef

write_timing_model -corner $corner -library_name egr_top_$corner -cell_name egr_top $out_dir/egr_top_$corner.lib
report_clock_latency -digits 1 > $out_dir/reports/latency_$corner.rpt
puts [format "handoff: egr_top %s worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
