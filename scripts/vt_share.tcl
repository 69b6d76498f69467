# Share of SLVT cells in a layout ($::env(CHECK_DB), .odb or .def); fails over the specification's 25%
source flow/common/platform.tcl
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
set limit 25.0

set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        incr other
    }
}
if {$other} { error "vt_share: $other cells of no known threshold" }
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} { error "vt_share: no standard cells in $database" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} { error [format "vt_share: FAIL, SLVT share %.1f%% is over %.0f%%" $share $limit] }
puts "vt_share: pass"
