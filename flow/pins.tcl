# Pin placement

source flow/stage.tcl
set_thread_count $stage_threads
write_status "pins: start"
open_stage 3_scan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]

proc read_order {path} {
  set channel [open $path r]
  set pins {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pins $line
  }
  close $channel
  return $pins
}

proc track_of {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  list [microns $origin] [microns $step]
}

# Spread one edge's pins over a span, alternating their layers
# Neighbouring pins take turns on the two layers, and each pin sits on its
# layer's nearest track, so the pins of one layer stay several tracks apart.
proc place_edge {pins layers left right y} {
  set count [llength $pins]
  set pitch [expr {($right - $left) / $count}]
  foreach layer $layers {
    set tracks($layer) [track_of $layer]
  }
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the design lacks"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $tracks($layer) origin step
    set x [expr {$left + ($index + 0.5) * $pitch}]
    set x [expr {$origin + round(($x - $origin) / $step) * $step}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return $pitch
}

# South edge across the core, in the line switch's order
set south [read_order $south_pin_order]
set core [$block getCoreArea]
set pitch [place_edge $south $south_pin_layers [microns [$core xMin]] [microns [$core xMax]] 0]
puts [format "South edge: %d pins at %.3f um" [llength $south] $pitch]

# North edge between the macro columns
# The key table and the AXI4-Lite port lie there, and the clock pins in the
# middle reach the tree's root without crossing a macro column.
set west [microns [$core xMin]]
set east [microns [$core xMax]]
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west [expr {max($west, [microns [$box xMax]])}]
  }
  if {[$box xMax] == [$core xMax]} {
    set east [expr {min($east, [microns [$box xMin]])}]
  }
}
set north [read_order $north_pin_order]
set pitch [place_edge $north $north_pin_layers $west $east $die_top]
puts [format "North edge: %d pins at %.3f um" [llength $north] $pitch]

# Check that every port has its one pin
set placed [concat $south $north]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "a pin is listed twice"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 4_pins
write_status "pins: done"
