# Bad input for the scan shift check: a netlist copy with one pin of one flop
# cut off its net and tied low
#
#   tclsh tests/cases/scan_cut.tcl NETLIST CHAIN_LIST CHAIN POSITION PIN OUT
lassign $argv netlist chain_list chain position pin out

set handle [open $chain_list]
set names {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq $chain} { lappend names [string map {"\\\[" "\[" "\\\]" "\]"} [lindex $line 1]] }
}
close $handle
set flop [lindex $names $position]
if {$flop eq ""} { error "scan_cut: chain $chain has no flop at position $position" }

set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first " \\$flop " $text]
if {$start < 0} { set start [string first " $flop " $text] }
if {$start < 0} { error "scan_cut: $flop not found in $netlist" }
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0\)" cut]} { error "scan_cut: $flop has no pin $pin" }
set handle [open $out w]
puts -nonewline $handle [string replace $text $start $end $cut]
close $handle
puts "scan_cut: $flop (chain $chain, position $position) has $pin tied low in $out"
