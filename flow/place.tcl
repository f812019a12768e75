# Placement

source flow/stage.tcl
set_thread_count $place_threads
write_status "placement: start"
run_hook place

# A layout with spare cells places on the spare stage's database
set place_input 5_pdn
if {[info exists ::env(PLACE_INPUT)]} {
  set place_input $::env(PLACE_INPUT)
}
open_stage $place_input
read_libraries
read_sdc $func_sdc
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
set reports $build_dir/reports

# Check the constraints
# An unclocked register, an open endpoint or an input without a delay stops
# the flow here rather than showing up as missing paths at sign-off.
proc check_constraints {step} {
  set report $::build_dir/reports/check_setup_$step.rpt
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    set channel [open $report r]
    puts [read $channel]
    close $channel
    error "check_setup found gaps in the constraints $step"
  }
}
check_constraints before_placement

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over scan_en, which case analysis holds in this mode,
# so it gets its port buffer by hand.
set scan_enable_pin [lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0]
set scan_enable_box [[lindex [$scan_enable_pin getBoxes] 0] getBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered \
  -location [list [microns [$scan_enable_box xCenter]] [microns [expr {[$scan_enable_box yMin] - [dbu 3.0]}]]]

# Fence the round units
source flow/unit_regions.tcl

# Place
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_status "placement: global placement done"

# Put spare flip-flops on cfg_clk where its registers landed
if {[llength [find_instances $spare_pattern]]} {
  source flow/spare_set.tcl
  source flow/spare_clocks.tcl
}

# Stitch the scan chains
source flow/scan_stitch.tcl
global_connect
check_constraints after_stitching

# Repair slew, load and fan-out
# scan_en is held by case analysis in this mode, so its net is buffered on
# request; it reaches every scan flop.
estimate_parasitics -placement
repair_design -case_ports
write_status "placement: repair_design done"

detailed_placement
global_connect
check_placement -verbose
check_macros

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -path_group round_loop -group_path_count 5 -digits 1 > $reports/place_round_loop.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_endpoints.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set loop_paths [find_timing_paths -path_group round_loop -path_delay max -group_path_count 1]
if {![llength $loop_paths]} {
  error "the round_loop path group holds no path"
}
set loop_slack [sta::time_sta_ui [[lindex $loop_paths 0] slack]]
set channel [open $reports/place_timing.rpt w]
puts $channel "wns_ps [format %.1f $wns]"
puts $channel "tns_ps [format %.1f $tns]"
puts $channel "round_loop_slack_ps [format %.1f $loop_slack]"
puts $channel "hold_slack_ps [format %.1f $hold]"
close $channel
puts [format "Placement timing: WNS %.1f ps, TNS %.1f ps, round loop %.1f ps, hold %.1f ps" $wns $tns $loop_slack $hold]

# Report the lane paths into the units
source flow/lane_paths.tcl
lane_path_report $reports/place_lane_paths.rpt

# Report cells and area
report_design_area
source flow/report_cells.tcl

save_stage 6_place
write_status "placement: done"
