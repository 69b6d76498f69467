# Scan shift simulation of a final netlist through every chain
#
#   tclsh scripts/scan_shift.tcl top=MODULE netlists="A.v .." chains="MODULE=LIST .." out=DIR
#       [clocks="clk .."] [high="rst_n .."] [sram=MODEL.sv]
#
# SIM_COMMAND holds the simulator's command line up to its sources. Each chain
# is traced in the netlist from its scan output back to its scan input, through
# buffers, inverters and the partitions' own chains, and compared with the
# chain lists that the flow wrote. The simulation then shifts a random pattern
# through every chain with scan_en and test_mode high and checks that it comes
# out after exactly the traced number of flops, inverted where the trace says.

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "scan_shift: argument '$word' is not KEY=VALUE" }
    set option($key) $value
}
foreach key {top netlists chains out} {
    if {![info exists option($key)]} { error "scan_shift: no $key= given" }
}
foreach {key default} {clocks clk high {rst_n scan_en test_mode} sram tb/models/fakeram_256x128.sv} {
    if {![info exists option($key)]} { set option($key) $default }
}
if {![info exists ::env(SIM_COMMAND)]} { error "scan_shift: SIM_COMMAND is not set" }
set out_dir $option(out)
set start [clock seconds]
file mkdir $out_dir

proc fail {message} {
    puts "scan_shift: FAIL $message"
    exit 1
}

foreach path [concat $option(netlists) $option(sram)] {
    if {![file readable $path]} { fail "missing input $path" }
}

# Cell models
# The kit models only the RVT cells. The LVT and SLVT cells of the netlist get
# wrappers around their RVT twins, written for this run, since they share the
# function and the pins.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files [lsort [glob $model_dir/asap7sc7p5t_*.v]]
lappend model_files $model_dir/empty.v
set cell_outputs [dict create]
set wrappers [open $out_dir/cell_vt_wrappers.v w]
puts $wrappers "// LVT and SLVT cells as wrappers of the kit's RVT models, written by scripts/scan_shift.tcl"
foreach path $model_files {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach body [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        if {![regexp {\mmodule\s+(\w+)_ASAP7_75t_R\M} $body -> name]} continue
        set inputs {}
        set outputs {}
        foreach {all direction names} [regexp -all -inline {\m(input|output)\s+([^;]+);} $body] {
            foreach pin [split [string map {" " "" "\t" "" "\n" ""} $names] ,] { lappend ${direction}s $pin }
        }
        dict set cell_outputs ${name}_ASAP7_75t_R $outputs
        foreach vt {L SL} {
            dict set cell_outputs ${name}_ASAP7_75t_$vt $outputs
            set pins [concat $outputs $inputs]
            set connections {}
            foreach pin $pins { lappend connections ".$pin\($pin\)" }
            puts $wrappers "module ${name}_ASAP7_75t_$vt ([join $pins {, }]);"
            if {[llength $outputs]} { puts $wrappers "  output [join $outputs {, }];" }
            if {[llength $inputs]} { puts $wrappers "  input [join $inputs {, }];" }
            puts $wrappers "  ${name}_ASAP7_75t_R rvt ([join $connections {, }]);"
            puts $wrappers "endmodule"
        }
    }
}
close $wrappers
dict set cell_outputs fakeram_256x128 {rd_out}

# Netlist reading
# Only what the trace needs is kept: each module's ports with their ranges, and
# for every instance its master and the bits on each pin.
proc plain_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    return $name
}

proc expand {module expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] { lappend bits {*}[expand $module $part] }
        return $bits
    }
    if {[regexp {^\d+'[bh]} $expression]} { return [list "const:$expression"] }
    if {[string index $expression 0] eq "\\"} { return [list [plain_name $expression]] }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $expression -> name high low]} {
        set bits {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set i $high} {$i != $low + $step} {incr i $step} { lappend bits "$name\[$i\]" }
        return $bits
    }
    if {[regexp {^\S+\[\d+\]$} $expression]} { return [list $expression] }
    if {[dict exists $::ranges $module $expression]} {
        lassign [dict get $::ranges $module $expression] high low
        return [expand $module "$expression\[$high:$low\]"]
    }
    return [list $expression]
}

