# Spare groups for metal-only changes: each sits at the centre of a cell of a
# grid laid over the logic column and the gaps between the macros, so that no
# point is farther than 15 um from one. Gate inputs and flop data are tied low
# by the group's own tie cell, the flops hang on the clock and join the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# regions between the macros
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo [expr {round($macro_halo * $dbu)}]
set west {}
set east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} { lappend west $outline } else { lappend east $outline }
}
set west [lsort -integer -index 1 $west]
set east [lsort -integer -index 1 $east]
set column_left [expr {[lindex $west 0 2] + $halo}]
set column_right [expr {[lindex $east 0 0] - $halo}]
set regions [list [list $column_left [$core yMin] $column_right [$core yMax]]]
foreach column [list $west $east] {
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        lappend regions [list [lindex $lower 0] [expr {[lindex $lower 3] + $halo}] \
            [lindex $lower 2] [expr {[lindex $upper 1] - $halo}]]
    }
}

# group sites
set pitch [expr {$spare_pitch * $dbu}]
set sites {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend sites [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}] \
                [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $rows)}]]
        }
    }
}

# groups
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {round(0.27 * $dbu)}]
set group_width 0
foreach {role master_name} $spare_cells {
    incr group_width [[$db findMaster $master_name] getWidth]
}
set group 0
foreach site $sites {
    lassign $site x y
    set prefix spare_$group
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set left [expr {$x - $group_width / 2}]
    set bottom [expr {$y - $y % $row_height}]
    foreach {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tie_low"} {
                $iterm connect $low
            } elseif {$role eq "tie_high"} {
                $iterm connect $high
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {[$iterm isInputSignal] && $pin ne "SI"} {
                $iterm connect $low
            }
        }
        if {![string match flop* $role]} { set_dont_touch [get_cells ${prefix}_$role] }
    }
    incr group
}
puts "spares: $group groups in [llength $regions] regions"
global_connect
