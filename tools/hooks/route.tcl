# laypnr: end the routing stage on legal placement, a connected grid, clean
# routes without antenna violations, and met setup and hold. Beside the
# messages of the clock tree stage, two notes on the kit's technology LEF are
# let pass: the router applies none of its density rules (DRT-9890), which
# are a matter of fill, and it holds no antenna rule (ANT-9700).
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas setup hold}
