# Two faulty copies of the partition's abstract: M4 open along the north edge,
# and an M5 cover over the first signal pin
# tclsh tests/cases/abstract_faults.tcl LEF OUT_DIR
lassign $argv lef_path out_dir
set file [open $lef_path]
set text [read $file]
close $file

if {![regexp {LAYER M4 ;\n\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) ;} $text whole x0 y0 x1 y1]} {
    error "abstract_faults: no M4 cover in $lef_path"
}
set shorter [string map [list $whole "LAYER M4 ;\n      RECT $x0 $y0 $x1 [format %.3f [expr {$y1 - 1.0}]] ;"] $text]
set file [open $out_dir/egr_port_m4_open.lef w]
puts -nonewline $file $shorter
close $file

if {![regexp {PIN (\S+)\n\s*DIRECTION \S+ ;\n\s*USE SIGNAL ;\n\s*PORT\n\s*LAYER M5 ;\n\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) ;} $text whole pin x0 y0 x1 y1]} {
    error "abstract_faults: no signal pin on M5 in $lef_path"
}
set covered [regsub {LAYER M5 ;\n} [string range $text [string first "\n  OBS\n" $text] end] \
    "LAYER M5 ;\n      RECT $x0 $y0 $x1 $y1 ;\n"]
set file [open $out_dir/egr_port_m5_pin_covered.lef w]
puts -nonewline $file "[string range $text 0 [expr {[string first "\n  OBS\n" $text] - 1}]]$covered"
close $file
puts "abstract_faults: M4 cover 1 um short, and $pin covered on M5"
