# laypnr: end the placement stage on legal placement, a connected grid and
# timed endpoints; slew and pulse limits wait for the clock tree
check_run {placement power_grid timed}
