# Read-back of one hand-off view

source flow/stage.tcl
set view $::env(READBACK)
set folder $::env(HANDOFF_DIR)
set faults 0

proc fault {text} {
  puts "FAIL: $text"
  incr ::faults
}

# Collect the ports of the hand-off netlist
# The declarations are read as text, so that the LEF and Liberty sessions
# read no other view.
proc netlist_ports {} {
  set netlist $::folder/$::design.v
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  if {![regexp "module $::design \\(" $text]} {
    error "$netlist holds no module $::design"
  }
  set ports {}
  foreach {line direction range name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    if {$high < $low} {
      lassign [list $low $high] high low
    }
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  if {![llength $ports]} {
    error "$netlist declares no ports"
  }
  return [lsort $ports]
}

proc compare_ports {what found} {
  set expected [netlist_ports]
  set missing {}
  foreach port $expected {
    if {$port ni $found} {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $found {
    if {$port ni $expected} {
      lappend extra $port
    }
  }
  if {[llength $missing]} {
    fault "$what lacks [llength $missing] ports of the netlist: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fault "$what has [llength $extra] ports that the netlist lacks: [lrange $extra 0 9]"
  }
}

proc link_netlist {} {
  read_physical_views
  read_libraries
  read_verilog $::folder/$::design.v
  link_design $::design
  set block [ord::get_db_block]
  puts [format "Netlist: %d instances, %d nets, %d ports" [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
}

switch -glob $view {
  lef {
    # Read the abstract with the kit's technology
    read_lef $tech_lef
    read_lef $folder/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fault "$folder/$design.lef holds no macro $design"
    } else {
      set signals {}
      set supplies {}
      set empty {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          lappend supplies [$term getName]
        } else {
          lappend signals [$term getName]
        }
        if {![llength [$term getMPins]]} {
          lappend empty [$term getName]
        }
      }
      set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
      puts [format "LEF: macro %s, class %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
        $design [$master getType] [expr {double([$master getWidth]) / $units}] \
        [expr {double([$master getHeight]) / $units}] [llength $signals] [lsort $supplies]]
      if {[$master getType] ne "BLOCK"} {
        fault "$design is of class [$master getType], not BLOCK"
      }
      if {[lsort $supplies] ne {VDD VSS}} {
        fault "the supply pins are [lsort $supplies], not VDD and VSS"
      }
      if {[llength $empty]} {
        fault "[llength $empty] pins have no shape: [lrange $empty 0 9]"
      }
      compare_ports "the LEF macro" [lsort $signals]
    }
  }

  liberty_* {
    # Read the timing model alone
    set corner [string range $view 8 end]
    set library ${design}_$corner
    read_liberty $folder/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
      fault "$folder/$library.lib holds no cell $library/$design"
    } else {
      set pins [lmap pin [get_lib_pins -quiet $library/$design/*] { get_name $pin }]
      puts [format "Liberty %s: library %s, cell %s, %d pins" $corner $library $design [llength $pins]]
      compare_ports "the $corner timing model" [lsort $pins]
    }
  }

  netlist {
    # Link the netlist on the cell and SRAM views
    link_netlist
    set block [ord::get_db_block]
    set masters {}
    set macros 0
    set scan_flops 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      dict incr masters [$master getName]
      if {[$master isBlock]} {
        incr macros
      }
      if {[string match SDF* [$master getName]]} {
        incr scan_flops
      }
    }
    set timeless {}
    foreach name [dict keys $masters] {
      if {![llength [get_lib_cells -quiet */$name]]} {
        lappend timeless $name
      }
    }
    puts [format "Netlist: %d masters, %d SRAM macros, %d scan flops" [dict size $masters] $macros $scan_flops]
    if {[llength $timeless]} {
      fault "[llength $timeless] masters have no timing model: [lrange $timeless 0 9]"
    }
    set planned [llength [concat $macro_west $macro_east $macro_north]]
    if {$macros != $planned} {
      fault "the netlist links $macros SRAM macros, not $planned"
    }
    if {!$scan_flops} {
      fault "the netlist holds no scan flop"
    }
    foreach port {scan_in scan_out} {
      set term [$block findBTerm "$port\[0\]"]
      if {$term eq "NULL" || [$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]]} {
        fault "$port\[0\] reaches no cell"
      }
    }
  }

  spef {
    # Annotate the linked netlist
    # A net that only a driver touches has no wire, so the extraction leaves
    # it out. Only unannotated nets with a load count as faults.
    link_netlist
    read_spef $folder/$design.spef
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "report_parasitic_annotation gave no counts"
    }
    set block [ord::get_db_block]
    set listed 0
    set loadless 0
    set missing {}
    foreach line [split $report "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      incr listed
      set term [$block findITerm $name]
      if {$term eq "NULL"} {
        set term [$block findBTerm $name]
      }
      if {$term eq "NULL"} {
        error "report_parasitic_annotation listed $name, which is no pin or port"
      }
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr loadless
      } else {
        lappend missing [$net getName]
      }
    }
    if {$listed != $unannotated + $partial} {
      error "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed $listed"
    }
    puts [format "SPEF: %d nets, %d drivers unannotated, of which %d drive no load; %d nets with loads unannotated, %d partly annotated" \
      [llength [$block getNets]] $unannotated $loadless [llength $missing] $partial]
    if {[llength $missing]} {
      fault "the SPEF leaves [llength $missing] nets with loads unannotated: [lrange $missing 0 9]"
    }
  }

  sdc_* {
    # Read the constraints onto the linked netlist
    # The timer only warns about a name that matches nothing, so each query
    # of the file is counted here.
    set mode [string range $view 4 end]
    link_netlist
    set unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
      rename $command ::readback_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set found [::readback_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          lappend ::unmatched "COMMAND $args"
        }
        return $found
      }]
    }
    read_sdc $folder/${design}_$mode.sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
      rename ::$command {}
      rename ::readback_$command ::$command
    }
    set clocks [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
    puts "SDC $mode: clocks [join $clocks {, }]"
    if {![llength $clocks]} {
      fault "the $mode constraints define no clock"
    }
    if {[llength $unmatched]} {
      fault "[llength $unmatched] queries of the $mode constraints match nothing: [lrange $unmatched 0 4]"
    }
  }

  default {
    error "READBACK is '$view', not lef, liberty_CORNER, netlist, spef or sdc_MODE"
  }
}

# Give the verdict
if {$faults} {
  error "read-back of $view failed with $faults faults"
}
puts "Read-back of $view passed"
