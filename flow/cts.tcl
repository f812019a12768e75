# Clock tree

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
write_status "clock tree: start"
run_hook cts

read_corner_libraries $repair_corners
open_stage 6_place
read_sdc $func_sdc
free_scan_enable
set_wire_values
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal_layer-[lindex $signal_layers 1] -clock [join $clock_layers -]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Estimate clock wires on the trunk layer
# The platform's clock wire value is about M2's; trunks run on M5.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock
# The tree is built for the registers alone, so that the tree builder puts
# the SRAMs on no macro tree of their own. They join the register tree later.
set sram_clocks {}
foreach inst [find_macros] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# Build the trees
# Without a skew bound the tree builder spends skew on timing. A layout's
# settings may add bounds on the leaf clusters in clock_tree_options.
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options
estimate_parasitics -placement

# Buffer small clocks
# The tree builder leaves a clock of ten registers or fewer on its port net.
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > 1} {
    puts "Port $port drives $sinks pins directly, buffering it"
    insert_buffer -buffer_cell $small_clock_buffer -net [$net getName] -buffer_name ${port}_root_buffer -net_name ${port}_root
  }
}

# Delay the cfg_clk tree to clk's insertion delay
# The cfg_clk tree is much smaller, so it ends early. Delay buffers between
# its port and its root bring its registers to clk's mean latency at the slow
# corner, which keeps the crossing paths between the trees within a few ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_pin [lindex [[$block findBTerm cfg_clk] getBPins] 0]
set port_box [$port_pin getBBox]
set delay_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set delay_y [expr {[microns [$port_box yMin]] - 2.0}]
# A layout's settings may aim it at the clk registers that exchange data
# with cfg_clk registers instead (cfg_clk_aim crossing): at the middle of
# their latencies, which bounds the crossing skew where the clk tree spreads
# wider than the crossing limit.
proc crossing_aim {corner} {
  set latencies {}
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1 -scenes $corner] {
      # Leave out ports, whose budgets pair them with a reference register
      if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} continue
      if {$to eq "clk"} {
        set pin [get_property $path endpoint_clock_pin]
      } else {
        set pin [get_property $path startpoint]
      }
      if {![llength $pin]} continue
      set cell [get_cells -of_objects $pin]
      if {![string match SDF* [get_property $cell ref_name]]} continue
      # Take the clock pin by object, since names with brackets do not
      # round-trip through a pattern
      set clock_pin ""
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
          set clock_pin $cell_pin
        }
      }
      if {$clock_pin eq ""} continue
      set latency [clock_arrival $clock_pin clk $corner]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
  }
  if {![llength $latencies]} {
    error "no clk register on a path to or from cfg_clk"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "Crossing clk registers: %d, latency %.1f to %.1f ps" [llength $latencies] $low $high]
  expr {($low + $high) / 2.0}
}
if {[info exists cfg_clk_aim] && $cfg_clk_aim eq "crossing"} {
  set target [crossing_aim [lindex $repair_corners 0]]
} else {
  set target [mean_latency clk [lindex $repair_corners 0]]
}
set delays 0
while {1} {
  set current [mean_latency cfg_clk [lindex $repair_corners 0]]
  puts [format "cfg_clk mean latency %.1f ps against clk's %.1f ps after %d delay buffers" $current $target $delays]
  if {$current >= $target - $clock_delay_step / 2.0} break
  if {$delays >= $max_delay_buffers} {
    error "cfg_clk stays [format %.1f [expr {$target - $current}]] ps ahead of clk after $delays delay buffers"
  }
  set port_net [[[$block findBTerm cfg_clk] getNet] getName]
  insert_buffer -buffer_cell $clock_delay_buffer -net $port_net -location [list $delay_x $delay_y] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  incr delays
  estimate_parasitics -placement
}

# Hang the SRAMs on the register tree
# Each SRAM gets a clock buffer of its own, fed from the tree net nearest to
# it among those that reach the buffer sram_clock_lead ahead of the registers'
# mean latency. The lead meets the SRAMs' 50 ps input hold with few buffers
# and costs setup only on the SRAM inputs, which have ample slack.
proc tree_of {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $found
}

# Split the long wire at an SRAM clock buffer
# Halfway between its feeding net and the SRAM pin, the buffer keeps the
# edges on both wires sharp. A layout's settings may put it nearer the pin
# (sram_buffer_share, the share of the way from the net), where the SRAM's
# edge matters more than the feeding net's.
proc place_between {buffer pin} {
  set share 0.5
  if {[info exists ::sram_buffer_share]} {
    set share $::sram_buffer_share
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance 1e18
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lassign [$iterm getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      if {$share == 0.5} {
        set middle [list [expr {($net_x + $pin_x) / 2}] [expr {($net_y + $pin_y) / 2}]]
      } else {
        set middle [list [expr {round($net_x + $share * ($pin_x - $net_x))}] [expr {round($net_y + $share * ($pin_y - $net_y))}]]
      }
    }
  }
  $buffer setLocation {*}$middle
}

