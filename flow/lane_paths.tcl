# Lane paths into the round units

# Report the worst path into each unit from each half
# A unit on the centre line serves both byte-lane halves, so its inputs come
# from registers and ports on both sides of the centre line. A unit in one
# half takes only shared registers from the other, if any. The report gives
# the worst setup path from each side, and the unit's own loop: the worst
# path from its registers to its registers.
proc lane_path_report {reports_file} {
  set block [ord::get_db_block]
  set channel [open $reports_file w]
  puts $channel "# unit half slack_ps startpoint endpoint"
  foreach {unit pattern} $::unit_regions {
    set group [$block findGroup $unit]
    if {$group eq "NULL"} {
      error "no region group $unit"
    }
    set members [dict create]
    set ends {}
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        set pin [$inst findITerm D]
        if {$pin ne "NULL"} {
          lappend ends [get_pins [$inst getName]/D]
        }
      }
    }
    set west {}
    set east {}
    set own {}
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]]} {
        if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
          lappend own [get_pins [$inst getName]/CLK]
        }
        continue
      }
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock]} continue
      if {[$inst findITerm CLK] eq "NULL"} continue
      set x [microns [lindex [$inst getLocation] 0]]
      if {$x < $::centre_line} {
        lappend west [get_pins [$inst getName]/CLK]
      } else {
        lappend east [get_pins [$inst getName]/CLK]
      }
    }
    foreach half {west east} sources [list $west $east] {
      set paths [find_timing_paths -from $sources -to $ends -path_delay max -group_path_count 1]
      if {![llength $paths]} {
        if {[unit_column $unit] eq "centre"} {
          error "no path into the $unit unit from the $half half"
        }
        puts $channel "$unit $half none - -"
        puts "Lane path into $unit from the $half half: none"
        continue
      }
      set path [lindex $paths 0]
      set slack [sta::time_sta_ui [$path slack]]
      set start [get_full_name [$path startpoint]]
      set end [get_full_name [$path pin]]
      puts $channel [format "%s %s %.1f %s %s" $unit $half $slack $start $end]
      puts [format "Lane path into %s from the %s half: %.1f ps (%s)" $unit $half $slack $start]
    }
    set paths [find_timing_paths -from $own -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      error "no path within the $unit unit"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts $channel [format "%s loop %.1f %s %s" $unit $slack [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    puts [format "Loop of %s: %.1f ps" $unit $slack]
  }
  close $channel
}
