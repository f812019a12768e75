# Hold repair on the routed layout

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "hold repair: start"
run_hook hold_eco

set reports $build_dir/reports
file mkdir $reports $final_dir
read_corner_libraries $repair_corners
read_db $::env(BASE_LAYOUT)

# Read the routed layout's parasitics ahead of the constraints
# The port budgets take their reference register when the SDC is read, and
# the routing stage read it on estimated wires. Read after OpenROAD's
# extraction of the routed layout, it is the register that sign-off takes,
# and inputs into registers that the tree clocks after it get their hold here.
foreach corner $repair_corners {
  read_spef -corner $corner $::env(BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
check_constraints before_hold_repair
set block [ord::get_db_block]

proc time_corners {label} {
  foreach corner $::repair_corners {
    puts [format "%s timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}
time_corners Routed
report_checks -scenes FF -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_before_FF.rpt
set cells_before [llength [$block getInsts]]

# Repair on extracted wires and route the changes
remove_fillers
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer [lindex $signal_layers 1]]
set_thread_count $route_threads
repair_routed_layout $route_layers
set_thread_count $stage_threads
write_status "hold repair: repair done"

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/hold_drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
check_antennas -report_file $reports/hold_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "Hold repair: $violations violations, $opens wiring faults, $antennas antenna violations"
if {$violations || $opens || $antennas} {
  error "the repaired layout has $violations violations, $opens wiring faults and $antennas antenna violations"
}
time_corners Repaired

# Write the layout
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_dir/$design.v
write_sdc $final_dir/$design.sdc
write_layout_views $final_dir
write_status "hold repair: done"
