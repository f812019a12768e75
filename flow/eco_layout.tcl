# Functional ECO on the released layout

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "eco layout: start"
run_hook eco_layout

set base_layout $::env(BASE_LAYOUT)
set target $build_dir/4_target.odb
set reports $build_dir/reports
file mkdir $reports $final_dir

read_corner_libraries $repair_corners
read_db $base_layout

# Read the base layout's parasitics ahead of the constraints
# Only with BASE_SPEF, OpenROAD's extraction of the base layout. The port
# budgets take their reference pin when the SDC is read, so with the
# parasitics in first the timing before the edits is sign-off's.
if {[info exists ::env(BASE_SPEF)]} {
  foreach corner $repair_corners {
    read_spef -corner $corner $::env(BASE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
check_constraints before_eco
set block [ord::get_db_block]

# Note the released cells and nets
proc cell_record {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc wire_record {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set found [$net getName] {}
    } else {
      dict set found [$net getName] [$wire getLength]
    }
  }
  return $found
}

proc time_corners {label} {
  set found {}
  foreach corner $::repair_corners {
    dict set found $corner [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    puts [format "%s timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner {*}[dict get $found $corner]]
  }
  return $found
}

set released [cell_record]
set released_wires [wire_record]
if {![info exists ::env(BASE_SPEF)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set before [time_corners Released]

# Time the edits by estimate until the routes are done
estimate_parasitics -placement

# Open the rows and the global routes
remove_fillers
global_route -start_incremental

# Take on the patched netlist
# The target holds the patched netlist with release 1.0's scan flops and
# chains, so only the changed registers' fan-in cones differ. Cells that
# still serve stay, and the cones' new gates come in near their loads. The
# hook of this stage gives the layout tool's command for it. A hand-mapped
# patch (HAND_PATCH) is applied as it stands instead, gate for gate and pin
# for pin, since the netlist command would choose its own taps.
if {[info exists ::env(HAND_PATCH)] && $::env(HAND_PATCH) ne ""} {
  source flow/hand_patch.tcl
  set changed_nets $hand_changed_nets
} else {
  set changed_nets [take_patched_netlist $target]
}
puts "ECO netlist: $changed_nets nets with other pins"

# Give the new gates one threshold flavour
# Only with ECO_CELL_FLAVOUR (R, L or SL). The patched netlist's gates come
# in with synthesis's flavours; the repair below can still change a new
# gate whose slack calls for a faster one.
if {[info exists ::env(ECO_CELL_FLAVOUR)]} {
  set flavour $::env(ECO_CELL_FLAVOUR)
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $released [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
    if {![regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name] || $name eq [$master getName]} continue
    set flavoured [[ord::get_db] findMaster $name]
    if {$flavoured eq "NULL"} {
      error "no master $name for [$inst getName]"
    }
    $inst swapMaster $flavoured
    incr swapped
  }
  puts "ECO netlist: $swapped new gates take flavour $flavour"
}

# Keep the port buffers
# A new cone may read an input port's own net. Each such pin moves behind
# the port's released buffer, so that no logic meets the port directly.
set moved_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $released [$inst getName]]} {
      lappend new_loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
    }
  }
  if {![llength $new_loads]} continue
  if {$buffered eq ""} {
    error "input [$bterm getName] has new loads but no released buffer"
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_loads
  }
}
puts "ECO netlist: $moved_loads new loads moved behind port buffers"

# Place the new cells in free sites
# Every released cell is locked, so the legalizer moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route and repair the changed nets
# Released cells are kept from sizing and removal, so repair adds buffers
# only where the new paths need them.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer [lindex $signal_layers 1]]
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_layers
write_status "eco layout: detailed route done"

# Repair only where the stage's parasitics can be trusted
# With ECO_REPAIR = 0 the routes are only finished. On a base that was
# timed on OpenROAD's extraction, the layout tool's own extraction reads
# more capacitance and would repair paths that meet; the new paths are then
# judged on OpenROAD's extraction after the stage.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  finish_routed_layout
} else {
  repair_routed_layout $route_layers
}
set_thread_count $stage_threads
foreach inst $locked {
  $inst setDoNotTouch 0
}
write_status "eco layout: repair done"

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose
set_thread_count $route_threads
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
check_antennas -report_file $reports/eco_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "ECO layout: $violations violations, $opens wiring faults, $antennas antenna violations"
if {$violations || $opens || $antennas} {
  error "the ECO layout has $violations violations, $opens wiring faults and $antennas antenna violations"
}

# List what the ECO changed
# Sign-off compares the ECO layout with the released one; this list names
# every added, removed, resized or moved cell and every rerouted net.
set changed [cell_record]
set channel [open $reports/eco_changes.tsv w]
puts $channel "change\tname\tmaster"
set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0 new_nets 0]
dict for {name entry} $changed {
  if {![dict exists $released $name]} {
    set change added
  } elseif {[lindex [dict get $released $name] 0] ne [lindex $entry 0]} {
    set change resized
  } elseif {[lrange [dict get $released $name] 1 3] ne [lrange $entry 1 3]} {
    set change moved
  } else {
    continue
  }
  dict incr counts $change
  puts $channel "$change\t$name\t[lindex $entry 0]"
}
dict for {name entry} $released {
  if {![dict exists $changed $name]} {
    dict incr counts removed
    puts $channel "removed\t$name\t[lindex $entry 0]"
  }
}
dict for {name length} [wire_record] {
  if {![dict exists $released_wires $name]} {
    dict incr counts new_nets
    puts $channel "new_net\t$name\t"
  } elseif {[dict get $released_wires $name] ne $length} {
    dict incr counts rerouted
    puts $channel "rerouted\t$name\t"
  }
}
close $channel
puts "ECO changes: [join [lmap {key value} $counts { string cat "$value $key" }] {, }]"

# Write the layout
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
set after [time_corners ECO]
set channel [open $reports/eco_timing.rpt w]
foreach corner $repair_corners {
  foreach label {setup_wns setup_tns hold_wns} released_value [dict get $before $corner] eco_value [dict get $after $corner] {
    puts $channel [format "%s_%s_ps %.1f %.1f" $label $corner $released_value $eco_value]
  }
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold_$corner.rpt
}
close $channel
write_status "eco layout: done"
