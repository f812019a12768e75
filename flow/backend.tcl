# Back-end settings and common steps

# Threads
# Detailed routing runs on eight threads and the other back-end stages on
# stage_threads, so that a repeated run gives the same database.
set route_threads 8

# Corners
# Setup is repaired at the slow corner and hold at both. The SRAM macros have
# a typical view only, which serves at every corner under the SDC's derate.
# The timer takes a library name once, so each corner after the first reads
# a run-time copy of the macro views under a name with the corner added.
set repair_corners {SS FF}
set view_corners {SS TT FF}

proc macro_libs_for {corner first} {
  if {$first} {
    return $::macro_libs
  }
  set folder $::build_dir/corner_libs
  file mkdir $folder
  set found {}
  foreach lib $::macro_libs {
    set name [file rootname [file tail $lib]]
    set copy $folder/${name}_$corner.lib
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regsub "library\\($name\\)" $text "library(${name}_$corner)" text]} {
      error "$lib does not define the library $name"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend found $copy
  }
  return $found
}

proc corner_libs {corner first} {
  set found {}
  foreach flavor $::vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend found $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
    }
    lappend found $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  concat $found [macro_libs_for $corner $first]
}

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  set first 1
  foreach corner $corners {
    foreach lib [corner_libs $corner $first] {
      read_liberty -corner $corner $lib
    }
    set first 0
  }
}

# Clock tree
# Clock wires are estimated on M5, which the router gives the trunks, and the
# tree is built from LVT buffers for a short insertion delay.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set crossing_skew_limit 30
set small_clock_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 15
set max_delay_buffers 12
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 70
set sram_clock_leads {}
set sram_buffer_delay 35
set sram_wire_weight 0.2
set sram_lead_tolerance 20
set scan_enable_fanout 64

# Repair margins
# Sign-off extracts every corner with the flow's rules plus via resistance,
# and its fast-corner hold read at most 4.8 ps below the flow's wherever the
# flow read under 60 ps, so hold is repaired to 5 ps.
set setup_margin 10
set hold_margin 5

# Fill
# Only plain fillers go in after routing, since decap cells carry M1 shapes
# that can break spacing to routed wires. Each threshold flavour has its own,
# so that a gap takes the implant of its neighbours.
set filler_cells {}
foreach tag {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Hand-off
set final_dir $build_dir/final
set views_dir $build_dir/views
set eco_dir $build_dir/eco
set eco_edits eco/*.tcl
set cell_gds [lmap tag {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set layer_tech $platform_dir/KLayout/asap7.lyt

# Modes
set mode_sdc [dict create func $func_sdc shift constraints/shift.sdc]

# Register clock latencies
# A pin's latency is the middle of its early and late rising arrival at one
# corner. Register latencies leave out macros and clock gates.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc register_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set latency [clock_arrival $pin $clock $corner]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}

proc mean_latency {clock corner} {
  set latencies [dict values [register_latencies $clock $corner]]
  if {![llength $latencies]} {
    error "no register of $clock has a rising clock arrival"
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Free the scan enable
# The functional SDC holds scan_en at 0. The flow leaves it free, so that
# repair sees the slew on its tree and the hold of the shift paths; sign-off
# still times each mode by its own SDC.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Check the constraints
# Once the clocks are propagated, the timer lists input ports that drive
# nothing as unconstrained endpoints. Those are accepted; any other gap stops
# the stage.
proc check_constraints {step} {
  set report $::build_dir/reports/check_setup_$step.rpt
  check_setup -verbose > $report
  set channel [open $report r]
  set lines [split [read $channel] "\n"]
  close $channel
  set block [ord::get_db_block]
  set gaps {}
  set listing ""
  foreach line $lines {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set listing unconstrained
      continue
    }
    if {$line eq "" || [string match {\[WARNING STA-9764\]*} $line]} continue
    if {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        puts "Input $name drives nothing"
        continue
      }
    }
    set listing ""
    lappend gaps $line
  }
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "check_setup found gaps in the constraints $step"
  }
}

# Count wiring faults
# A ring of wire on one net is redundant metal, not an open or a short, and
# the router cannot always open one that a pin closes. Rings are reported and
# every other fault counts.
proc wiring_faults {} {
  with_output_to_variable text {check_wiring -verbose}
  set faults 0
  set rings 0
  foreach line [split $text "\n"] {
    if {[regexp {^Loop } $line]} {
      incr rings
      puts "Ring of wire: [string range $line 5 end]"
    } elseif {[regexp {^(Open|Dead|Joint|Dangling|Floating)} $line]} {
      incr faults
      puts "Wiring fault: $line"
    }
  }
  if {![regexp {check_wiring: (\d+) faults} $text -> total]} {
    error "check_wiring gave no fault count"
  }
  if {$faults + $rings != $total} {
    error "check_wiring counted $total faults, of which $faults faults and $rings rings were read"
  }
  return $faults
}

# List the views that stream a layout
# The GDS merge reads this list. The SRAM macros have no layout in the kit
# and go into the GDS as empty black boxes.
proc json_list {items} {
  return "\[[join [lmap item $items { string cat \" $item \" }] {, }]\]"
}

proc write_layout_views {folder} {
  set channel [open $folder/layout_views.json w]
  puts $channel "\{"
  puts $channel "  \"generated_by\": \"flow/backend.tcl\","
  puts $channel "  \"def\": \"$folder/$::design.def\","
  puts $channel "  \"technology\": \"$::layer_tech\","
  puts $channel "  \"lef\": [json_list [concat $::tech_lef $::cell_lefs $::macro_lefs]],"
  puts $channel "  \"gds\": [json_list $::cell_gds],"
  puts $channel "  \"black_boxes\": [json_list $::macro_masters]"
  puts $channel "\}"
  close $channel
}

# Speed grade
# A grade other than 900 MHz names a file of its own settings, read last.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
