# Routing

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "routing: start"
run_hook route

read_corner_libraries $repair_corners
open_stage 7_cts
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
set reports $build_dir/reports
file mkdir $reports
check_constraints before_routing

# Route globally
# The global router ends with overflow rather than stop, and lists each
# overflowing gcell edge in its congestion report. The stage stops on any,
# before the detailed route.
proc check_overflow {report} {
  set edges 0
  if {[file exists $report]} {
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr edges
      }
    }
    close $channel
  }
  puts "Global route: $edges gcell edges over capacity"
  if {$edges} {
    error "the global route overflows on $edges gcell edges, listed in $report"
  }
}

file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt
write_status "routing: global route done"

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_overflow $reports/congestion_repaired.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
set channel [open $reports/global_route_timing.rpt w]
foreach corner $repair_corners {
  set setup [sta::worst_slack -max -scene $corner]
  set tns [sta::total_negative_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts $channel [format "setup_wns_%s_ps %.1f" $corner $setup]
  puts $channel [format "setup_tns_%s_ps %.1f" $corner $tns]
  puts $channel [format "hold_wns_%s_ps %.1f" $corner $hold]
  puts [format "Global route timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
close $channel
write_status "routing: repair on global routes done"

# Route in detail
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer [lindex $signal_layers 1]]
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers
write_status "routing: detailed route done"

# Repair timing on extracted wires
# Each round repairs, routes the changed nets again and extracts; a round
# that leaves timing worse is taken back.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_layers

# Mend what the repair rounds left
# Rerouted nets can keep rings of wire, which the wiring check counts.
finish_route
set_thread_count $stage_threads
write_status "routing: repair on extracted wires done"

# Check the wiring
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
check_antennas -report_file $reports/antennas.rpt
set antennas [ant::antenna_violation_count]
set channel [open $reports/route.rpt w]
puts $channel "route_violations $violations"
puts $channel "wiring_faults $opens"
puts $channel "antenna_violations $antennas"
close $channel
puts "Routing: $violations violations, $opens wiring faults, $antennas antenna violations"
if {$violations || $opens || $antennas} {
  error "the routed design has $violations violations, $opens wiring faults and $antennas antenna violations"
}

save_stage 8_route
write_status "routing: done"
