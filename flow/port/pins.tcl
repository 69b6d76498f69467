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

# The pin order file, once written, fixes the final pins: revision B is a
# metal-only change on this layout, so the pin placer must not choose again.
# Before the first placement the pin placer still seeds the pins as it did for
# revision A, because that placement depends on them: seeded from the file
# instead, the globally placed partition came out with 418 more cells.
set pin_order_file flow/port/pin_order.csv
set cells_placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cells_placed [$inst isPlaced]
    break
}
if {![file exists $pin_order_file] || !$cells_placed} {
    set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_left-$pin_right
    set_io_pin_constraint -pin_names $north_pins -region top:$pin_left-$pin_right
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    return
}

# pins from the order file
set die [$block getDieArea]
set ordered {}
set handle [open $pin_order_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
    lassign [split $line ,] name edge order layer track pitch
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL" || $edge ni {north south}} { error "pins: $pin_order_file: cannot place $line" }
    set grid [$block findTrackGrid $tech_layer]
    set along [expr {[lindex [$grid getGridX] 0] + $track * round($pitch * $dbu)}]
    set across [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    dict set ordered $name [list $layer [expr {$along / double($dbu)}] [expr {$across / double($dbu)}]]
}
close $handle
foreach name [concat $north_pins $south_pins] {
    if {![dict exists $ordered $name]} { error "pins: $name is missing from $pin_order_file" }
    lassign [dict get $ordered $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary -placed_status
    dict unset ordered $name
}
if {[dict size $ordered]} { error "pins: $pin_order_file names pins the design lacks: [dict keys $ordered]" }