set ranges [dict create]
set directions [dict create]
set masters [dict create]
set connections [dict create]
set drivers [dict create]
set modules {}
foreach path $option(netlists) {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\mendmodule\M} $text {endmodule;} text
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
            set module $name
            lappend modules $module
            continue
        }
        if {$module eq "" || $statement eq ""} continue
        if {[regexp {^endmodule} $statement]} {
            set module ""
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind high low names]} {
            foreach name [split $names ,] {
                set name [plain_name $name]
                if {$high ne ""} { dict set ranges $module $name [list $high $low] }
                if {$kind ne "wire"} { dict set directions $module $name $kind }
            }
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
            foreach target [expand $module $left] source [expand $module $right] {
                dict set drivers $module $target [list assign $source]
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance pins]} {
            set instance [plain_name $instance]
            dict set masters $module $instance $master
            foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
                dict set connections $module $instance $pin [expand $module $expression]
            }
        }
    }
}

# drivers of every bit, from cell outputs and the blocks' output ports
foreach module $modules {
    if {![dict exists $masters $module]} continue
    dict for {instance master} [dict get $masters $module] {
        if {[dict exists $cell_outputs $master]} {
            set outputs [dict get $cell_outputs $master]
        } elseif {[dict exists $directions $master]} {
            set outputs {}
            dict for {port kind} [dict get $directions $master] {
                if {$kind eq "output"} { lappend outputs $port }
            }
        } else {
            fail "$module: no model or netlist for $master ($instance)"
        }
        foreach pin $outputs {
            if {![dict exists $connections $module $instance $pin]} continue
            set bits [dict get $connections $module $instance $pin]
            for {set k 0} {$k < [llength $bits]} {incr k} {
                dict set drivers $module [lindex $bits $k] [list cell $instance $pin $k]
            }
        }
    }
}
if {$option(top) ni $modules} { fail "module $option(top) is in none of the netlists" }

# port bit of a block from the position of the bit in its pin's expression
proc port_bit {module port position} {
    if {![dict exists $::ranges $module $port]} { return $port }
    lassign [dict get $::ranges $module $port] high low
    set index [expr {$high >= $low ? $high - $position : $high + $position}]
    return "$port\[$index\]"
}

proc pin_bit {module instance pin} {
    if {![dict exists $::connections $module $instance $pin]} { return "" }
    return [lindex [dict get $::connections $module $instance $pin] 0]
}

# Chain trace
# Walks back from a bit to the module's input port that starts the chain. It
# returns that port bit, the number of inversions, and the segments that it
# crossed: the module's own flops and each block chain, last first.
proc trace {module bit path} {
    set segments {}
    set own {}
    set inversions 0
    for {set step 0} {$step < 1000000} {incr step} {
        set port $bit
        regexp {^(.*)\[\d+\]$} $bit -> port
        if {[dict exists $::directions $module $port] && [dict get $::directions $module $port] eq "input"} {
            lappend segments [list $module $path $own]
            return [list $bit $inversions $segments]
        }
        if {[string match const:* $bit]} { error "$path$bit: the chain ends on a constant" }
        if {![dict exists $::drivers $module $bit]} { error "$path$bit is not driven" }
        set driver [dict get $::drivers $module $bit]
        if {[lindex $driver 0] eq "assign"} {
            set bit [lindex $driver 1]
            continue
        }
        lassign $driver kind instance pin position
        set master [dict get $::masters $module $instance]
        if {[lsearch -exact $::modules $master] >= 0} {
            lappend segments [list $module $path $own]
            set own {}
            lassign [trace $master [port_bit $master $pin $position] "$path$instance/"] entry inner inner_segments
            lappend segments {*}$inner_segments
            incr inversions $inner
            if {![regexp {^(\w+)(?:\[(\d+)\])?$} $entry -> port index]} { error "$path$instance: chain enters at $entry" }
            set bits [dict get $::connections $module $instance $port]
            lassign [dict get $::ranges $master $port] high low
            set bit [lindex $bits [expr {$index eq "" ? 0 : $high - $index}]]
            continue
        }
        switch -regexp -- $master {
            {^SDFH} {
                lappend own $instance
                incr inversions
                set bit [pin_bit $module $instance SI]
            }
            {^(BUF|HB)} { set bit [pin_bit $module $instance A] }
            {^INV} {
                incr inversions
                set bit [pin_bit $module $instance A]
            }
            default { error "$path$instance: chain passes a $master" }
        }
        if {$bit eq ""} { error "$path$instance ($master): input unconnected" }
        if {[string match const:* $bit]} { error "$path$instance ($master): input tied to [string range $bit 6 end]" }
    }
    error "$path: chain trace does not end"
}

