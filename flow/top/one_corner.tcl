# Sourced ahead of setup.tcl: the session loads only the corner that
# TOP_CORNER names. With both corners loaded, the constraints' port delays
# count from the register whose arrival lies nearest the mean at both corners
# together, where the sign-off, one corner a session, takes the register
# nearest that corner's own mean. Setup is judged at SS and hold at FF, each
# alone, as the sign-off judges them.
set one_corner $::env(TOP_CORNER)
rename define_corners define_all_corners
proc define_corners {args} { define_all_corners $::one_corner }
rename read_liberty read_corner_liberty
proc read_liberty {args} {
  if {[lindex $args 0] eq "-corner" && [lindex $args 1] ne $::one_corner} return
  read_corner_liberty {*}$args
}
