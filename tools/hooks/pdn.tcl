# laypnr: end the grid stage on the supply check
check_run power_grid