# chain lists as the flow wrote them
set lists [dict create]
foreach entry $option(chains) {
    lassign [split $entry =] module path
    if {![file readable $path]} { fail "missing chain list $path" }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        set chain [lindex $line 0]
        set name [string map {"\\\[" "\[" "\\\]" "\]"} [string range $line [string length $chain]+1 end]]
        dict update lists $module chains {
            dict lappend chains $chain $name
        }
    }
    close $handle
}
if {![dict exists $lists $option(top)]} { fail "no chain list for $option(top)" }

if {![dict exists $ranges $option(top) scan_out]} { fail "$option(top) has no scan_out bus" }
lassign [dict get $ranges $option(top) scan_out] high low
set scan_outs {}
for {set index $low} {$index <= $high} {incr index} { lappend scan_outs "scan_out\[$index\]" }
set lengths {}
set inverts {}
set failures 0
for {set chain 0} {$chain < [llength $scan_outs]} {incr chain} {
    set bit [lindex $scan_outs $chain]
    if {[catch {trace $option(top) $bit ""} result]} {
        puts "scan_shift: chain $chain: $result"
        incr failures
        lappend lengths 0
        lappend inverts 0
        continue
    }
    lassign $result entry inversions segments
    if {$entry ne "scan_in\[$chain\]"} {
        puts "scan_shift: chain $chain ends at $bit but starts at $entry"
        incr failures
    }

    # each segment against its level's list, chain by chain
    set length 0
    set traced_chain $chain
    foreach segment [lreverse $segments] {
        lassign $segment module path flops
        set flops [lreverse $flops]
        incr length [llength $flops]
        if {[llength $flops] == 0 && $module ne $option(top)} continue
        if {![dict exists $lists $module]} {
            puts "scan_shift: chain $chain: no chain list for $module at $path"
            incr failures
            continue
        }
        set listed {}
        dict for {list_chain names} [dict get $lists $module] {
            if {[lindex $names 0] eq [lindex $flops 0] || ($module eq $option(top) && $list_chain == $chain)} { set listed $names }
        }
        if {$listed ne $flops} {
            set first 0
            while {[lindex $listed $first] eq [lindex $flops $first]} { incr first }
            puts "scan_shift: chain $chain at ${path}: [llength $flops] flops traced, [llength $listed] listed, first difference at position $first ([lindex $flops $first] traced, [lindex $listed $first] listed)"
            incr failures
        }
    }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
    puts "scan_shift: chain $chain traced: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
if {$failures} { fail "$failures chain(s) broken in the netlist or unlike the chain lists" }

# design under test and chain figures for the testbench
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {$longest + 256}]
set chains [llength $scan_outs]
set tb [open $out_dir/scan_shift_dut.svh w]
puts $tb "// Design under test of the scan shift testbench, written by scripts/scan_shift.tcl"
puts $tb "localparam int CHAINS = $chains;"
puts $tb "localparam int CYCLES = $cycles;"
puts $tb "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $tb "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $tb ""
dict for {port kind} [dict get $directions $option(top)] {
    set width ""
    if {[dict exists $ranges $option(top) $port]} { set width "\[[join [dict get $ranges $option(top) $port] :]\] " }
    if {$kind eq "input"} {
        set value [expr {$port in $option(high) ? "'1" : "'0"}]
        puts $tb "logic $width$port = $value;"
    } else {
        puts $tb "wire $width$port;"
    }
}
puts $tb "$option(top) dut (.*);"
puts $tb ""
puts $tb "task automatic set_clocks(input logic level);"
foreach clock $option(clocks) { puts $tb "  $clock = level;" }
puts $tb "endtask"
close $tb

# Simulation
set files [concat $model_files [list $out_dir/cell_vt_wrappers.v $option(sram)] $option(netlists) [list scripts/scan_shift.sv]]
set handle [open $out_dir/files.f w]
puts $handle [join $files \n]
close $handle
puts "scan_shift: netlist read and chains traced in [expr {[clock seconds] - $start}] s"
set status [catch {exec {*}$::env(SIM_COMMAND) -f $out_dir/files.f +incdir+$out_dir --top scan_shift_tb > $out_dir/sim.log 2>@1} message]
set handle [open $out_dir/sim.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[regexp {(scan_shift: .*)$} $line -> message]} { puts $message }
}
if {$status} { fail "simulation failed, see $out_dir/sim.log" }
if {![regexp {scan_shift_tb: (\d+) chains intact} $log -> intact] || $intact != $chains} {
    fail "simulation gave no verdict for all $chains chains, see $out_dir/sim.log"
}
puts "scan_shift: PASS $option(top): $chains chains of [join $lengths /] flops shifted intact over $cycles cycles"
