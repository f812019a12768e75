# Clock tree measurement
# Run from the project root in the layout tool, once for each mode and corner:
#   CLOCK_MODE=func CLOCK_CORNER=SS <tool> -exit scripts/clock_report.tcl
# CLOCK_LAYOUT names another folder than build/flow/final with the database
# and SPEF, such as the ECO's.

source flow/stage.tcl
source flow/backend.tcl
foreach name {CLOCK_MODE CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : $final_dir}]
if {![dict exists $mode_sdc $mode] || $corner ni $view_corners} {
  error "no mode $mode or corner $corner"
}
set failures 0
set figures {}

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc figure {name value {text ""}} {
  lappend ::figures [list $name $value]
  if {$text ne ""} {
    puts $text
  }
}

# Load the layout at one corner
puts "Measuring the clock trees of $layout in mode $mode at $corner"
read_corner_libraries [list $corner]
read_db $layout/$design.odb
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $layout/$design.spef
set block [ord::get_db_block]

# Insertion delay of each tree
# Every register must see a rising clock edge; one that sees none is not
# clocked through its tree.
set latencies {}
foreach clock {clk cfg_clk} {
  set found [register_latencies $clock $corner]
  set expected 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr expected
    }
  }
  if {[dict size $found] != $expected || !$expected} {
    fail "$clock reaches [dict size $found] of $expected registers with a rising edge"
    continue
  }
  set values [dict values $found]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set latencies $clock $found
  dict set means $clock $mean
  figure ${clock}_latency_min_ps [tcl::mathfunc::min {*}$values] [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  figure ${clock}_latency_mean_ps $mean
  figure ${clock}_latency_max_ps [tcl::mathfunc::max {*}$values]
}

# Clock pin of the instance behind a pin
proc clock_pin_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [get_pins [$inst getName]/$name]
    }
  }
  return ""
}

# Skew between the trees at the crossing registers
# Each path between the two clocks pairs its launching and its capturing
# register; their latency difference is the skew that the path sees. A clock
# gate's enable is checked at the gate near the tree's root, and the SRAMs
# are clocked ahead of the registers on purpose, so paths into either are
# counted apart.
proc master_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return ""
  }
  [$inst getMaster] getName
}

set worst 0.0
set worst_pair ""
set pairs 0
set apart [dict create gate 0 macro 0]
set macro_worst 0.0
set port_paths 0
foreach {from to} {cfg_clk clk clk cfg_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -scenes $corner] {
    # A path from or to a port pairs it with its budget's reference register,
    # which the port skew below measures
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
      incr port_paths
      continue
    }
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [get_property $path endpoint_clock_pin]
    if {$launch eq "" || $capture eq ""} continue
    set launch_latency [clock_arrival $launch $from $corner]
    set capture_latency [clock_arrival $capture $to $corner]
    if {$launch_latency eq "" || $capture_latency eq ""} {
      fail "no clock arrival on the crossing from [get_full_name $launch] to [get_full_name $capture]"
      continue
    }
    set skew [expr {$capture_latency - $launch_latency}]
    if {[string match ICG* [master_of $capture]]} {
      dict incr apart gate
      continue
    }
    if {[string match fakeram* [master_of $capture]] || [string match fakeram* [master_of $launch]]} {
      dict incr apart macro
      if {abs($skew) > abs($macro_worst)} {
        set macro_worst $skew
      }
      continue
    }
    incr pairs
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
    }
  }
}
if {!$pairs} {
  fail "no path crosses between clk and cfg_clk registers"
} else {
  figure crossing_skew_ps [expr {abs($worst)}] [format "Crossing registers: %d paths, largest skew %.1f ps (%s); %d port paths left out" $pairs $worst $worst_pair $port_paths]
  figure crossing_macro_skew_ps [expr {abs($macro_worst)}] [format "Crossings into SRAMs: %d paths, largest skew %.1f ps; gating checks: %d" \
    [dict get $apart macro] $macro_worst [dict get $apart gate]]
  if {abs($worst) > $crossing_skew_limit} {
    fail [format "skew of %.1f ps between the trees exceeds %d ps" $worst $crossing_skew_limit]
  }
}

# Skew at the port registers
# Port budgets count from each clock's mean latency, so the registers on port
# paths are measured against it.
set port_clock_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
foreach clock [dict keys $latencies] {
  set offsets {}
  foreach {pin latency} [dict get $latencies $clock] {
    if {[dict exists $port_clock_pins $pin]} {
      lappend offsets [list [expr {abs($latency - [dict get $means $clock])}] $pin]
    }
  }
  if {![llength $offsets]} {
    fail "no port register on $clock"
    continue
  }
  lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] offset pin
  figure ${clock}_port_skew_ps $offset [format "%s port registers: %d, farthest %.1f ps from the mean (%s)" $clock [llength $offsets] $offset $pin]
}

