# Constraints of one mode of a level as sign-off reads them (slow corner,
# extracted wires, propagated clocks), written out flat for the hand-off
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_SOURCE)
set port_views $::env(HANDOFF_PORT_VIEWS)
set out_dir $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

set corner slow
source flow/handoff/libraries.tcl
set database [dict get {egr_port 6_final egr_top final} $level]
read_db $source_dir/$database.odb

# Port delays count from the extracted clock arrival, so the constraints are
# read again once the parasitics are in, and the parasitics after that.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
read_spef $source_dir/$database.spef
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $source_dir/$database.spef

write_sdc -map_hpins $out_dir/${level}_$mode.sdc
puts [format "handoff: %s %s worst setup %.1f ps, worst hold %.1f ps at SS" $level $mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]
