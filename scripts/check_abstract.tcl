# Checks the partition's LEF abstract against the floorplan: no M6 shape in the
# reserved bands, supply pins on M6 between them, and the die's size.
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
        if {$y0 < $upper && $lower < $y1} {
            incr in_bands
            if {$in_bands <= 5} { lappend failures "$owner on M6 at y $y0 to $y1 lies in the band $lower to $upper" }
        }
    }
}
if {$in_bands > 5} { lappend failures "[expr {$in_bands - 5}] more M6 shapes in the bands" }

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
puts "check_abstract: pass  [llength $shapes] shapes, none on M6 in the [llength $m6_bands] bands"