# Slew at every pin of the trees
# The SDC's clock-path slew limit, if it sets one, holds at every pin that
# the clocks reach: buffers, gates and register and macro clock pins.
set slew_limit ""
set channel [open [dict get $mode_sdc $mode] r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $channel
set slowest 0.0
set slowest_pin ""
set slowest_sink 0.0
set tree_pins 0
set over_limit 0
foreach port {clk cfg_clk} {
  foreach pin [get_fanout -from [get_ports $port]] {
    incr tree_pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
    if {[get_property $pin direction] eq "input" && [regexp {^(SDF|fakeram)} [master_of $pin]]} {
      set slowest_sink [expr {max($slowest_sink, $slew)}]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over_limit
      if {$over_limit <= 10} {
        puts [format "Clock slew %.1f ps at %s" $slew [get_full_name $pin]]
      }
    }
  }
}
if {$over_limit} {
  fail "$over_limit clock tree pins exceed the slew limit of $slew_limit ps"
}
figure clock_slew_ps $slowest [format "Clock trees: %d pins, slowest edge %.1f ps at %s, limit %s" $tree_pins $slowest $slowest_pin \
  [expr {$slew_limit eq "" ? "none in the SDC" : "$slew_limit ps"}]]
figure clock_sink_slew_ps $slowest_sink [format "Register and SRAM clock pins: slowest edge %.1f ps" $slowest_sink]

# A layout's plan may bound the slew at the register and SRAM clock pins
if {[info exists ::env(CLOCK_SINK_SLEW_LIMIT_PS)]} {
  set sink_limit $::env(CLOCK_SINK_SLEW_LIMIT_PS)
  if {![string is double -strict $sink_limit]} {
    fail "CLOCK_SINK_SLEW_LIMIT_PS is '$sink_limit', not a number"
  } elseif {$slowest_sink > $sink_limit} {
    fail [format "register and SRAM clock pins reach %.1f ps, over the plan's %.1f ps" $slowest_sink $sink_limit]
  } else {
    puts [format "Register and SRAM clock pins within the plan's %.1f ps" $sink_limit]
  }
}

# Spare flip-flops against the tree
# A spare flip-flop is balanced as the other sinks when its latency lies
# within the latencies of its clock's other registers. Its skew to the
# registers within 25 um (the 20 nearest where fewer stand that close) is
# reported for the change that will use it.
set spare_spread {}
dict for {clock found} $latencies {
  set places {}
  set others {}
  dict for {pin latency} $found {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set box [$inst getBBox]
    lappend places [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $latency]
    if {![string match $spare_pattern [$inst getName]]} {
      lappend others $latency
    }
  }
  if {[llength $others] == [llength $places]} continue
  set tree_low [tcl::mathfunc::min {*}$others]
  set tree_high [tcl::mathfunc::max {*}$others]
  foreach spare $places {
    lassign $spare name x y latency
    if {![string match $spare_pattern $name]} continue
    if {$latency < $tree_low || $latency > $tree_high} {
      fail [format "spare flip-flop %s at %.1f ps lies outside the %s registers' %.1f to %.1f ps" $name $latency $clock $tree_low $tree_high]
    }
    set near {}
    foreach other $places {
      lassign $other other_name ox oy other_latency
      if {[string match $spare_pattern $other_name]} continue
      lappend near [list [expr {abs($ox - $x) + abs($oy - $y)}] $other_latency]
    }
    set near [lsort -integer -index 0 $near]
    set count 0
    foreach entry $near {
      if {[lindex $entry 0] > [dbu 25.0]} break
      incr count
    }
    set count [expr {max($count, min(20, [llength $near]))}]
    set values [lmap entry [lrange $near 0 [expr {$count - 1}]] { lindex $entry 1 }]
    set skew [expr {max($latency - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $latency)}]
    lappend spare_spread [list $skew $name $clock $count $latency]
  }
}
if {[llength $spare_spread]} {
  lassign [lindex [lsort -real -decreasing -index 0 $spare_spread] 0] skew name clock count latency
  figure spare_neighbour_skew_ps $skew [format "Spare flip-flops: %d, within their trees' register latencies; largest skew to a neighbour %.1f ps (%s on %s at %.1f ps, %d registers)" \
    [llength $spare_spread] $skew $name $clock $latency $count]
}

# Write the figures
file mkdir $build_dir/reports
set channel [open $build_dir/reports/clock_[file tail $layout]_${mode}_$corner.rpt w]
puts $channel "# Clock trees of $layout in mode $mode at $corner, written by scripts/clock_report.tcl"
foreach entry $figures {
  puts $channel [format "%s %.1f" {*}$entry]
}
puts $channel "failures $failures"
close $channel
if {$failures} {
  puts "clock_report $mode $corner: $failures failed"
  exit 1
}
puts "clock_report $mode $corner: all passed"
