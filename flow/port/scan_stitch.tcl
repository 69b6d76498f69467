# Scan chains stitched by location: the scan flops, spares included, are taken in
# a serpentine over rows of the core and cut into equal chains. SDFH has only QN,
# so each link inverts. The chains are written to scan_chains.txt.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set lane [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set lane_index [expr {([$core yMax] - $y) / $lane}]
    set key [expr {$lane_index % 2 ? -$x : $x}]
    lappend flops [list $lane_index $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
puts "scan: $count scan flops in $scan_chains chains"

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set i $first} {$i <= $last} {incr i} {
        set inst [lindex $flops $i 3]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        puts $report "$chain [$inst getName]"
    }

    # The scan output buffer replaces the tie that the netlist left on scan_out.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
}
close $report

# ties and buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(TIEHI|TIELO|BUF)} $name] || [string match spare_* [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
global_connect
