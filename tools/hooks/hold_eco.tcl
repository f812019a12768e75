# laypnr: end the hold repair stage on legal placement, a connected grid,
# clean routes without antenna violations, and met setup and hold, with the
# messages of the routing stage let pass
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas setup hold}

# Repair setup and hold on extracted wires and route what the repair changed
proc repair_routed_layout {route_layers} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -route_args $route_layers
  finish_route
}
