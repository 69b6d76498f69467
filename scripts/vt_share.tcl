# Share of SLVT cells in a layout ($::env(CHECK_DB), .odb or .def); fails over the specification's 25%.
# With $::env(CHECK_PARTS), a list of MASTER=LOG pairs, each block instance of MASTER also counts the
# cells of that partition's own vt_share line in LOG, and the block as a whole is held to the same limit.
source flow/common/platform.tcl
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
set limit 25.0
set failures 0

# Counts by threshold of a partition, from the first vt_share line of its log
proc part_counts {log} {
    if {![file readable $log]} { error "vt_share: no partition log $log" }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^vt_share: (\d+) cells, RVT (\d+), LVT (\d+), SLVT (\d+) } $text -> total r l sl]} {
        error "vt_share: no counts in $log"
    }
    if {$total != $r + $l + $sl} { error "vt_share: counts in $log do not add up" }
    return [dict create R $r L $l SL $sl]
}

proc report {label counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {!$total} { error "vt_share: no standard cells in $label" }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "vt_share: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%) in %s" \
        $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $::limit $label]
    if {$share > $::limit} {
        puts [format "vt_share: FAIL, SLVT share %.1f%% of %s is over %.0f%%" $share $label $::limit]
        incr ::failures
    }
}

set parts [dict create]
if {[info exists ::env(CHECK_PARTS)]} {
    foreach pair $::env(CHECK_PARTS) {
        if {![regexp {^([^=]+)=(.+)$} $pair -> master log]} { error "vt_share: CHECK_PARTS entry $pair is not MASTER=LOG" }
        dict set parts $master [part_counts $log]
    }
}

set counts [dict create R 0 L 0 SL 0]
set whole [dict create R 0 L 0 SL 0]
set blocks [dict create]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr blocks [$master getName]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
        dict incr whole $vt
    } else {
        incr other
    }
}
if {$other} { error "vt_share: $other cells of no known threshold" }
report $database $counts

if {[dict size $parts]} {
    set used {}
    dict for {master number} $blocks {
        if {![dict exists $parts $master]} { continue }
        lappend used "$number $master"
        foreach vt {R L SL} { dict incr whole $vt [expr {$number * [dict get $parts $master $vt]}] }
    }
    dict for {master counted} $parts {
        if {![dict exists $blocks $master]} { error "vt_share: $database has no instance of $master" }
    }
    report "the block as a whole ([join $used {, }] included)" $whole
}
if {$failures} { error "vt_share: $failures share(s) over the limit" }
puts "vt_share: pass"
