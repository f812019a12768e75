# Cells added after placement

source flow/stage.tcl

set placed_db $build_dir/6_place.odb
if {[info exists ::env(ADDED_CELLS_PLACED)]} {
  set placed_db $::env(ADDED_CELLS_PLACED)
}
set final_db $build_dir/final/$design.odb
if {[info exists ::env(ADDED_CELLS_FINAL)]} {
  set final_db $::env(ADDED_CELLS_FINAL)
}
set report $build_dir/reports/added_cells.rpt
file delete $report

# Match the repair steps by name
# Hold repair names its buffers hold<N>. The other names tell setup
# rebuffering, logic rebuilt for setup, and slew, load and wire repair apart.
set repair_names {
  setup_rebuffer {rebuffer* split*}
  setup_logic {remap*}
  design_rule {load_slew* wire* max_cap* max_length* fanout*}
}
set hold_pattern hold*

# Count standard cells alone, as the cell report does
proc is_counted {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc area_of {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Read the placed cells
read_libraries
puts "Reading the placed layout $placed_db"
read_db $placed_db
set placed_block [[ord::get_db_block] getName]
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_counted $master]} continue
  dict set placed [$inst getName] [list [$master getName] [area_of $master]]
}

# Read the final layout in its place
# A session holds one block, so the placed one is dropped first.
odb::dbChip_destroy [[ord::get_db] getChip]
puts "Reading the final layout $final_db"
read_db $final_db
set block [ord::get_db_block]
if {[$block getName] ne $placed_block} {
  error "the final layout is of [$block getName], the placed one of $placed_block"
}

# Sort cells into added, kept and resized
set added {}
set kept 0
set final_count 0
set resized 0
set threshold_swaps 0
set resized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_counted $master]} continue
  incr final_count
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend added $inst
    continue
  }
  incr kept
  lassign [dict get $placed $name] old_master old_area
  if {$old_master ne [$master getName]} {
    incr resized
    set resized_area [expr {$resized_area + [area_of $master] - $old_area}]
    regsub {_(R|L|SL)$} $old_master {} old_base
    regsub {_(R|L|SL)$} [$master getName] {} new_base
    if {$old_base eq $new_base} {
      incr threshold_swaps
    }
  }
}
set removed [expr {[dict size $placed] - $kept}]
set removed_area 0.0
dict for {name entry} $placed {
  if {[$block findInst $name] eq "NULL"} {
    set removed_area [expr {$removed_area + [lindex $entry 1]}]
  }
}
puts "Placed [dict size $placed] cells, final $final_count: [llength $added] added, $removed removed, $resized resized"

# Stop on layouts of two netlists
if {$kept < 0.9 * [dict size $placed]} {
  error "only $kept of the [dict size $placed] placed cells are in the final layout, so the two are not of one run"
}

# Trace the clock network
# Every buffer, inverter and clock gate from the clock ports on is part of
# the tree, the SRAM clock buffers and the cfg_clk delay chain included.
set lib_views [dict create]
proc view_of {master} {
  if {![dict exists $::lib_views $master]} {
    set cells [get_lib_cells -quiet */$master]
    dict set ::lib_views $master [expr {[llength $cells] ? [lindex $cells 0] : "NULL"}]
  }
  dict get $::lib_views $master
}

proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return 1
  }
  set view [view_of [$master getName]]
  expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}
}

set clock_cells [dict create]
set nets {}
foreach port {clk cfg_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || ![passes_clock $inst]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Clock network: [dict size $clock_cells] buffers, inverters and gates"

# Name the path class of a hold buffer
# The endpoints in its fan-out give the class, in the order below. A buffer
# that reaches only register data pins belongs to a port path when every
# startpoint of its fan-in is a port.
proc hold_class {inst} {
  set name [$inst getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_pins $name/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set kinds {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      dict set kinds port_output 1
      continue
    }
    set end_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set pin_name [get_property $pin lib_pin_name]
    if {[[$end_inst getMaster] isBlock]} {
      dict set kinds sram_input 1
    } elseif {$pin_name eq "SI"} {
      dict set kinds scan_shift 1
    } elseif {$pin_name eq "SE"} {
      dict set kinds scan_enable 1
    } else {
      dict set kinds register 1
    }
  }
  if {![dict size $kinds]} {
    error "hold buffer $name reaches no timing endpoint"
  }
  if {[dict size $kinds] > 1} {
    incr ::hold_mixed
  }
  foreach kind {sram_input scan_shift scan_enable port_output} {
    if {[dict exists $kinds $kind]} {
      return $kind
    }
  }
  foreach pin [get_fanin -to $input -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      return register
    }
  }
  return port_input
}

# Sort the added cells into classes
set classes {
  clock_tree hold_scan_shift hold_scan_enable hold_sram_input hold_register
  hold_port_input hold_port_output port_buffer setup_rebuffer setup_logic
  design_rule tie other
}
foreach class $classes {
  set counts($class) 0
  set areas($class) 0.0
}
set hold_mixed 0
set added_area 0.0
foreach inst $added {
  set name [$inst getName]
  set master [$inst getMaster]
  set view [view_of [$master getName]]
  set buffer [expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}]
  set class other
  if {[string match TIE* [$master getName]]} {
    set class tie
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_tree
  } elseif {[string match $hold_pattern $name]} {
    set class hold_[hold_class $inst]
  } else {
    dict for {repair patterns} $repair_names {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set class $repair
        }
      }
    }
    if {$class eq "other" && $buffer && [on_port_net $inst]} {
      set class port_buffer
    }
  }
  incr counts($class)
  set areas($class) [expr {$areas($class) + [area_of $master]}]
  set added_area [expr {$added_area + [area_of $master]}]
}
if {$counts(clock_tree) == 0} {
  error "no clock tree cell was added, so $placed_db is not from before the clock tree"
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "placed_layout $placed_db"
puts $channel "final_layout $final_db"
puts $channel "placed_cells [dict size $placed]"
puts $channel "final_cells $final_count"
puts $channel [format "added %d %.1f" [llength $added] $added_area]
puts $channel [format "removed %d %.1f" $removed $removed_area]
puts $channel [format "net_added %d %.1f" [expr {[llength $added] - $removed}] [expr {$added_area - $removed_area}]]
puts $channel "# class cells area_um2"
foreach class $classes {
  puts $channel [format "%s %d %.1f" $class $counts($class) $areas($class)]
}
puts $channel "hold_reaching_two_kinds $hold_mixed"
puts $channel [format "resized %d %.1f" $resized $resized_area]
puts $channel "resized_threshold_only $threshold_swaps"
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
