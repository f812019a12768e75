# Flow timing of a finished layout
# Run from the project root in the layout tool, once for each mode and corner:
#   TIMING_MODE=func TIMING_CORNER=SS TIMING_LAYOUT=build/eco/final <tool> -exit scripts/layout_timing.tcl
# It times the layout as the flow does, with the flow's extraction, so that
# the flow's figures can be set beside sign-off's.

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

# Load the layout at one corner
read_corner_libraries [list $corner]
read_db $layout/$design.odb
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $layout/$design.spef

# Report the worst setup and hold paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "layout_timing %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
