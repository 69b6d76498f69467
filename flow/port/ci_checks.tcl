# egr_port checks of the globally placed partition, for CI
source flow/port/settings.tcl
source flow/common/platform.tcl
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/3_1_place_global.odb
read_sdc constraints/egr_port_flow.sdc
source flow/common/layout.tcl
set block [ord::get_db_block]
set failures {}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are on no net" }

# macros: placed and fixed, inside the core, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 4} { lappend failures "[llength $boxes] macros, not 4" }
foreach failure $failures { puts "ci: $failure" }

# Legalizing here, in memory only, lets the placement and grid checks see every
# cell on a row.
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# constraints
estimate_parasitics -placement
check_setup -verbose

if {[llength $failures]} { error "ci: [llength $failures] check(s) failed" }
puts "ci: supplies and macros pass"
