# CI run of a layout check script ($::env(CI_SCRIPT)) under laypnr's own end
# checks, with --no-guess, which stops at a constraint that matches nothing.
check_run {placement power_grid clocked timed}
source $::env(CI_SCRIPT)
