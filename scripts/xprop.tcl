# Four-state reset check: a harness from tests/cases runs the design from an
# all-unknown start through its resets and counts control outputs left unknown
#
#   tclsh scripts/xprop.tcl bench=MODULE files="A.sv .." out=DIR [plusargs="+x .."]
#
# SIM_COMMAND holds the simulator's command line up to its sources.

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} { error "xprop: argument '$word' is not KEY=VALUE" }
    set option($key) $value
}
foreach key {bench files out} {
    if {![info exists option($key)]} { error "xprop: no $key= given" }
}
if {![info exists option(plusargs)]} { set option(plusargs) {} }
if {![info exists ::env(SIM_COMMAND)]} { error "xprop: SIM_COMMAND is not set" }
set out_dir $option(out)
file mkdir $out_dir

proc fail {message} {
    puts "xprop: FAIL $message"
    exit 1
}

foreach path $option(files) {
    if {![file readable $path]} { fail "missing input $path" }
}

# Cell models
# The kit models only the RVT cells. A netlist's LVT and SLVT cells get
# wrappers around their RVT twins, written for this run.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files [lsort [glob $model_dir/asap7sc7p5t_*.v]]
lappend model_files $model_dir/empty.v
set wrappers [open $out_dir/cell_vt_wrappers.v w]
puts $wrappers "// LVT and SLVT cells as wrappers of the kit's RVT models, written by scripts/xprop.tcl"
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
        set pins [concat $outputs $inputs]
        set connections {}
        foreach pin $pins { lappend connections ".$pin\($pin\)" }
        foreach vt {L SL} {
            puts $wrappers "module ${name}_ASAP7_75t_$vt ([join $pins {, }]);"
            if {[llength $outputs]} { puts $wrappers "  output [join $outputs {, }];" }
            if {[llength $inputs]} { puts $wrappers "  input [join $inputs {, }];" }
            puts $wrappers "  ${name}_ASAP7_75t_R rvt ([join $connections {, }]);"
            puts $wrappers "endmodule"
        }
    }
}
close $wrappers

# Simulation
set handle [open $out_dir/files.f w]
puts $handle [join [concat $model_files [list $out_dir/cell_vt_wrappers.v] $option(files)] \n]
close $handle
set start [clock seconds]
set status [catch {exec {*}$::env(SIM_COMMAND) -f $out_dir/files.f --top $option(bench) {*}$option(plusargs) > $out_dir/sim.log 2>@1}]
set handle [open $out_dir/sim.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[regexp {(xprop: .*)$} $line -> message]} { puts $message }
}
if {![regexp {xprop_tb: (\d+) of (\d+) control outputs known after reset, (\d+) ns checked} $log -> known total checked]} {
    fail "$option(bench): no verdict from the simulation, see $out_dir/sim.log"
}
if {$status || $known != $total} {
    fail "$option(bench): [expr {$total - $known}] of $total control outputs unknown after reset, see $out_dir/sim.log"
}
puts "xprop: PASS $option(bench): $total control outputs known after reset over $checked ns ([expr {[clock seconds] - $start}] s)"
