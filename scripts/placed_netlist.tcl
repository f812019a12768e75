# Placed netlist for equivalence

source flow/settings.tcl
set netlist_dir $::env(NETLIST_DIR)
file mkdir $netlist_dir

# Read the placed design, or the layout that NETLIST_LAYOUT names
set layout [expr {[info exists ::env(NETLIST_LAYOUT)] ? $::env(NETLIST_LAYOUT) : "$build_dir/6_place.odb"}]
read_db $layout

# Write the netlist as placed
# Tap and filler cells have no logic view, so they are left out.
set physical_only [list $tap_cell]
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $netlist_dir/$design.placed.v
puts "Wrote $netlist_dir/$design.placed.v"

# Write a copy without scan outputs
# The RTL ties scan_out low and the chains exist only in the layout, so the
# proof compares the design with these ports removed on both sides.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != $scan_chains} {
  error "expected $scan_chains scan outputs, found $removed"
}

# Give flops that an ECO kept under their released name the synthesized name
# The proof pairs registers with the reference by name, and an ECO keeps a
# flop's released name where synthesis named it after another flop type.
if {[info exists ::env(NETLIST_NAMES)]} {
  set channel [open $::env(NETLIST_NAMES) r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] released synthesized
    set inst [$block findInst $released]
    if {$inst eq "NULL" || $synthesized eq ""} {
      error "$::env(NETLIST_NAMES): cannot rename '$line'"
    }
    $inst rename $synthesized
    puts "The proof's copy names $released $synthesized"
  }
  close $channel
}
write_verilog -remove_cells $physical_only $netlist_dir/$design.v
puts "Wrote $netlist_dir/$design.v without its $removed scan outputs"
