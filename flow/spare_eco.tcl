# Metal-only ECO on the spares of a finished layout

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "spare eco: start"
run_hook spare_eco

set map_file $::env(SPARE_ECO_MAP)
set eco_layers $::env(SPARE_ECO_LAYERS)
set net_prefix $::env(SPARE_ECO_NET_PREFIX)
set reports $build_dir/reports
file mkdir $reports $final_dir

read_corner_libraries $repair_corners
read_db $::env(SPARE_ECO_BASE)
source flow/spare_set.tcl
set_wire_values
set_routing_layers -signal $eco_layers -clock [join $clock_layers -]
set block [ord::get_db_block]

# Note the cells as released
proc cell_record {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
set released [cell_record]

# Read the spare map
set tap_nets [dict create]
set gate_rows {}
set rewire_rows {}
set channel [open $map_file r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "kind\t*" $line] || $line eq ""} continue
  lassign [split $line "\t"] kind name type instance pins net
  switch $kind {
    tap {
      set tap [$block findNet $net]
      if {$tap eq "NULL"} { error "the map's tap $name names $net, which the layout lacks" }
      dict set tap_nets $name $tap
    }
    gate { lappend gate_rows [list $name $type $instance $pins] }
    rewire { lappend rewire_rows [list $name $instance $pins [lindex [split $net =] 1]] }
    default { error "unknown row kind '$kind' in $map_file" }
  }
}
close $channel

# Create the patch's nets
set new_nets [dict create]
foreach row $gate_rows {
  set name [lindex $row 0]
  dict set new_nets $name [odb::dbNet_create $block $net_prefix$name]
}
proc source_net {source} {
  if {[dict exists $::new_nets $source]} { return [dict get $::new_nets $source] }
  if {[dict exists $::tap_nets $source]} { return [dict get $::tap_nets $source] }
  error "the map reads $source, which is neither a tap nor a gate"
}

# Free each used spare's inputs from its tie and wire it
# A used spare's tie net then has no load left. It stays on its tie cell,
# which keeps the cell in the netlist, and loses its wire.
set freed_ties {}
foreach row $gate_rows {
  lassign $row name type instance pins
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![string match $spare_pattern $instance]} { error "gate $name: $instance is no spare" }
  $inst setDoNotTouch 0
  foreach pin_net $pins {
    lassign [split $pin_net =] pin source
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || [$tie getName] ne "${instance}_tied"} {
      error "gate $name: pin $pin of $instance is not on its tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [source_net $source]
    if {[lsearch -exact $freed_ties $tie] < 0} { lappend freed_ties $tie }
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} { error "gate $name: the output of $instance is already wired" }
  $output connect [dict get $new_nets $name]
  $inst setDoNotTouch 1
}
foreach tie $freed_ties {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads} { error "tie net [$tie getName] still has $loads loads" }
  if {[$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }
}
puts "Spares: [llength $gate_rows] wired, [llength $freed_ties] tie nets left without load or wire"

# Move the rewired pins of existing cells to the patch's nets
set left_nets [dict create]
foreach row $rewire_rows {
  lassign $row gate instance pin old
  set iterm [[$block findInst $instance] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} { error "$instance/$pin is not on $old" }
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $new_nets $gate]
  dict set left_nets $old [$block findNet $old]
}

# Keep the ECO's wires on the lower layers
# The patch's nets, and the nets that rewired pins left, are routed anew. A
# tapped net keeps its wire and gains a branch; it is held to the ECO's
# layers where its wire already lies in them, and otherwise to all signal
# layers, since a net with wire outside its range is routed anew.
proc net_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $found }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch -exact $found [$layer getName]] < 0} {
      lappend found [$layer getName]
    }
  }
  return $found
}
lassign [split $eco_layers -] bottom_layer top_layer
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set rerouted [dict values $new_nets]
dict for {name net} $left_nets { lappend rerouted $net }
set held_taps {}
set free_taps {}
dict for {name net} $tap_nets {
  if {[dict exists $left_nets [$net getName]]} continue
  set high 0
  foreach layer [net_layers $net] {
    set level [[[$block getTech] findLayer $layer] getRoutingLevel]
    if {$level > $top_level} { set high 1 }
  }
  if {$high} { lappend free_taps $net } else { lappend held_taps $net }
}
hold_eco_layers $eco_layers [concat $rerouted $held_taps]
if {[llength $free_taps]} {
  hold_eco_layers $min_signal_layer-[lindex $signal_layers 1] $free_taps
}
puts "ECO nets: [llength $rerouted] routed anew, [llength $held_taps] taps held to $eco_layers, [llength $free_taps] taps with wire above $top_layer: [lmap net $free_taps {$net getName}]"

# Route the changed nets
global_route -start_incremental
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_thread_count $route_threads
# Routed nets with wire above the ECO's layers are routed first and give way
# last, so that the ECO moves none of their wire
set eco_names [lmap net [concat $rerouted $held_taps $free_taps] {$net getName}]
set standing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $eco_names [$net getName]] >= 0} continue
  foreach layer [net_layers $net] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend standing [$net getName]
      break
    }
  }
}
puts "Nets with wire above $top_layer held in place: [llength $standing]"
route_eco_nets $reports/eco_route_drc.rpt $min_signal_layer [lindex $signal_layers 1] $standing
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set_thread_count $stage_threads
set violations [detailed_route_num_drvs]
set opens [wiring_faults]
puts "ECO routes: $violations violations, $opens wiring faults"
if {$violations || $opens} {
  error "the ECO's routes leave $violations violations and $opens wiring faults"
}

# Check that every cell stayed
set changed 0
dict for {name entry} [cell_record] {
  if {![dict exists $released $name] || [dict get $released $name] ne $entry} {
    incr changed
    puts "Changed cell: $name $entry"
  }
}
if {$changed || [dict size [cell_record]] != [dict size $released]} {
  error "the ECO changed $changed cells"
}

# List the ECO's connections for the records
set channel [open $reports/eco_nets.tsv w]
puts $channel "net\trole\tlayers"
foreach net $rerouted { puts $channel "[$net getName]\trouted anew\t[join [net_layers $net] ,]" }
foreach net $held_taps { puts $channel "[$net getName]\ttap held to $eco_layers\t[join [net_layers $net] ,]" }
foreach net $free_taps { puts $channel "[$net getName]\ttap\t[join [net_layers $net] ,]" }
foreach net $freed_ties { puts $channel "[$net getName]\ttie net without load\t-" }
close $channel

# Write the layout
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_dir/$design.v
file copy -force [file dirname $::env(SPARE_ECO_BASE)]/$design.sdc $final_dir/$design.sdc
write_layout_views $final_dir
write_status "spare eco: done"
