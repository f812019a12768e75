# Hand-off views of one corner

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
  error "VIEW_CORNER is '$corner', not one of $view_corners"
}
write_status "views $corner: start"
run_hook views

# Load one corner alone
# With several corners loaded, a view can take another corner's clock-to-output
# times, which hides hold misses at the top level.
read_corner_libraries [list $corner]
read_db $final_dir/$design.odb
file mkdir $views_dir

# Constrain without port drivers
# The driving cell on the inputs would count into every arc of the model,
# the clock port's too, so the model is made from a copy of the SDC without it.
set channel [open $func_sdc r]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "$func_sdc has no set_driving_cell line to leave out"
}
set view_sdc $views_dir/${design}_views.sdc
set channel [open $view_sdc w]
puts $channel "# $func_sdc without its port drivers, written by flow/views.tcl"
puts -nonewline $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.spef

# Write the timing model
set model $views_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $model

# Give the model the die's area
# The model's area counts only the cells and macros, while the macro takes
# the whole die at the top level, fill and channels included.
set die [[ord::get_db_block] getDieArea]
set die_area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set channel [open $model r]
set text [read $channel]
close $channel
if {![regsub {(cell \("?ruhr_ime"?\) \{\s*area : )[0-9.]+;} $text "\\1$die_area;" text]} {
  error "$model has no area line for the ruhr_ime cell"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "Timing model of $corner written to $views_dir/${design}_$corner.lib"

# Give the model the layout's leakage
# Only with VIEW_LEAKAGE_VCD, a dump of the slice's ports under the scope
# VIEW_LEAKAGE_SCOPE, whose activity sets the cells' states. The figure is
# the flow's power report at this corner, in the model's unit of 1 pW.
if {[info exists ::env(VIEW_LEAKAGE_VCD)]} {
  read_vcd -scope $::env(VIEW_LEAKAGE_SCOPE) $::env(VIEW_LEAKAGE_VCD)
  set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
  set channel [open $model r]
  set text [read $channel]
  close $channel
  if {![regexp {leakage_power_unit : 1pW;} $text]} {
    error "$model does not give leakage in pW"
  }
  set line [format "cell_leakage_power : %.1f;" [expr {$leakage * 1e12}]]
  if {![regsub {(cell \("?ruhr_ime"?\) \{\s*area : [0-9.]+;)} $text "\\1\n    $line" text]} {
    error "$model has no area line for the ruhr_ime cell"
  }
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
  puts [format "Leakage at %s: %.4f mW, written to the model" $corner [expr {$leakage * 1e3}]]
}

# Write the abstract once, from the slow corner's session
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "Abstract written to $views_dir/$design.lef"
}
write_status "views $corner: done"
