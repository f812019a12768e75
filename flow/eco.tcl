# ECO round on the finished layout

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "eco: start"
run_hook eco

read_corner_libraries $repair_corners
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
set reports $build_dir/reports
file mkdir $reports $eco_dir
check_constraints before_eco
set block [ord::get_db_block]

# Note the frozen layout
proc cell_record {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}
set frozen [cell_record]

proc time_corners {label} {
  set found {}
  foreach corner $::repair_corners {
    dict set found $corner [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    puts [format "%s timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner {*}[dict get $found $corner]]
  }
  return $found
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [time_corners Frozen]

# Open the rows
remove_fillers
global_route -start_incremental

# Apply the change
# A change asked for as an ECO is a script in eco/ that edits the database
# by query; the round then places, routes and repairs what it touched.
foreach edit [lsort [glob -nocomplain $eco_edits]] {
  puts "Applying $edit"
  source $edit
}

# Legalize the new and resized cells alone
# Unchanged cells are locked around the legalizer, so only the edit moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen $name]} continue
  if {[dict get $frozen $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Repair and route the touched nets
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer [lindex $signal_layers 1]]
set_thread_count $route_threads
detailed_route {*}$route_layers
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_layers
finish_route
set_thread_count $stage_threads

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
puts "ECO layout: $violations violations, $opens wiring faults"
if {$violations || $opens} {
  error "the ECO layout has $violations violations and $opens wiring faults"
}

# List what the round changed
# Sign-off of the ECO compares its layout with the frozen one, so every
# added, removed, resized or moved cell is listed.
set changed [cell_record]
set channel [open $reports/eco_changes.tsv w]
puts $channel "change\tinstance\tmaster"
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name entry} $changed {
  if {![dict exists $frozen $name]} {
    set change added
  } elseif {[lindex [dict get $frozen $name] 0] ne [lindex $entry 0]} {
    set change resized
  } elseif {[lrange [dict get $frozen $name] 1 2] ne [lrange $entry 1 2]} {
    set change moved
  } else {
    continue
  }
  dict incr counts $change
  puts $channel "$change\t$name\t[lindex $entry 0]"
}
dict for {name entry} $frozen {
  if {![dict exists $changed $name]} {
    dict incr counts removed
    puts $channel "removed\t$name\t[lindex $entry 0]"
  }
}
close $channel
puts "ECO changes: [join [lmap {key value} $counts { string cat "$value $key" }] {, }]"

# Write the layout
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco_dir/$design.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/$design.spef
}
set after [time_corners ECO]
set channel [open $reports/eco_timing.rpt w]
foreach corner $repair_corners {
  foreach label {setup_wns setup_tns hold_wns} frozen_value [dict get $before $corner] eco_value [dict get $after $corner] {
    puts $channel [format "%s_%s_ps %.1f %.1f" $label $corner $frozen_value $eco_value]
  }
}
close $channel
write_layout_views $eco_dir
write_status "eco: done"
