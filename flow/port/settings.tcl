# egr_port floorplan and flow settings

set top egr_port
set threads 8

# outline (um); the derivation is in the plan's partition floorplan
set core_width 105.84
set core_height 211.68
set core_margin 0.54

# macros
set macro_master fakeram_256x128
set macro_halo 2.0

# signal layers, and the pins on the north and south edges
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# supply straps; the offsets run from the core's lower left corner to the first
# strap's centre, and each strap pair is VSS then VDD. Under the M6 bands only
# the M5 straps carry the current to the M6 straps, up to 13 um away, so they
# are 0.216 um wide: at 0.12 um the estimated drop in the middle band was 0.88%
# at 20% activity, against the partition's 0.75%.
set m5_strap_offset 1.08
set m5_strap_pitch 2.16
set m5_strap_width 0.216
set m6_strap_offset 1.08
set m6_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# The top routes through three M6 bands across the whole width, where the
# partition puts no shapes. Together they cover at least a third of the height
# in whole strap pitches, and their edges lie midway between strap pairs, so
# that no strap is cut. Strips of straps and supply pins lie between them.
set die_height [expr {$core_height + 2 * $core_margin}]
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set free_middle [expr {$core_margin + $m6_strap_offset - $m6_strap_width / 2 + $pair_height \
    + ($m6_strap_pitch - $pair_height) / 2}]
set band_pitches [expr {int(ceil($die_height / 3.0 / $m6_strap_pitch))}]
set base [expr {$band_pitches / 3}]
set band_sizes [lindex [list [list $base $base $base] [list $base [expr {$base + 1}] $base] \
    [list [expr {$base + 1}] $base [expr {$base + 1}]]] [expr {$band_pitches % 3}]]
set strip_height [expr {($die_height - $band_pitches * $m6_strap_pitch) / 4.0}]
set m6_bands {}
set top_of_last 0.0
foreach size $band_sizes {
    set wanted [expr {$top_of_last + $strip_height}]
    set lower [expr {$free_middle + round(($wanted - $free_middle) / $m6_strap_pitch) * $m6_strap_pitch}]
    set top_of_last [expr {$lower + $size * $m6_strap_pitch}]
    lappend m6_bands [list $lower $top_of_last]
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 6
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_plain_patterns {*meta_stage* *release_stage*}

# spare groups on a grid whose farthest point is at most 15 um from a group
set spare_pitch 20.0
set spare_cells {
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    xor0 XOR2x1_ASAP7_75t_R xor1 XOR2x1_ASAP7_75t_R
    mux0 AO22x1_ASAP7_75t_R mux0_select INVx1_ASAP7_75t_R
    mux1 AO22x1_ASAP7_75t_R mux1_select INVx1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R tie_low TIELOx1_ASAP7_75t_R
}

# placement
set place_density 0.60

# Clock tree: estimated on M5 (19 ohm/um against the platform's 51 for clock
# wires) and built from SLVT buffers. The clock gates become SLVT ICGx2 before
# the build, since the gated branches set the insertion delay (with the RVT
# ICGx1 of synthesis the tree came out at 257 to 268 ps at SS).
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx2_ASAP7_75t_SL
set clock_max_skew 30
set clock_insertion_budget 250

set port_buffer BUFx4_ASAP7_75t_R

# timing repair after the tree (ps); the hold margin covers the 4 to 6 ps that
# a partition copy loses in flat timing, and the move from estimates to extraction
set setup_margin 10
set hold_margin 12

# global route: capacity kept back on each signal layer for detailed routing
set route_adjustment 0.25

# detailed route (s) and repair on extracted wires (ps)
set route_time_limit 2400
set routed_setup_margin 5
set routed_hold_margin 10

# fill: plain fillers only, since decaps added after routing can break spacing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
