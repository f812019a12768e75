# Scan chain stitching by location
# Sourced by the placement stage after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set stitch_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    set port [port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a data net back through buffers to a port
proc data_port {net} {
  while {$net ne "NULL"} {
    set port [port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc add_buffer {name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::stitch_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Remove a net that nothing reads, with the buffers and tie cells before it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Sort the scan flops by clock domain
set domains [dict create clk {} cfg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from clk or cfg_clk"
  }
  dict lappend domains $port $inst
  if {[data_port [[$inst findITerm D] getNet]] in {rst_n cfg_rst_n}} {
    lappend first_stages $inst
  }
}
set clk_flops [dict get $domains clk]
set cfg_flops [dict get $domains cfg_clk]
set total [expr {[llength $clk_flops] + [llength $cfg_flops]}]

# Share the chains between the domains
# cfg_clk flops take chains of their own, so no chain crosses between the
# clocks and none needs a lockup latch.
set cfg_chains [expr {[llength $cfg_flops] ? max(1, round(double($scan_chains) * [llength $cfg_flops] / $total)) : 0}]
set clk_chains [expr {$scan_chains - $cfg_chains}]

# Order one domain's flops into chains
# The domain is cut into upright strips of equal flop count, one a chain.
# A chain runs south through the western half of its strip and back north
# through the eastern half, so it starts and ends near the north edge where
# its scan pins are.
proc order_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set chains {}
  set size [expr {double([llength $by_x]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
  }
  return $chains
}

set chains [concat [order_chains $clk_flops $clk_chains] [order_chains $cfg_flops $cfg_chains]]

# Stitch each chain from scan_in to scan_out
set report {}
set index 0
foreach chain $chains {
  # Keep a synchronizer's first stage off the chain's end
  if {[lindex $chain end] in $first_stages} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }

  # Feed the first flop from scan_in through a buffer
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  lassign [[lindex $chain 0] getLocation] x y
  add_buffer "scan_in_buffer_$index" $x $y $in_net $previous

  # Link each flop's SI to the output of the one before
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive scan_out through a buffer instead of its tie cell
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_port connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  add_buffer "scan_out_buffer_$index" $x $y $previous $out_net

  set domain [expr {[lindex $chain 0] in $cfg_flops ? "cfg_clk" : "clk"}]
  lappend report [list $index $domain [llength $chain] [lmap inst $chain { $inst getName }]]
  incr index
}

# Record the chains
set channel [open $build_dir/reports/scan_chains.rpt w]
puts $channel "# chain domain flops"
foreach entry $report {
  puts $channel [lrange $entry 0 2]
}
close $channel
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains in shift order from scan_in to scan_out, written by flow/scan_stitch.tcl"
foreach entry $report {
  lassign $entry chain domain length names
  puts $channel "chain $chain $domain $length"
  foreach name $names {
    puts $channel "  $name"
  }
}
close $channel
puts "Scan chains: $clk_chains on clk, $cfg_chains on cfg_clk, [llength $first_stages] synchronizer first stages kept off chain ends"
