# Threshold census of a finished layout

source flow/stage.tcl
source flow/backend.tcl
source flow/vt_setup.tcl
set_thread_count $stage_threads
foreach name {CENSUS_LAYOUT CENSUS_SPEF CENSUS_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

load_layout_timing $::env(CENSUS_LAYOUT) $::env(CENSUS_SPEF)
timing_summary Census
file mkdir [file dirname $::env(CENSUS_FILE)]
write_census $::env(CENSUS_FILE) [cell_classes]

# Write the worst setup path to each endpoint
# Each line gives the path's slack at SS and the delay of each cell on it.
if {[info exists ::env(CENSUS_PATHS)]} {
  set channel [open $::env(CENSUS_PATHS) w]
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    set cells [lmap {name delay} [path_cell_delays $path_end] { string cat $name : [format %.1f $delay] }]
    puts $channel "[format %.1f [expr {[$path_end slack] * 1e12}]]\t[join $cells { }]"
  }
  close $channel
  puts "Wrote [llength $ends] endpoint paths to $::env(CENSUS_PATHS)"
}
