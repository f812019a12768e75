# Flow power of a finished layout
# Run from the project root in the layout tool, once for each corner, with
# POWER_LAYOUT (a folder of final views), POWER_SPEF, POWER_CORNER and
# POWER_VCD, a dump of the slice's ports under the scope POWER_SCOPE.

source flow/stage.tcl
source flow/backend.tcl
foreach name {POWER_LAYOUT POWER_SPEF POWER_CORNER POWER_VCD POWER_SCOPE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(POWER_CORNER)
if {$corner ni $view_corners} {
  error "no corner $corner"
}
foreach file [list $::env(POWER_LAYOUT)/$design.odb $::env(POWER_SPEF) $::env(POWER_VCD)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Load the layout at one corner
read_corner_libraries [list $corner]
read_db $::env(POWER_LAYOUT)/$design.odb
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Annotate the workload's port activity
# Only the ports are dumped, so the activity of inner nets is propagated
# from them. That overstates switching inside the slice, and only the
# leakage of this report is used.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power

# Report the groups in mW
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  error "unexpected power result: $values"
}
foreach group $groups {
  lassign [lrange $values 0 3] internal switching leakage total
  set values [lrange $values 4 end]
  puts [format "flow_power %s %s internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f" \
    $corner $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
