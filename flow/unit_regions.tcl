# Round unit regions

# Collect a unit and the logic that serves it alone
# A cell joins when every load of its outputs is already in the unit, so the
# S-boxes, MixColumns and the load multiplexers follow their registers, and
# logic shared with other units stays free.
proc unit_members {pattern} {
  set members [dict create]
  foreach inst [find_instances $pattern] {
    if {![[$inst getMaster] isBlock]} {
      dict set members [$inst getName] $inst
    }
  }
  if {![dict size $members]} {
    error "unit pattern $pattern matches no cell"
  }

  set frontier [dict values $members]
  set waiting [dict create]
  while {[llength $frontier]} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach driver_term [$net getITerms] {
          if {![$driver_term isOutputSignal]} continue
          set driver [$driver_term getInst]
          set name [$driver getName]
          if {[dict exists $members $name]} continue
          set master [$driver getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          dict set candidates $name $driver
        }
      }
    }
    dict for {name inst} $waiting {
      dict set candidates $name $inst
    }

    set frontier {}
    set waiting [dict create]
    dict for {name inst} $candidates {
      if {[serves_only $inst $members]} {
        dict set members $name $inst
        lappend frontier $inst
      } else {
        dict set waiting $name $inst
      }
    }
  }
  return $members
}

proc serves_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Find the room between the macro columns below the key table
set block [ord::get_db_block]
set west_edge [microns [[$block getCoreArea] xMin]]
foreach pattern $macro_west {
  set west_edge [expr {max($west_edge, [microns [[[find_macro $pattern] getBBox] xMax]])}]
}
set east_edge [microns [[$block getCoreArea] xMax]]
foreach pattern $macro_east {
  set east_edge [expr {min($east_edge, [microns [[[find_macro $pattern] getBBox] xMin]])}]
}
set region_top [microns [[$block getCoreArea] yMax]]
foreach pattern $macro_north {
  set region_top [expr {min($region_top, [microns [[[find_macro $pattern] getBBox] yMin]] - $macro_halo)}]
}
set centre_line [expr {($west_edge + $east_edge) / 2.0}]
puts [format "Unit regions: centre line at x %.2f um, first region below y %.2f um" $centre_line $region_top]

# Columns of the units
# A unit stands on the centre line unless unit_region_columns puts it in the
# west or east half, where it serves that half's byte lanes alone.
proc unit_column {unit} {
  if {[info exists ::unit_region_columns] && [dict exists $::unit_region_columns $unit]} {
    set column [dict get $::unit_region_columns $unit]
    if {$column ni {centre west east}} {
      error "unit $unit has column $column, not centre, west or east"
    }
    return $column
  }
  return centre
}
set side_units {}

# Stack the units on the centre line, from the key table down
foreach {unit pattern} $unit_regions {
  set members [unit_members $pattern]
  set area 0.0
  set registers 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isSequential]} {
      incr registers
    }
  }
  # Size the box at the placement density, with room for its taps
  set height [expr {$area / (0.95 * $place_density) / $region_width}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set column [unit_column $unit]
  if {$column ne "centre"} {
    lappend side_units [list $unit $column $members $registers $area $height]
    continue
  }
  set left [expr {round(($centre_line - $region_width / 2.0) / $site_width) * $site_width}]
  set right [expr {$left + $region_width}]
  set bottom [expr {$region_top - $height}]

  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $region_top]
  set group [odb::dbGroup_create $region $unit]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "Unit region %s: %d cells (%d registers), %.1f um2, box %.2f %.2f %.2f %.2f" \
    $unit [dict size $members] $registers $area $left $bottom $right $region_top]
  set region_top $bottom
}

# Stack the units of each half
# Each half's stack stands midway between its macro column and the key
# table, in list order from the top, and must fit between their halos. It
# is centred in height on the key table's lower edge, so that the first unit
# lies beside the key table and the next below it, clear of the port band
# along the south edge.
if {[llength $side_units]} {
  set key_bottom [microns [[$block getCoreArea] yMax]]
  set key_left [microns [[$block getCoreArea] xMax]]
  set key_right [microns [[$block getCoreArea] xMin]]
  foreach pattern $macro_north {
    set box [[find_macro $pattern] getBBox]
    set key_bottom [expr {min($key_bottom, [microns [$box yMin]])}]
    set key_left [expr {min($key_left, [microns [$box xMin]])}]
    set key_right [expr {max($key_right, [microns [$box xMax]])}]
  }
  # Rows must stay free in front of the macros' pin faces for the cells
  # that serve the pins, hold buffers and clock buffers included
  if {![info exists unit_region_clearance]} {
    set unit_region_clearance 0.0
  }
  foreach {room_left room_right} [list $west_edge $key_left $key_right $east_edge] {
    if {$region_width > $room_right - $room_left - 2.0 * ($macro_halo + $unit_region_clearance)} {
      error [format "unit regions of %.1f um leave less than %.1f um of rows beside the halos between x %.2f and %.2f um" \
        $region_width $unit_region_clearance $room_left $room_right]
    }
  }
  foreach column {west east} {
    set stack {}
    set total 0.0
    foreach entry $side_units {
      if {[lindex $entry 1] eq $column} {
        lappend stack $entry
        set total [expr {$total + [lindex $entry 5]}]
      }
    }
    if {![llength $stack]} continue
    if {$column eq "west"} {
      set middle [expr {($west_edge + $key_left) / 2.0}]
    } else {
      set middle [expr {($key_right + $east_edge) / 2.0}]
    }
    set top [expr {round(($key_bottom + $total / 2.0) / $row_height) * $row_height}]
    set core_top [microns [[$block getCoreArea] yMax]]
    if {$top > $core_top} {
      error "the $column units need [format %.1f $total] um of height, more than the core has above the key table's centre"
    }
    set core_bottom [microns [[$block getCoreArea] yMin]]
    if {$top - $total < $core_bottom} {
      error "the $column units reach below the core"
    }
    puts [format "Unit regions of the %s half: centred on x %.2f um, from y %.2f um down" $column $middle $top]
    foreach entry $stack {
      lassign $entry unit column members registers area height
      set left [expr {round(($middle - $region_width / 2.0) / $site_width) * $site_width}]
      set right [expr {$left + $region_width}]
      set bottom [expr {$top - $height}]
      set region [odb::dbRegion_create $block $unit]
      odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
      set group [odb::dbGroup_create $region $unit]
      dict for {name inst} $members {
        $group addInst $inst
      }
      puts [format "Unit region %s: %d cells (%d registers), %.1f um2, box %.2f %.2f %.2f %.2f" \
        $unit [dict size $members] $registers $area $left $bottom $right $top]
      set top $bottom
    }
  }
}
