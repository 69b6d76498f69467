# Scan flops: every DFFHQN becomes its SDFH twin, with the scan enable on SE.
# The first stage of each data synchronizer and both stages of each reset
# synchronizer stay plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> flop vt]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $scan_plain_patterns {
        if {[string match $pattern $name]} { set plain 1 }
    }
    if {$plain} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer stages kept plain"
global_connect
