# egr_port floorplan and scan targets, held against a layout ($::env(CHECK_DB), .odb or .def,
# with $::env(STAGE_DIR)) and the flow's own settings
source flow/port/settings.tcl
source flow/common/platform.tcl
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc result {ok text} {
    incr ::checks
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        incr ::failures
        puts "check_floorplan: FAIL  $text"
    }
}
proc um {value} { expr {$value / double($::dbu)} }

# utilization and aspect
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width_um [um [$core dx]]
set core_height_um [um [$core dy]]
set core_area [expr {$core_width_um * $core_height_um}]
set cell_area 0.0
set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend standard_cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization >= 49.0 && $utilization <= 55.0}] \
    [format "utilization %.1f%% of a %.1f x %.1f um core (52%% +-3)" $utilization $core_width_um $core_height_um]
set aspect [expr {$core_height_um / $core_width_um}]
result [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "aspect 1:%.2f (near 1:2)" $aspect]

# macros
result [expr {[llength $macros] == 4}] "[llength $macros] macros (4)"
set tolerance [expr {round(0.05 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set west [string match *u_low* $name]
    set north [string match *u_bank0* $name]
    set orientation [$inst getOrient]
    if {$west} {
        result [expr {$orientation eq "MY" && abs([$box xMin] - [$core xMin]) <= $tolerance}] \
            "$name at the west core edge, mirrored to face the logic column ($orientation)"
    } else {
        result [expr {$orientation eq "R0" && abs([$box xMax] - [$core xMax]) <= $tolerance}] \
            "$name at the east core edge, facing the logic column ($orientation)"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    result [expr {$north ? $centre > $middle : $centre < $middle}] \
        "$name in the [expr {$north ? "north" : "south"}] pair"
    result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"
}

# pin sides
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        incr pins
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[string match mac_* $name] ? [$die yMin] : [$die yMax]}]
            set touches [expr {[$box yMin] == $edge || [$box yMax] == $edge}]
            if {!$touches || [regexp {^M([0-9]+)$} $layer -> level] && $level > 6} { lappend misplaced $name }
        }
    }
}
result [expr {$pins > 0 && ![llength $misplaced]}] \
    "$pins signal pins, mac_* on the south edge and the rest on the north edge, on M6 or below [lrange $misplaced 0 4]"

# routing layers
result [expr {[lindex [split $signal_layers -] end] eq "M6" && [lindex [split $clock_layers -] end] eq "M6"}] \
    "signal and clock routing end on M6 ($signal_layers, $clock_layers)"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} { set layer [[$box getBlockVia] getTopLayer] }
            if {[$layer getRoutingLevel] > 6} { incr high_shapes }
        }
    }
}
result [expr {!$high_shapes}] "$high_shapes supply shapes above M6"

# M6 bands
set bands [lsort -real -index 0 $m6_bands]
set reserved 0.0
set widest 0.0
foreach band $bands {
    lassign $band lower upper
    set reserved [expr {$reserved + $upper - $lower}]
    set widest [expr {max($widest, $upper - $lower)}]
}
result [expr {[llength $bands] >= 2 && $widest <= 30.0 && $reserved >= [um [$die dy]] / 3.0 - 0.01}] \
    [format "%d M6 bands of at most %.1f um reserve %.1f of %.1f um (a third, bands of 30 um at most)" \
        [llength $bands] $widest $reserved [um [$die dy]]]
set in_band 0
set blocked 0
foreach band $bands {
    lassign $band lower upper
    set y0 [expr {round($lower * $dbu)}]
    set y1 [expr {round($upper * $dbu)}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} { set layer [[$box getBlockVia] getTopLayer] }
                if {[$layer getName] eq "M6" && [$box yMax] > $y0 && [$box yMin] < $y1} { incr in_band }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] > $y0 && [$box yMin] < $y1} { incr in_band }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= $y0 && [$box yMax] >= $y1 && \
            [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { incr blocked }
    }
}
result [expr {!$in_band}] "$in_band supply shapes or pins on M6 inside the bands"
result [expr {$blocked == [llength $bands]}] "$blocked of [llength $bands] bands closed to the router on M6 across the whole width"
set fed 0
set gaps [concat [list [list [um [$die yMin]] [lindex $bands 0 0]]] \
    [lmap lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] { list [lindex $lower 1] [lindex $upper 0] }] \
    [list [list [lindex $bands end 1] [um [$die yMax]]]]]
foreach gap $gaps {
    lassign $gap lower upper
    set found {}
    foreach name {VDD VSS} {
        foreach bpin [[[$block findNet $name] getBTerms] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6" && [um [$box yMin]] >= $lower && [um [$box yMax]] <= $upper} {
                    lappend found $name
                }
            }
        }
    }
    if {"VDD" in $found && "VSS" in $found} { incr fed }
}
result [expr {$fed == [llength $gaps]}] "$fed of [llength $gaps] strips between and beside the bands hold M6 supply pins of both nets"

# scan chains, traced through buffers from scan_in to scan_out
proc single_input_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(BUF|INV|HB)} $master]}
}
proc follow {net} {
    # the scan flop or output port that this net leads to, through buffers and inverters
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} { return [list flop $inst] }
        if {[single_input_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [follow [$out getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set in_chains 0
set chain_lengths {}
set broken {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
        set next [follow $net]
        if {$next eq ""} { lappend broken "chain $chain stops after $length flops"; break }
        lassign $next kind object
        if {$kind eq "port"} { set end $object; break }
        if {[dict exists $seen [$object getName]]} { lappend broken "chain $chain loops"; break }
        dict set seen [$object getName] 1
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { lappend broken "chain $chain stops at [$object getName]"; break }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on $end" }
    lappend chain_lengths $length
    incr in_chains $length
}
result [expr {![llength $broken] && $in_chains == $scan_flops}] \
    "$scan_chains chains of [join $chain_lengths {, }] flops hold $in_chains of $scan_flops scan flops [lrange $broken 0 3]"
set spare_flops 0
dict for {name unused} $seen { if {[string match spare_*_flop* $name]} { incr spare_flops } }
result [expr {$spare_flops > 0}] "$spare_flops spare flops in the chains"

# one clock domain: every flop's clock comes from the clk port
proc clock_source {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                if {[$input getNet] ne "NULL"} { return [clock_source [$input getNet]] }
            }
        }
    }
    return ""
}
set foreign 0
set plain_in_chain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} continue
    if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} { incr foreign }
    if {[string match SDFH* $master]} {
        foreach pattern $scan_plain_patterns {
            if {[string match $pattern [$inst getName]]} { incr plain_in_chain }
        }
    }
}
result [expr {!$foreign}] "$foreign flops clocked from elsewhere than clk (one clock domain)"
result [expr {!$plain_in_chain}] "$plain_in_chain synchronizer stages that should stay plain are scan flops"

# scan enable on a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
result [expr {$enable_fanout <= 32}] "scan_en drives $enable_fanout pins at its port (a buffer tree)"

# spare groups within 15 um of every cell
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        dict lappend members $group [list [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
    }
}
set groups {}
dict for {group points} $members {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend groups [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set farthest 0.0
foreach inst $standard_cells {
    lassign [$inst getLocation] x y
    set nearest 1e9
    foreach group $groups {
        lassign $group gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
result [expr {[llength $groups] > 0 && [um $farthest] <= 15.0}] \
    [format "%d spare groups, farthest cell %.1f um from one (15)" [llength $groups] [um $farthest]]

puts "check_floorplan: [expr {$checks - $failures}] of $checks checks pass"
if {$failures} { error "check_floorplan: $failures check(s) failed" }
