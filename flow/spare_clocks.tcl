# Spare flip-flops on cfg_clk
# Sourced by the placement stage after global placement, on a layout with
# spare cells. The spare stage hangs every spare flip-flop on clk. Here the
# fewest groups that bring a spare flip-flop within reach of every cfg_clk
# register, and at least cfg_groups of them, move one flip-flop each to
# cfg_clk, so that each group keeps a clk flip-flop as well.

set block [ord::get_db_block]
set reach [dbu [dict get $spare_params reach_um]]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set clk_net [[$block findBTerm clk] getNet]

# Find the cfg_clk registers
# A register is on cfg_clk when its clock pin is on the port's net, or on
# the output of a clock gate whose clock is.
proc on_cfg_clk {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  set net [$pin getNet]
  if {$net eq $::cfg_net} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate_clock [[$iterm getInst] findITerm CLK]
      return [expr {[$gate_clock getNet] eq $::cfg_net}]
    }
  }
  return 0
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cfg_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match $spare_pattern [$inst getName]]} continue
  if {[on_cfg_clk $inst]} {
    lappend cfg_registers [centre_of $inst]
  }
}
if {![llength $cfg_registers]} { error "no cfg_clk register found" }

# Candidate flip-flops
# Each group offers its last flip-flop.
set candidates [dict create]
foreach inst [find_instances $spare_pattern] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp "^${spare_prefix}(g\[0-9\]+)_dff_(\[0-9\]+)\$" [$inst getName] -> group index]} continue
  if {![dict exists $candidates $group] || $index > [lindex [dict get $candidates $group] 0]} {
    dict set candidates $group [list $index $inst]
  }
}

# Cover the registers, largest gain first
set reached [dict create]
dict for {group entry} $candidates {
  lassign [centre_of [lindex $entry 1]] x y
  set covered {}
  set index 0
  foreach register $cfg_registers {
    lassign $register rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      lappend covered $index
    }
    incr index
  }
  dict set reached $group $covered
}
set open [dict create]
for {set index 0} {$index < [llength $cfg_registers]} {incr index} {
  dict set open $index 1
}
set chosen {}
while {[dict size $open] || [llength $chosen] < $cfg_groups} {
  set best ""
  set best_gain -1
  foreach group [lsort [dict keys $reached]] {
    if {$group in $chosen} continue
    set gain 0
    foreach index [dict get $reached $group] {
      if {[dict exists $open $index]} { incr gain }
    }
    if {$gain > $best_gain} {
      set best $group
      set best_gain $gain
    }
  }
  if {$best eq "" || ($best_gain == 0 && [dict size $open])} {
    error "[dict size $open] cfg_clk registers lie beyond the reach of every spare group"
  }
  lappend chosen $best
  foreach index [dict get $reached $best] {
    dict unset open $index
  }
}

# Move the chosen flip-flops to cfg_clk
set moved {}
foreach group $chosen {
  set inst [lindex [dict get $candidates $group] 1]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clk_net} { error "[$inst getName] is not on clk" }
  $pin disconnect
  $pin connect $cfg_net
  lappend moved [$inst getName]
}
puts "Spare flip-flops on cfg_clk: [join $moved {, }] ([llength [dict keys $candidates]] groups, [llength $cfg_registers] cfg_clk registers)"

# Note the clocks in the record
set channel [open $build_dir/spares.tsv r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $build_dir/spares.tsv w]
foreach line $lines {
  set fields [split $line "\t"]
  if {[llength $fields] == 8 && [lindex $fields 0] in $moved} {
    lset fields 7 cfg_clk
    set line [join $fields "\t"]
  }
  puts $channel $line
}
close $channel
