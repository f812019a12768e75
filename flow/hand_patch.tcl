# Hand-mapped patch of a functional ECO
# Sourced by flow/eco_layout.tcl with the released layout read and $block
# set. Adds the patch's gates beside their pins, moves the rewired pins to
# them, and keeps the released chains and flop names.

source flow/spare_set.tcl
set patch_file $::env(HAND_PATCH)
set net_prefix $::env(HAND_NET_PREFIX)
source flow/eco_queries.tcl

# Take the masters of the spare set for the gate types
set master_of [dict create]
foreach cell $spare_cells {
  lassign $cell type master
  dict set master_of $type $master
}

# Give each gate a net of its own
set hand_nets [dict create]
foreach gate $gates {
  lassign $gate name type pins
  dict set hand_nets $name [odb::dbNet_create $block $net_prefix$name]
}
proc hand_source_net {source} {
  if {[dict exists $::hand_nets $source]} { return [dict get $::hand_nets $source] }
  if {[dict exists $::tap_nets $source]} { return [dict get $::tap_nets $source] }
  error "the patch reads $source, which is neither a tap nor a gate"
}

# Centre of the placed cells on a net, other than the gate itself
proc net_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [list $xs $ys]
}

# Add the gates, each at the centre of the cells that it connects
# The legalizer then moves them to free sites, with every released cell
# locked.
set rewired_sinks [dict create]
foreach rewire $rewires {
  lassign $rewire name query_type query
  dict lappend rewired_sinks $name [[resolve $query_type $query] getInst]
}
set hand_insts {}
foreach gate $gates {
  lassign $gate name type pins
  if {![dict exists $master_of $type]} { error "gate $name: no cell of type $type in the spare set" }
  set master [[ord::get_db] findMaster [dict get $master_of $type]]
  if {$master eq "NULL"} { error "gate $name: no master [dict get $master_of $type]" }
  set inst [odb::dbInst_create $block $master $net_prefix${name}_gate]
  set xs {}
  set ys {}
  foreach pin_net $pins {
    lassign [split $pin_net =] pin source
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "gate $name: [$master getName] has no pin $pin" }
    set net [hand_source_net $source]
    $iterm connect $net
    lassign [net_centre $net $inst] net_xs net_ys
    lappend xs {*}$net_xs
    lappend ys {*}$net_ys
  }
  [$inst findITerm Y] connect [dict get $hand_nets $name]
  if {[dict exists $rewired_sinks $name]} {
    foreach sink [dict get $rewired_sinks $name] {
      set box [$sink getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {![llength $xs]} { error "gate $name connects no placed cell" }
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend hand_insts $inst
}

# Move the rewired pins to the patch's nets
# A rewired pin must sit on a tap, so that the patch names every net that
# loses a load.
set hand_left_nets [dict create]
foreach rewire $rewires {
  lassign $rewire name query_type query
  set iterm [resolve $query_type $query]
  set old [$iterm getNet]
  set tapped 0
  dict for {tap net} $tap_nets {
    if {$net eq $old} { set tapped 1 }
  }
  if {!$tapped} { error "rewired pin $query is on [$old getName], which is no tap of the patch" }
  $iterm disconnect
  $iterm connect [dict get $hand_nets $name]
  dict set hand_left_nets [$old getName] $old
  puts "Hand patch: rewired $query from [$old getName] to $net_prefix$name"
}
puts "Hand patch: [llength $gates] gates added, [llength $rewires] pins rewired"

# Route anew the nets that rewired pins left
# A tapped net keeps its wire and gains a branch.
dict for {name net} $hand_left_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set hand_changed_nets [expr {[dict size $hand_nets] + [dict size $hand_left_nets] + [dict size $tap_nets]}]

# Keep the released chains and flop names
# The patch adds no flop, so the base's chains and its list of flops that
# keep a released name still hold.
file mkdir $build_dir/reports
file copy -force $::env(BASE_SCAN_CHAINS) $build_dir/scan_chains.txt
if {[info exists ::env(BASE_KEPT_NAMES)] && $::env(BASE_KEPT_NAMES) ne ""} {
  file copy -force $::env(BASE_KEPT_NAMES) $build_dir/reports/kept_names.tsv
} else {
  set channel [open $build_dir/reports/kept_names.tsv w]
  puts $channel "# Flops that keep their released name, written by flow/hand_patch.tcl: none, since the patch adds no flop"
  close $channel
}
