# Release 1.0's scan chains on the patched netlist

source flow/stage.tcl
set_thread_count $stage_threads
write_status "eco stitch: start"
open_stage 3_scan
set db [ord::get_db]
set block [ord::get_db_block]
set base_chains $::env(BASE_SCAN_CHAINS)

# Read the chains of the released layout
set chains {}
set chain_domains {}
set channel [open $base_chains r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    dict set chain_domains $index $domain
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  } elseif {![string match "#*" $line] && $line ne ""} {
    error "$base_chains: cannot read '$line'"
  }
}
close $channel

# Give each new flop a place in a chain of its clock
# A new flop joins the chain of its clock that holds the most flops of its
# own module, behind the last of them, so that its scan wires stay short.
# It never takes a chain's head or tail, whose scan buffers then stay as
# they are.
set released_flops {}
dict for {index names} $chains {
  foreach name $names {
    dict set released_flops $name $index
  }
}

# Give a register whose flop type changed its released name
# Synthesis names a flop after its register and its type (a register that
# loses its enable goes from $_DFFE_PP_ to $_DFF_P_). Where a released flop
# is missing and exactly one new flop has the same register name, that flop
# takes the released name, and with it the released cell and chain place.
set missing {}
dict for {name index} $released_flops {
  if {[$block findInst $name] eq "NULL"} {
    dict lappend missing [regsub {\$_[A-Z0-9_]+_$} $name ""] $name
  }
}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $released_flops $name]} continue
  set register [regsub {\$_[A-Z0-9_]+_$} $name ""]
  if {[dict exists $missing $register]} {
    dict lappend candidates $register $inst
  }
}
file mkdir $build_dir/reports
set channel [open $build_dir/reports/kept_names.tsv w]
puts $channel "# Flops that keep their released name, written by flow/eco_stitch.tcl: released name, synthesized name"
dict for {register insts} $candidates {
  set names [dict get $missing $register]
  if {[llength $insts] != 1 || [llength $names] != 1} {
    error "register $register: [llength $insts] new flops for [llength $names] released ones"
  }
  set inst [lindex $insts 0]
  set name [lindex $names 0]
  puts "Register $register keeps its released flop name $name (was [$inst getName])"
  puts $channel "$name\t[$inst getName]"
  $inst rename $name
}
close $channel

set cfg_clock_net [[$block findBTerm cfg_clk] getNet]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $released_flops $name]} continue
  set domain [expr {[[$inst findITerm CLK] getNet] eq $cfg_clock_net ? "cfg_clk" : "clk"}]
  set module [join [lrange [split $name .] 0 end-1] .]
  set best ""
  set best_count -1
  dict for {index names} $chains {
    if {[dict get $chain_domains $index] ne $domain} continue
    set count [llength [lsearch -all -glob $names "$module.*"]]
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "$name: no chain on $domain"
  }
  set names [dict get $chains $best]
  set anchor [lindex [lsearch -all -glob $names "$module.*"] end]
  if {$anchor eq "" || $anchor == [llength $names] - 1} {
    set anchor 0
  }
  dict set chains $best [linsert $names [expr {$anchor + 1}] $name]
  puts "New flop $name joins chain $best ($domain) behind [lindex $names $anchor]"
}

# Stitch each chain flop by flop
# A flop of the released chains that the patched netlist lacks stops the
# stage.
set stitched {}
set chain_ends {}
dict for {index names} $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $index: $name is not in the patched netlist"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    dict set stitched $name $index
  }
  dict set chain_ends $index $previous
}
puts "Stitched [dict size $stitched] flops into [dict size $chains] chains"

# Drive each scan_out from its chain's last flop in place of its tie
dict for {index names} $chains {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect [dict get $chain_ends $index]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# Check that every flop is on a chain
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is a plain flop"
  }
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    error "[$inst getName] is on no chain"
  }
}

# Record the chains
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains in shift order from scan_in to scan_out, written by flow/eco_stitch.tcl"
dict for {index names} $chains {
  puts $channel "chain $index [dict get $chain_domains $index] [llength $names]"
  foreach name $names {
    puts $channel "  $name"
  }
}
close $channel

# Name the patched netlist's gates apart
# Synthesis numbers gates afresh, so a gate of the patched netlist can carry
# the name of another gate in the released layout. Registers, macros and
# scan buffers keep their names, by which the ECO pairs them.
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match scan_*_buffer_* [$inst getName]]} continue
  $inst rename "eco_[$inst getName]"
  incr renamed
}
puts "Renamed $renamed gates of the patched netlist"

# Remove nets left without pins
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
save_stage 4_target
write_status "eco stitch: done"
