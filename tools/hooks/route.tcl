# laypnr: end the routing stage on legal placement, a connected grid, clean
# routes without antenna violations, and met setup and hold; the messages
# allowed are those of the clock tree stage
check_run -allow {STA-1122 STA-1556 STA-9764} {placement power_grid routed route_violations antennas setup hold}
