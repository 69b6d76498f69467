# Detailed routes of the final stage: a call that leaves markers in its
# report is followed by up to two more, each starting from the wires that the
# last one left. On the top rebuilt at ab45fc4, the slew mend's second round
# ended its one call (eight rounds of the router) with 2,360 markers, and the
# stage then failed at extraction; a second call on those wires left none.
# The routing stage keeps its single call. Sourced after route_session.tcl.

proc route_markers {report} {
  if {![file exists $report]} { error "route: no router report $report" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [llength [regexp -all -inline {violation type} $text]]
}

if {![llength [info procs layout_detailed_route_once]]} {
  rename layout_detailed_route layout_detailed_route_once
  proc layout_detailed_route {time_limit args} {
    set at [lsearch -exact $args -output_drc]
    layout_detailed_route_once $time_limit {*}$args
    if {$at < 0} return
    set report [lindex $args [expr {$at + 1}]]
    for {set call 2} {$call <= 3} {incr call} {
      set markers [route_markers $report]
      if {$markers == 0} return
      puts "route: $markers markers after a detailed route, called again ($call of 3)"
      layout_detailed_route_once $time_limit {*}$args
    }
  }
}
