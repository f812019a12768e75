# Metal-only ECO rehearsal on the spares

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "spare ECO trial: start"
run_hook spare_eco_trial

set trial_dir $build_dir/eco_trial
file mkdir $trial_dir
read_corner_libraries $repair_corners
read_db $::env(TRIAL_LAYOUT)
source flow/spare_set.tcl
set_wire_values
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Note what a metal-only change must keep
proc placement_record {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend found [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $found
}
set placed_before [placement_record]

# Find the functional nets near a point
# A net qualifies when a logic gate outside the clock tree and the spares
# drives it, so the rehearsal only adds loads to ordinary signals.
set drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $spare_pattern $name] || [string match clk* $name] || ![regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA|INV)} $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set box [$inst getBBox]
    lappend drivers [list [$box xCenter] [$box yCenter] $net]
  }
}
proc nets_near {x y count} {
  set ranked {}
  foreach entry $::drivers {
    lassign $entry dx dy net
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# Free a spare input from its tie net and put it on another net
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] $old
  dict set ::touched [$net getName] $net
}

# Rewire every group
# In each group a NAND2 takes two nearby signals and drives the clk
# flip-flop's D and an XOR2, which takes a third signal and drives the
# buffer, so that inputs and outputs of four spare types are reached.
set touched [dict create]
set groups {}
foreach inst [find_instances ${spare_prefix}g*_nand2_1] {
  regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group
  lappend groups $group
}
foreach group [lsort $groups] {
  set nand [$block findInst ${spare_prefix}${group}_nand2_1]
  set xor [$block findInst ${spare_prefix}${group}_xor2_1]
  set buffer [$block findInst ${spare_prefix}${group}_buf_1]
  set flop [$block findInst ${spare_prefix}${group}_dff_1]
  foreach inst [list $nand $xor $buffer $flop] {
    if {$inst eq "NULL"} { error "group $group lacks a spare of the rehearsal" }
    $inst setDoNotTouch 0
  }
  set box [$nand getBBox]
  lassign [nets_near [$box xCenter] [$box yCenter] 3] first second third
  reconnect $nand A $first
  reconnect $nand B $second
  set gate_out [odb::dbNet_create $block trial_${group}_nand]
  [$nand findITerm Y] connect $gate_out
  dict set touched [$gate_out getName] $gate_out
  reconnect $flop D $gate_out
  reconnect $xor A $gate_out
  reconnect $xor B $third
  set xor_out [odb::dbNet_create $block trial_${group}_xor]
  [$xor findITerm Y] connect $xor_out
  dict set touched [$xor_out getName] $xor_out
  reconnect $buffer A $xor_out
}
puts "Rehearsal: [llength $groups] groups rewired, [dict size $touched] nets touched"

# Reroute the touched nets
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer [lindex $signal_layers 1]]
set_thread_count $route_threads
set started [clock seconds]
detailed_route -output_drc $trial_dir/route_drc.rpt {*}$route_layers
finish_trial_routes
set minutes [expr {([clock seconds] - $started) / 60.0}]
detailed_route -check_only -output_drc $trial_dir/drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]

# Check that only metal changed
set placed_after [placement_record]
set moved 0
foreach before $placed_before after $placed_after {
  if {$before ne $after} { incr moved }
}

set channel [open $trial_dir/report.txt w]
puts $channel "groups [llength $groups]"
puts $channel "nets_touched [dict size $touched]"
puts $channel "route_minutes [format %.1f $minutes]"
puts $channel "violations $violations"
puts $channel "wiring_faults $opens"
puts $channel "cells_changed $moved"
close $channel
puts [format "Rehearsal: %d groups, %d nets rerouted in %.1f min, %d violations, %d wiring faults, %d cells changed" \
  [llength $groups] [dict size $touched] $minutes $violations $opens $moved]
write_def $trial_dir/ruhr_ime.def
if {$violations || $opens || $moved} {
  error "the rehearsal left $violations violations, $opens wiring faults and $moved changed cells"
}
write_status "spare ECO trial: done"
