# Macros in two columns flush with the west and east core edges, pins facing the
# logic column between them. The macro's pins are on its west edge, so the west
# column is mirrored. Bank 0 is the northern pair, and the west macro of each
# bank holds bits 127:0 (u_low).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} { error "floorplan: expected 4 macros, found [llength $macros]" }

foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[string match *u_bank0* $name]} {
        set y [expr {$core_margin + $core_height - $height}]
    } elseif {[string match *u_bank1* $name]} {
        set y $core_margin
    } else {
        error "floorplan: $name belongs to no bank"
    }
    if {[string match *u_low* $name]} {
        set x $core_margin
        set orientation MY
    } elseif {[string match *u_high* $name]} {
        set x [expr {$core_margin + $core_width - $width}]
        set orientation R0
    } else {
        error "floorplan: $name is neither half of a bank"
    }
    # place_macro puts the M4 pins on tracks by moving the macro up, so each
    # macro goes to the nearest track step inside the core first.
    set steps [expr {round($y * $dbu) / double($pin_pitch)}]
    set steps [expr {[string match *u_bank0* $name] ? floor($steps) : ceil($steps)}]
    set y [expr {$steps * $pin_pitch / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
