# Finishing

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "finishing: start"
run_hook finish

read_corner_libraries $repair_corners
open_stage 8_route
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set reports $build_dir/reports
file mkdir $reports $final_dir
check_constraints before_finishing

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the finished layout
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/final_drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
puts "Finished layout: $violations violations, $opens wiring faults"
if {$violations || $opens} {
  error "the finished layout has $violations violations and $opens wiring faults"
}

# Write the layout
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_dir/$design.v
write_sdc $final_dir/$design.sdc
write_layout_views $final_dir

# Extract and time at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
set channel [open $reports/final_timing.rpt w]
foreach corner $repair_corners {
  set setup [sta::worst_slack -max -scene $corner]
  set tns [sta::total_negative_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts $channel [format "setup_wns_%s_ps %.1f" $corner $setup]
  puts $channel [format "setup_tns_%s_ps %.1f" $corner $tns]
  puts $channel [format "hold_wns_%s_ps %.1f" $corner $hold]
  puts [format "Final timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold_$corner.rpt
}
close $channel
report_design_area
write_status "finishing: done"
