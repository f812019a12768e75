# Scan chain order by clock leaf
# Sourced by the clock tree stage once the tree is built. Each chain keeps
# its flops, but they are linked leaf net by leaf net, so that most shift
# paths launch and capture on one leaf. A link between two leaves carries
# their skew and was the main reason for hold buffers on the shift paths.

set block [ord::get_db_block]

# Next flop of a chain, also behind buffers that placement's repair put on
# a net; the buffers passed are kept in ::chain_buffers
set chain_buffers {}
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    set found [scan_load $next]
    if {$found ne ""} {
      lappend ::chain_buffers $inst
      return $found
    }
  }
  return ""
}

proc reset_input {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Order items by nearest neighbour from a start point
proc nearest_order {items start} {
  set ordered {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set gap [distance [lindex $item 1] $here]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 0]
    set here [lindex $item 1]
  }
  return $ordered
}

# Take each chain's clock domain from the stitched record
set chain_domains [dict create]
set channel [open $build_dir/scan_chains.txt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\S+) \d+$} $line -> chain domain]} {
    dict set chain_domains $chain $domain
  }
}
close $channel
if {[dict size $chain_domains] != $scan_chains} {
  error "$build_dir/scan_chains.txt records [dict size $chain_domains] chains, not $scan_chains"
}

set cross_before 0
set cross_after 0
set report {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_buffer [$block findInst "scan_in_buffer_$index"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $index has no scan_in or scan_out buffer"
  }

  # Trace the chain as stitched
  set chain {}
  set net [[$in_buffer findITerm Y] getNet]
  set end_net [[$out_buffer findITerm A] getNet]
  while {1} {
    set inst [scan_load $net]
    if {$inst eq ""} {
      error "chain $index breaks after [llength $chain] flops"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq $end_net} break
    if {[llength $chain] > 100000} {
      error "chain $index does not end"
    }
  }

  # Group the flops by clock leaf net
  set leaves [dict create]
  set previous_leaf ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_before
    }
    set previous_leaf $leaf
    dict lappend leaves $leaf [list $inst [$inst getLocation]]
  }

  # Visit the leaves nearest first from scan_in, and each leaf's flops in turn
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1 0]}]
      set y [expr {$y + [lindex $member 1 1]}]
    }
    set count [llength $members]
    lappend groups [list $leaf [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  set here [$in_buffer getLocation]
  set ordered {}
  foreach leaf [nearest_order $groups $here] {
    set members [dict get $leaves $leaf]
    set flops [nearest_order $members $here]
    lappend ordered {*}$flops
    set here [[lindex $flops end] getLocation]
    incr cross_after
  }
  incr cross_after -1

  # Keep a synchronizer's first stage off the chain's end
  if {[reset_input [lindex $ordered end]] in {rst_n cfg_rst_n}} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  # Relink the chain
  set previous [[$in_buffer findITerm Y] getNet]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous
  $out_buffer setLocation {*}[[lindex $ordered end] getLocation]

  lappend report [list $index [dict get $chain_domains $index] [llength $ordered] [lmap inst $ordered { $inst getName }]]
}
puts "Scan chains reordered by clock leaf: $cross_before links between leaves before, $cross_after after"

# Remove buffers that the relinking left without loads
set removed 0
foreach inst [lsort -unique $chain_buffers] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
if {[llength $chain_buffers]} {
  puts "Scan links behind [llength [lsort -unique $chain_buffers]] buffers, $removed of them left without loads and removed"
}

# Record the chains
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains in shift order from scan_in to scan_out, written by flow/scan_reorder.tcl"
foreach entry $report {
  lassign $entry chain domain length names
  puts $channel "chain $chain $domain $length"
  foreach name $names {
    puts $channel "  $name"
  }
}
close $channel
