# egr_port clock tree, then setup and hold repair at SS and FF
source flow/port/settings.tcl
set corners {slow fast}
source flow/port/corners.tcl
source flow/port/reports.tcl
source $::env(PNR_STEPS)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/3_2_place_detail.odb
read_sdc constraints/egr_port_flow.sdc
source flow/common/layout.tcl
layout_estimate_rules
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $threads

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that talk to them, so their clock pins are taken
# off the clock for the build and hung on the register tree afterwards.
set block [ord::get_db_block]
set db [ord::get_db]
set root_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root_net} { error "cts: [$inst getName] is not clocked by clk" }
    $pin disconnect
    lappend srams $inst
}

# clock gates
set gate_master [$db findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    incr gates
}
puts "cts: $gates clock gates are $clock_gate_master"

# tree
layout_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers

# Leaf nets of the ungated register tree: followed from the clock pin through
# buffers and inverters only, so that no clock gate lies between.
set leaves {}
set nets [list $root_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master_name]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers && $net ne $root_net} { lappend leaves $net }
}
if {![llength $leaves]} { error "cts: no ungated leaf net found on the register tree" }

# Each SRAM gets a copy of the leaf buffer nearest its clock pin, at the pin.
# The copy is fed one stage above that leaf: fed beside the leaf, at the end of
# the longer wire, it clocked the SRAM 14 ps after the latest register at SS,
# and its inputs took a quarter more hold buffers.
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
    }
    set name [string map {. _} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    set feed [[$best findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName] on a copy of [$best getName] ([[$best getMaster] getName] at [format %.1f [expr {$best_distance / 1000.0}]] um)"
}
global_connect
detailed_placement

# Every port that switches gets a buffer of its own.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again on estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/egr_port_flow.sdc
set_propagated_clock [all_clocks]

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
write_db $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def
write_verilog $stage_dir/4_cts.v
stage_reports 4_cts
report_cts -out_file $stage_dir/reports/4_cts_tree.rpt