# Look up an SRAM's lead
# An SRAM named in sram_clock_leads takes its own lead, the others the common one.
proc sram_lead {inst} {
  foreach {pattern lead} $::sram_clock_leads {
    if {[string match $pattern [$inst getName]]} {
      return $lead
    }
  }
  return $::sram_clock_lead
}

# Check that each listed pattern names an SRAM
# A pattern that matches nothing would leave its SRAM on the common lead.
foreach {pattern lead} $sram_clock_leads {
  set matched 0
  foreach entry $sram_clocks {
    if {[string match $pattern [[lindex $entry 0] getName]]} {
      incr matched
    }
  }
  if {!$matched} {
    error "sram_clock_leads pattern $pattern matches no SRAM"
  }
}

set corner [lindex $repair_corners 0]
set register_mean [mean_latency clk $corner]
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set want [expr {$register_mean - [sram_lead $inst] - $sram_buffer_delay}]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_score 1e18
  foreach net [lrange [tree_of [$block findNet $root_name]] 1 end] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] $root_name $corner]
    set distance 1e18
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    set score [expr {abs($arrival - $want) + $sram_wire_weight * [microns $distance]}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "the tree of $root_name has no net for [$inst getName]"
  }
  $pin connect $best

  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [$inst getName]/clk]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  place_between [[[$pin getNet] getFirstOutput] getInst] $pin
  puts [format "SRAM %s clocked from %s" [$inst getName] [$best getName]]
}

# Move early where the wire to a buffer ate the lead
# A buffer whose SRAM still arrives late takes its input from the parent net,
# one tree level earlier, as long as that brings the lead closer to its aim.
estimate_parasitics -placement
set mean [mean_latency clk $corner]
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set clock_pin [get_pins [$inst getName]/clk]
  set clock_pin_iterm [$inst findITerm clk]
  set input [[[$clock_pin_iterm getNet] getFirstOutput] getInst]
  set input [$input findITerm A]
  set lead [expr {$mean - [clock_arrival $clock_pin $root_name $corner]}]
  set aim [sram_lead $inst]
  while {$lead < $aim - $sram_lead_tolerance} {
    set net [$input getNet]
    set parent_driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$parent_driver getName]]} break
    $input disconnect
    $input connect [[$parent_driver findITerm A] getNet]
    place_between [$input getInst] $clock_pin_iterm
    estimate_parasitics -placement
    set earlier [expr {$mean - [clock_arrival $clock_pin $root_name $corner]}]
    if {abs($earlier - $aim) > abs($lead - $aim)} {
      $input disconnect
      $input connect $net
      place_between [$input getInst] $clock_pin_iterm
      estimate_parasitics -placement
      break
    }
    set lead $earlier
  }
}
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set lead [expr {$mean - [clock_arrival [get_pins [$inst getName]/clk] $root_name $corner]}]
  puts [format "SRAM %s clock arrives %.1f ps ahead of the registers' mean" [$inst getName] $lead]
}

# Link the scan chains along the tree's leaves
source flow/scan_reorder.tcl

# Hold the spare flip-flops
# Relinking the chains above stops at a dont_touch flip-flop (ODB-0370), so
# the spare stage leaves its flip-flops free and they are held here.
foreach inst [find_instances $spare_pattern] {
  $inst setDoNotTouch 1
}

# Time the built tree
set ::clock_tree_built 1
source $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
check_constraints after_clock_tree
estimate_parasitics -placement

# Check the scan enable tree
# Placement buffered scan_en, which reaches every scan flop. Every net of its
# tree must stay within the fan-out that the tree was built to.
proc scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    lappend found $loads
  }
  return $found
}

# Repair timing at both corners
# Hold is repaired with a margin, since sign-off reads the fast corner with
# minimum RC on extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
set scan_tree [scan_enable_tree]
set widest [tcl::mathfunc::max {*}$scan_tree]
puts "Scan enable tree: [llength $scan_tree] nets, at most $widest loads on a net"
if {$widest > $scan_enable_fanout} {
  error "a scan_en net drives $widest loads, over $scan_enable_fanout"
}

# Report
estimate_parasitics -placement
set channel [open $reports/cts_timing.rpt w]
foreach corner $repair_corners {
  report_clock_latency -scenes $corner -digits 1
  foreach clock {clk cfg_clk} {
    set latencies [dict values [register_latencies $clock $corner]]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $channel [format "%s_%s_latency_ps %.1f %.1f %.1f" $clock $corner $low [mean_latency $clock $corner] $high]
  }
  set setup [sta::worst_slack -max -scene $corner]
  set tns [sta::total_negative_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts $channel [format "setup_wns_%s_ps %.1f" $corner $setup]
  puts $channel [format "setup_tns_%s_ps %.1f" $corner $tns]
  puts $channel [format "hold_wns_%s_ps %.1f" $corner $hold]
  puts [format "Clock tree timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.rpt
report_design_area

save_stage 7_cts
write_status "clock tree: done"
