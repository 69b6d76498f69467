# Pins: the MAC port on the south edge, everything else on the north edge,
# both within the logic column between the macro columns
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column_left 1000000
set column_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
        set column_left [expr {min($column_left, [$box xMax] / double($dbu))}]
    } else {
        set column_right [expr {max($column_right, [$box xMin] / double($dbu))}]
    }
}
set pin_left [expr {$column_left + $macro_halo}]
set pin_right [expr {$column_right - $macro_halo}]

set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[string match mac_* [$bterm getName]]} {
        lappend south_pins [$bterm getName]
    } else {
        lappend north_pins [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_left-$pin_right
set_io_pin_constraint -pin_names $north_pins -region top:$pin_left-$pin_right
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
