# Threshold flavours of a finished layout

# Flavour steps
# ASAP7 draws each cell in three flavours on one footprint with the same pin
# shapes. A swap goes one step at a time towards RVT.
proc vt_flavor {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

proc slower_master {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}

# Load the layout for timing
# The parasitics come in ahead of the constraints, because the port budgets
# are set against the registers' mean clock arrival when the SDC is read.
proc load_layout_timing {layout spef} {
  read_corner_libraries $::repair_corners
  read_db $layout
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

# Sort the cells into classes
# The clock tree is every cell between a clock port and the registers'
# clock pins, clock gates included. Port buffers sit on a port's own net.
# Repair names its hold buffers hold*.
proc cell_classes {} {
  set block [ord::get_db_block]
  set classes {}

  set clock_tree {}
  set nets {}
  foreach port {clk cfg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $clock_tree [$inst getName]]} continue
      if {[is_register $master] && ![string match ICG* [$master getName]]} continue
      dict set clock_tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        dict set port_buffers [$inst getName] 1
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[vt_flavor [$master getName]] eq ""} continue
    if {[$master getType] ne "CORE"} continue
    if {[dict exists $clock_tree $name]} {
      set class clock_tree
    } elseif {[is_register $master]} {
      set class scan_flop
    } elseif {[dict exists $port_buffers $name]} {
      set class port_buffer
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set class hold_buffer
    } else {
      set class logic
    }
    dict set classes $name $class
  }
  return $classes
}

# Worst setup and hold slack through a cell
# A cell's setup slack is that of its worst pin at the slow corner, so that
# a register's data inputs count, and its hold slack that of its worst
# input at the fast corner. Pins that no path reaches read as unconstrained.
proc cell_slacks {name} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    if {$direction eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  list $setup $hold
}

# Database name of a timing cell
# The database escapes the brackets of bus and generate names, the timer
# does not, and the swap keys its cells by the database's names. The top
# level, which owns the ports, has no database instance.
proc db_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  expr {$inst eq "NULL" ? "" : [$inst getName]}
}

# Delay of each cell on a path
# A cell's delay is the later arrival at its output less that at its input
# on the path. A register counts from the rising edge at its clock pin.
proc path_cell_delays {path_end} {
  set found {}
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      set time [get_property $pin arrival_max_rise]
    } else {
      set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    set inst [get_cells -quiet -of_objects $pin]
    set cell [expr {$inst eq "" ? "" : [db_name $inst]}]
    if {$cell ne "" && [lindex $previous 0] eq $cell && [get_property $pin direction] eq "output"} {
      lappend found $cell [expr {$time - [lindex $previous 1]}]
    }
    set previous [list $cell $time]
  }
  return $found
}

# Write the census
# One line for each standard cell with its class, flavour and slacks in ps.
proc write_census {file classes} {
  set channel [open $file w]
  puts $channel "instance\tmaster\tflavor\tclass\tsetup_slack_ps\thold_slack_ps"
  dict for {name class} $classes {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lassign [cell_slacks $name] setup hold
    set setup [expr {$setup >= 1e29 ? "none" : [format %.1f $setup]}]
    set hold [expr {$hold >= 1e29 ? "none" : [format %.1f $hold]}]
    puts $channel [join [list $name [$master getName] [vt_flavor [$master getName]] $class $setup $hold] \t]
  }
  close $channel
  puts "Wrote the census of [dict size $classes] cells to $file"
}

# Report the timing at both corners
proc timing_summary {label} {
  set setup [sta::worst_slack -max -scene SS]
  set tns [sta::total_negative_slack -max -scene SS]
  set hold [sta::worst_slack -min -scene FF]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "%s: setup WNS %.1f ps and TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew, %d capacitance and %d fanout violations" \
    $label $setup $tns $hold $slew $capacitance $fanout]
  list $setup $hold $slew $capacitance $fanout
}
