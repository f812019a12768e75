# Threshold swap on the released layout

source flow/stage.tcl
source flow/backend.tcl
source flow/vt_setup.tcl
set_thread_count $stage_threads
write_status "vt swap: start"
run_hook vt_swap

set reports $build_dir/reports
file mkdir $reports $final_dir
load_layout_timing $::env(BASE_LAYOUT) $::env(BASE_SPEF)
check_constraints before_vt_swap
set block [ord::get_db_block]

# Note the released layout
set classes [cell_classes]
write_census $reports/census_before.tsv $classes
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
lassign [timing_summary Released] released_setup released_hold released_slew released_capacitance released_fanout

# Floors
# A swap may use setup slack down to the repair margin and must keep hold at
# the hold margin. Where the released layout already reads less, its own
# figure is the floor.
set setup_floor [expr {min($setup_margin, $released_setup)}]
set hold_floor [expr {min($hold_margin, $released_hold)}]
puts [format "Floors: setup %.1f ps at SS, hold %.1f ps at FF" $setup_floor $hold_floor]

# Cells that may swap
# The clock tree and the spare cells stay as released. Each other cell with a slower flavour may
# step once in a batch and again in a later one.
set candidates {}
dict for {name class} $classes {
  if {$class eq "clock_tree" || [string match $spare_pattern $name]} continue
  dict set candidates $name $class
}
puts "Swap candidates: [dict size $candidates] cells outside the clock tree"

# Undo swaps on failing paths
# Each endpoint under a floor gets its worst path traced. Its capturing
# register goes back if the batch holds it, or else the batch's cell with
# the longest delay on the path, or else every cell of the batch that loads
# a net of the path. A slew or capacitance miss sends back
# the driver of the pin that misses.
proc failing_cells {batch} {
  set found {}
  set ends [concat \
    [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 -slack_max $::setup_floor] \
    [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_floor]]
  foreach path_end $ends {
    # A slower capturing register has a longer setup time
    set end_cell [get_cells -quiet -of_objects [$path_end pin]]
    if {$end_cell ne "" && [dict exists $batch [db_name $end_cell]]} {
      dict set found [db_name $end_cell] 1
      continue
    }

    set longest ""
    set longest_delay -1e30
    foreach {name delay} [path_cell_delays $path_end] {
      if {[dict exists $batch $name] && $delay > $longest_delay} {
        set longest $name
        set longest_delay $delay
      }
    }
    if {$longest ne ""} {
      dict set found $longest 1
      continue
    }

    # A batch cell off the path still changes the load on the nets that it
    # shares with the path, and a swapped register changes its clock leaf's
    # delay to the launching and capturing registers beside it.
    set pins [[$path_end path] pins]
    if {$end_cell ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $end_cell -filter "is_clock == 1"]
    }
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [db_name [get_cells -of_objects $load]]
        if {[dict exists $batch $name]} {
          dict set found $name 1
        }
      }
    }
  }
  foreach check {max_slew max_capacitance} {
    with_output_to_variable text {report_check_types -$check -violators}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.eE]+\s+[-0-9.eE]+\s+[-0-9.eE]+\s+\(VIOLATED\)} $line -> pin_name]} continue
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [db_name [get_cells -of_objects $driver]]
        if {[dict exists $batch $name]} {
          dict set found $name 1
        }
      }
    }
  }
  dict keys $found
}

proc limits_met {} {
  expr {[sta::worst_slack -max -scene SS] >= $::setup_floor
    && [sta::worst_slack -min -scene FF] >= $::hold_floor
    && [sta::max_slew_violation_count] <= $::released_slew
    && [sta::max_capacitance_violation_count] <= $::released_capacitance
    && [sta::max_fanout_violation_count] <= $::released_fanout}
}

# Swap in batches
# Each batch takes the cells whose slack through them exceeds its threshold,
# then re-times on the extracted wires and undoes what broke a floor. The
# wires do not change, so the parasitics stay valid and only the pin loads
# come new from Liberty.
set thresholds {400 250 160 110 80 60 45 35 28 22 18 15 12}
set held {}
set swaps {}
set channel [open $reports/vt_batches.rpt w]
puts $channel "batch\tthreshold_ps\ttried\tundone\tkept\tsetup_wns_ps\thold_wns_ps"
set batch_number 0
foreach threshold $thresholds {
  incr batch_number
  set batch {}
  dict for {name class} $candidates {
    if {[dict exists $held $name]} continue
    set master [[$block findInst $name] getMaster]
    set slower [slower_master [$master getName]]
    if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} continue
    lassign [cell_slacks $name] setup hold
    if {$setup <= $threshold} continue
    dict set batch $name [$master getName]
  }
  dict for {name from} $batch {
    replace_cell $name [slower_master $from]
  }
  set undone 0
  for {set round 1} {$round <= 60 && ![limits_met]} {incr round} {
    set failing [failing_cells $batch]
    if {![llength $failing]} {
      timing_summary "Batch $batch_number, round $round"
      report_checks -scenes SS -path_delay max -format end -group_path_count 3
      report_checks -scenes FF -path_delay min -format end -group_path_count 3
      puts "Batch $batch_number: limits missed with no cell of the batch on a failing path; undoing the batch"
      set failing [dict keys $batch]
    }
    foreach name $failing {
      replace_cell $name [dict get $batch $name]
      dict unset batch $name
      dict set held $name 1
      incr undone
    }
  }
  if {![limits_met]} {
    error "batch $batch_number still misses a limit after undoing $undone swaps"
  }
  dict for {name from} $batch {
    dict lappend swaps $name $from
  }
  lassign [timing_summary "Batch $batch_number at $threshold ps"] setup hold
  puts "Batch $batch_number: [expr {[dict size $batch] + $undone}] tried, $undone undone, [dict size $batch] kept"
  puts $channel [format "%d\t%d\t%d\t%d\t%d\t%.1f\t%.1f" $batch_number $threshold [expr {[dict size $batch] + $undone}] $undone [dict size $batch] $setup $hold]
  flush $channel
}
close $channel

# List what the swap changed
# Sign-off compares the layout with the released one; this list names every
# resized cell with its released and final master.
set channel [open $reports/vt_changes.tsv w]
puts $channel "change\tname\treleased\tfinal\tclass"
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $released $name]} {
    dict incr counts added
    puts $channel "added\t$name\t\t[lindex $entry 0]\t"
    continue
  }
  set before [dict get $released $name]
  if {[lrange $before 1 3] ne [lrange $entry 1 3]} {
    dict incr counts moved
    puts $channel "moved\t$name\t[lindex $before 0]\t[lindex $entry 0]\t"
  }
  if {[lindex $before 0] ne [lindex $entry 0]} {
    dict incr counts resized
    set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : ""}]
    puts $channel "resized\t$name\t[lindex $before 0]\t[lindex $entry 0]\t$class"
  }
}
foreach name [dict keys $released] {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    puts $channel "removed\t$name\t[lindex [dict get $released $name] 0]\t\t"
  }
}
close $channel
puts "Swap changes: [join [lmap {key value} $counts { string cat "$value $key" }] {, }]"
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts moved]} {
  error "the swap added, removed or moved cells"
}

# Write the layout
write_census $reports/census_after.tsv $classes
timing_summary Swapped
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_dir/$design.v
write_sdc $final_dir/$design.sdc
write_layout_views $final_dir
foreach corner $repair_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/vt_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/vt_hold_$corner.rpt
}
write_status "vt swap: done"
