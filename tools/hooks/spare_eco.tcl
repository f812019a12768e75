# laypnr: end a metal-only ECO on legal placement, a connected
# grid and clean routes, with the routing stage's messages let pass
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations}

# Hold nets to a range of routing layers with laypnr's set_net_routing
proc hold_eco_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route the ECO's nets without timing, with the standing nets routed first so
# that they give way last, and mend the markers
proc route_eco_nets {report bottom top standing} {
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -first_nets $standing
  finish_route
}
