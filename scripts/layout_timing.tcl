# Flow timing of a finished layout
# Run from the project root in the layout tool, once for each mode and corner,
# with TIMING_MODE, TIMING_CORNER and TIMING_LAYOUT (a folder of final views)
# It times the layout as the flow does, so that
# the flow's figures can be set beside sign-off's.
#
# Optional settings, for tracing the flow against sign-off:
#   TIMING_SPEF     other parasitics than the layout's own
#   TIMING_ORDER    spef_first (default, as sign-off reads them) or sdc_first
#                   (release 1.1's report, which read the SDC before the SPEF)
#   TIMING_NETLIST  1 reads the layout's Verilog netlist instead of its
#                   database, for a timer that cannot read the database
#   TIMING_PATHS    a file of lines "max|min FROM TO" whose paths are reported
#                   in full, with each stage's capacitance and slew, and of
#                   lines "max|min through CELL", whose worst slack is given

source flow/stage.tcl
source flow/backend.tcl
foreach name {TIMING_MODE TIMING_CORNER TIMING_LAYOUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set layout $::env(TIMING_LAYOUT)
if {![dict exists $mode_sdc $mode] || $corner ni $view_corners} {
  error "no mode $mode or corner $corner"
}
set order spef_first
if {[info exists ::env(TIMING_ORDER)]} {
  set order $::env(TIMING_ORDER)
}
if {$order ni {spef_first sdc_first}} {
  error "TIMING_ORDER must be spef_first or sdc_first, not $order"
}
set spef $layout/$design.spef
if {[info exists ::env(TIMING_SPEF)]} {
  set spef $::env(TIMING_SPEF)
}
foreach file [list $spef [dict get $mode_sdc $mode]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Load the layout at one corner
# By default the parasitics come in ahead of the constraints, as in sign-off,
# because the port budgets are set against the registers' mean clock arrival
# when the SDC is read.
read_corner_libraries [list $corner]
if {[info exists ::env(TIMING_NETLIST)] && $::env(TIMING_NETLIST)} {
  read_physical_views
  read_verilog $layout/$design.v
  link_design $design
} else {
  read_db $layout/$design.odb
}
if {$order eq "spef_first"} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
if {$order eq "sdc_first"} {
  read_spef $spef
}
puts "layout_timing parasitics $spef, order $order"
foreach clock {clk cfg} {
  if {[info exists ::${clock}_outside]} {
    set shown {}
    foreach {option value} [set ::${clock}_outside] {
      if {$option eq "-reference_pin"} {
        set value [get_full_name $value]
      }
      lappend shown $option $value
    }
    puts "layout_timing $clock port budget reference: $shown"
  }
}

# Report the worst setup and hold paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "layout_timing %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Named paths in full
if {[info exists ::env(TIMING_PATHS)]} {
  set channel [open $::env(TIMING_PATHS)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 3 || [lindex $line 0] ni {max min}} {
      error "unparsed line in $::env(TIMING_PATHS): $line"
    }
    lassign $line delay from to
    if {$from eq "through"} {
      set outputs [get_pins -of_objects [get_cells $to] -filter "direction == output"]
      if {![llength $outputs]} {
        error "no cell $to with an output in $::env(TIMING_PATHS)"
      }
      set path [lindex [find_timing_paths -path_delay $delay -through $outputs] 0]
      if {$path eq ""} {
        error "no $delay path through $to"
      }
      puts [format "layout_timing through %s %s slack_ps %.2f" $delay $to [sta::time_sta_ui [$path slack]]]
      continue
    }
    puts "layout_timing path $delay from $from to $to"
    report_checks -path_delay $delay -from $from -to $to -fields {capacitance slew input_pins} -digits 2
  }
  close $channel
}
