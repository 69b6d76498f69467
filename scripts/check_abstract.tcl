# Checks the partition's LEF abstract against the floorplan: no M6 shape in the
# reserved bands, supply pins on M6 between them, the die's size, and covers
# that let the top reach a pin only from outside the partition.
# tclsh scripts/check_abstract.tcl LEF
source flow/port/settings.tcl
set lef_path [lindex $argv 0]
set failures {}
set die_width [expr {$core_width + 2 * $core_margin}]

set lef [open $lef_path]
set lines [split [read $lef] \n]
close $lef

# shapes by pin (or OBS) and layer
set owner ""
set layer ""
set shapes {}
set size {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN { set owner [lindex $words 1] }
        OBS { set owner OBS }
        END { if {[lindex $words 1] eq $owner} { set owner "" } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$owner eq ""} { lappend failures "unparsed rectangle outside a pin or OBS: $line" ; continue }
            lappend shapes [list $owner $layer {*}[lrange $words 1 4]]
        }
        POLYGON { lappend failures "polygon not checked: $line" }
    }
}
if {![llength $shapes]} { lappend failures "no shapes read from $lef_path" }

# size
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
    lappend failures "size $size, not $die_width by $die_height"
}

# bands
set in_bands 0
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    if {$layer ne "M6"} continue
    foreach band $m6_bands {
        lassign $band lower upper
        # compared in nanometres, since the band edges carry rounding residue
        if {round($y0 * 1000) < round($upper * 1000) && round($lower * 1000) < round($y1 * 1000)} {
            incr in_bands
            if {$in_bands <= 5} { lappend failures "$owner on M6 at y $y0 to $y1 lies in the band $lower to $upper" }
        }
    }
}
if {$in_bands > 5} { lappend failures "[expr {$in_bands - 5}] more M6 shapes in the bands" }

# Covers, in nanometres: M1 to M4 closed; M5 closed but for an opening at each
# signal pin that keeps 0.024 um beside the pin and 0.048 um past its inner
# end; M6 closed but for the bands and 0.072 um around the supply pins.
proc nm {values} { lmap value $values { expr {round($value * 1000)} } }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Area of the union of boxes, summed over the slabs between their x edges
proc union_area {boxes} {
    set edges [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $right <= $x1} { lappend spans [list $y0 $y1] }
        }
        set reach -1
        set length 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $reach} continue
            incr length [expr {$high - max($low, $reach)}]
            set reach $high
        }
        incr area [expr {$length * ($right - $left)}]
    }
    return $area
}

set die_box [nm [list 0 0 $die_width $die_height]]
set covers [dict create]
set openings [dict create M5 {} M6 {}]
foreach band $m6_bands {
    dict lappend openings M6 [nm [list 0 [lindex $band 0] $die_width [lindex $band 1]]]
}
foreach shape $shapes {
    lassign $shape owner layer
    set box [nm [lrange $shape 2 5]]
    lassign $box x0 y0 x1 y1
    if {$owner eq "OBS"} {
        dict lappend covers $layer $box
    } elseif {$owner ni {VDD VSS} && $layer eq "M5"} {
        if {$y0 < [lindex $die_box 3] - $y1} {
            dict lappend openings M5 [list [expr {$x0 - 24}] $y0 [expr {$x1 + 24}] [expr {$y1 + 48}]]
        } else {
            dict lappend openings M5 [list [expr {$x0 - 24}] [expr {$y0 - 48}] [expr {$x1 + 24}] $y1]
        }
    } elseif {$owner in {VDD VSS} && $layer eq "M6"} {
        dict lappend openings M6 [list [expr {$x0 - 72}] [expr {$y0 - 72}] [expr {$x1 + 72}] [expr {$y1 + 72}]]
    }
}
set die_area [expr {([lindex $die_box 2] - [lindex $die_box 0]) * ([lindex $die_box 3] - [lindex $die_box 1])}]
foreach layer {M1 M2 M3 M4 M5 M6} {
    set layer_covers [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
    set layer_openings [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    set clipped [lmap box $layer_openings {
        lassign $box x0 y0 x1 y1
        list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, [lindex $die_box 2])}] [expr {min($y1, [lindex $die_box 3])}]
    }]
    set closed [expr {[union_area [concat $layer_covers $clipped]] - $die_area}]
    if {$closed != 0} { lappend failures "[format %.6f [expr {-$closed / 1e6}]] um2 of $layer neither covered nor open at a pin or band" }
    set intruding 0
    foreach cover $layer_covers {
        foreach opening $layer_openings {
            if {[overlaps $cover $opening]} {
                incr intruding
                if {$intruding <= 5} { lappend failures "OBS on $layer at [join [lmap value $cover { expr {$value / 1000.0} }]] reaches into the opening at [join [lmap value $opening { expr {$value / 1000.0} }]]" }
            }
        }
    }
    if {$intruding > 5} { lappend failures "[expr {$intruding - 5}] more OBS on $layer in openings" }
}

# supply pins
foreach supply {VDD VSS} {
    set count 0
    foreach shape $shapes {
        lassign $shape owner layer
        if {$owner eq $supply && $layer eq "M6"} { incr count }
    }
    if {!$count} { lappend failures "$supply has no pin shape on M6" }
    puts "check_abstract: $supply has $count pin shapes on M6"
}

foreach failure $failures { puts "check_abstract: FAIL  $failure" }
if {[llength $failures]} {
    puts "check_abstract: [llength $failures] failure(s) in $lef_path"
    exit 1
}
puts "check_abstract: pass  [llength $shapes] shapes, none on M6 in the [llength $m6_bands] bands, M1 to M6 covered but at [llength [dict get $openings M5]] signal pins, the bands and the supply pins"
