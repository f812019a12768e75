# Shared stage steps

source flow/settings.tcl

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Wire values
# The platform's table leaves M8 and M9 without resistance, which stops the
# drop analysis, so they get the extraction rules' values.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Spare cells
# Release 1.7's spare stage names every cell of its groups so. They keep
# their place, size and flavour through every later stage.
set spare_pattern spare_*

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found {}
  foreach inst [find_instances $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Check the macros
# Every macro must be placed and fixed inside the core, apart from the
# others, in the orientation of its group.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [find_macros]
  set planned 0
  foreach {patterns orient} [list $::macro_west $::macro_west_orient $::macro_east $::macro_east_orient $::macro_north $::macro_north_orient] {
    foreach pattern $patterns {
      incr planned
      foreach inst [find_instances $pattern] {
        if {[[$inst getMaster] isBlock] && [$inst getOrient] ne $orient} {
          error "[$inst getName] stands [$inst getOrient], not $orient"
        }
      }
    }
  }
  if {[llength $macros] != $planned} {
    error "expected $planned macros, found [llength $macros]"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      error "[$inst getName] is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
    puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tool hooks
# The make include names a folder of per-stage hooks for the tool that runs
# the stage; a stage without a hook runs as written.
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook $::env(FLOW_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc write_status {text} {
  set channel [open $::build_dir/STATUS.txt a]
  puts $channel "[clock format [clock seconds] -format {%H:%M:%S}] $text"
  close $channel
  puts "STATUS: $text"
}
