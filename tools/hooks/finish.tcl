# laypnr: end the finishing stage on legal placement with fill, a connected
# grid, clean routes, and met setup and hold on extracted wires; the messages
# allowed are those of the routing stage
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations setup hold}
