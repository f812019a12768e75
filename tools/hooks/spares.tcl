# laypnr: end the spare stage on a connected grid
check_run power_grid
