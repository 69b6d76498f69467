# egr_port views for the top at one corner a session, from the final database:
# Liberty, and at the slow corner also the LEF abstract, netlist, SPEF and SDC
source flow/port/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/port/corners.tcl
set stage_dir $::env(STAGE_DIR)

# Rectangles left of a box once the holes are cut out of it, in database units
proc cut_holes {box holes} {
    set pieces [list $box]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                lappend kept $piece
                continue
            }
            set low [expr {max($y0, $hy0)}]
            set high [expr {min($y1, $hy1)}]
            if {$y0 < $low} { lappend kept [list $x0 $y0 $x1 $low] }
            if {$high < $y1} { lappend kept [list $x0 $high $x1 $y1] }
            if {$x0 < $hx0} { lappend kept [list $x0 $low $hx0 $high] }
            if {$hx1 < $x1} { lappend kept [list $hx1 $low $x1 $high] }
        }
        set pieces $kept
    }
    return $pieces
}

# The written abstract's obstructions follow the partition's own wires, with
# gaps that the top's router used to reach pins from inside the partition and
# to land its grid. They are replaced by covers of whole layers: M1 to M4 are
# closed, M5 is open only around the signal pins, and M6 only in the bands and
# around the supply pins. Each opening keeps the layer's spacing to the pin
# (0.072 um beside the wide M6 straps) and reaches 0.048 um past a pin's inner
# end, so that the top's wire can end on the pin with its end-of-line spacing.
proc cover_abstract {lef_path} {
    global m6_bands
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set side [expr {round(0.024 * $dbu)}]
    set reach [expr {round(0.048 * $dbu)}]
    set strap_space [expr {round(0.072 * $dbu)}]

    set m5_holes {}
    set m5_strap_ends {}
    set m6_holes {}
    foreach band $m6_bands {
        lassign $band lower upper
        lappend m6_holes [list [$die xMin] [expr {round($lower * $dbu)}] [$die xMax] [expr {round($upper * $dbu)}]]
    }
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {!$supply && $layer eq "M5"} {
                    # the inner end is the one away from the nearer edge
                    if {$y0 - [$die yMin] < [$die yMax] - $y1} {
                        lappend m5_holes [list [expr {$x0 - $side}] [$die yMin] [expr {$x1 + $side}] [expr {$y1 + $reach}]]
                    } else {
                        lappend m5_holes [list [expr {$x0 - $side}] [expr {$y0 - $reach}] [expr {$x1 + $side}] [$die yMax]]
                    }
                } elseif {$supply && $layer eq "M5"} {
                    lappend m5_strap_ends [list $x0 $y0 $x1 $y1]
                } elseif {$supply && $layer eq "M6"} {
                    lappend m6_holes [list [expr {$x0 - $strap_space}] [expr {$y0 - $strap_space}] \
                        [expr {$x1 + $strap_space}] [expr {$y1 + $strap_space}]]
                }
            }
        }
    }

    # strap ends, as deep as the pins' openings
    set depth 0
    foreach hole $m5_holes {
        lassign $hole x0 y0 x1 y1
        set depth [expr {max($depth, min($y1 - [$die yMin], [$die yMax] - $y0))}]
    }
    set m5_strap_ends [lmap box $m5_strap_ends {
        lassign $box x0 y0 x1 y1
        if {$y0 - [$die yMin] < [$die yMax] - $y1} {
            list $x0 [$die yMin] $x1 [expr {[$die yMin] + $depth}]
        } else {
            list $x0 [expr {[$die yMax] - $depth}] $x1 [$die yMax]
        }
    }]

    # The router takes a cover as wide metal, 0.072 um from any wire, which
    # would close the openings at the pins. The M5 cover is given the layer's
    # width, so that they work, but for the supply straps' ends, which are
    # wide and stay so.
    set covers "  OBS\n"
    foreach {layer holes} [list M1 {} M2 {} M3 {} M4 {} M5 $m5_holes M6 $m6_holes] {
        append covers "    LAYER $layer[expr {$layer eq "M5" ? " DESIGNRULEWIDTH 0.024" : ""}] ;\n"
        foreach piece [cut_holes $die_box $holes] {
            append covers "      RECT [join [lmap value $piece { format %.3f [expr {$value / double($dbu)}] }]] ;\n"
        }
        if {$layer eq "M5"} {
            append covers "    LAYER M5 ;\n"
            foreach piece $m5_strap_ends {
                append covers "      RECT [join [lmap value $piece { format %.3f [expr {$value / double($dbu)}] }]] ;\n"
            }
        }
    }
    append covers "  END\n"

    set file [open $lef_path]
    set text [read $file]
    close $file
    set first [string first "\n  OBS\n" $text]
    set last [string first "\n  END\nEND [$block getName]" $text]
    if {$first < 0 || $last < $first} { error "cover_abstract: no OBS section in $lef_path" }
    set file [open $lef_path w]
    puts -nonewline $file "[string range $text 0 $first]$covers[string range $text [expr {$last + 7}] end]"
    close $file
    puts "cover_abstract: M5 open at [llength $m5_holes] signal pins, M6 at [llength $m6_holes] bands and supply pins"
}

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

    write_abstract_lef $view_dir/egr_port.lef
    cover_abstract $view_dir/egr_port.lef
}
