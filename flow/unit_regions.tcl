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
