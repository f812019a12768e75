# laypnr: end the functional ECO stage on legal placement, a connected grid,
# clean routes without antenna violations, and met setup and hold, with the
# messages of the routing stage let pass. Without repair (ECO_REPAIR = 0)
# setup and hold are judged after the stage on OpenROAD's parasitics, by the
# flow's timing target, which fails on a miss.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas}
} else {
  check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas setup hold}
}

# Take a netlist into the routed database with laypnr's update_netlist,
# which keeps the cells that still serve and returns the nets with other pins
proc take_patched_netlist {netlist} {
  return [update_netlist $netlist]
}

# Repair setup and hold on extracted wires and route what the repair changed
proc repair_routed_layout {route_layers} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -route_args $route_layers
  finish_route
}

# Mend the markers of the ECO's routes without timing repair
proc finish_routed_layout {} {
  finish_route
}
