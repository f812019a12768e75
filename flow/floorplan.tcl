# Floorplan

source flow/stage.tcl
set_thread_count $stage_threads
write_status "floorplan: start"

read_physical_views
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design

# Measure the cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline
# The die is aspect_width by aspect_height units of k, the core lies
# core_margin inside it, and the core holds cells and macros at the starting
# utilization: (4k - 2m)(3k - 2m) = area. Core sides then snap to whole rows
# and sites.
set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
set a [expr {double($aspect_width * $aspect_height)}]
set b [expr {-2.0 * $core_margin * ($aspect_width + $aspect_height)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_needed}]
set k [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($aspect_width * $k - 2.0 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect_height * $k - 2.0 * $core_margin) / $row_height) * $row_height}]
puts [format "Outline the netlist would give: core %.2f x %.2f um" $core_width $core_height]
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Align macro pins with the routing tracks
# fakeram pins sit on M4 at a 0.048 um pitch. Column macros keep them on the
# M4 tracks; a turned key table would put them under the M5 tracks that
# leave it southwards.
proc snap_to_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc pin_offset {inst axis} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {$axis eq "x"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set origin [lindex [$inst getLocation] 0]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set origin [lindex [$inst getLocation] 1]
    }
    return [microns [expr {$centre - $origin}]]
  }
  error "[$inst getName] has no signal pin"
}

proc place_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc footprint {inst orient} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Place the west column from the north corner, pins facing east
set top $core_top
set west_edge $core_left
foreach pattern $macro_west {
  set inst [find_macro $pattern]
  lassign [footprint $inst $macro_west_orient] width height
  set y [expr {floor(($top - $height) / 0.048) * 0.048}]
  place_at $inst $core_left $y $macro_west_orient
  set top [expr {$y - $macro_gap}]
  set west_edge [expr {max($west_edge, $core_left + $width)}]
}

# Place the east column from the north corner, pins facing west
set top $core_top
set east_edge $core_right
foreach pattern $macro_east {
  set inst [find_macro $pattern]
  lassign [footprint $inst $macro_east_orient] width height
  set x [expr {$core_right - $width}]
  set y [expr {floor(($top - $height) / 0.048) * 0.048}]
  place_at $inst $x $y $macro_east_orient
  set top [expr {$y - $macro_gap}]
  set east_edge [expr {min($east_edge, $x)}]
}

# Place the key table on the north edge between the columns
foreach pattern $macro_north {
  set inst [find_macro $pattern]
  lassign [footprint $inst $macro_north_orient] width height
  set x [expr {($west_edge + $east_edge - $width) / 2.0}]
  set y [expr {$core_top - $height}]
  place_at $inst $x $y $macro_north_orient
  if {$macro_north_orient in {R90 R270 MXR90 MYR90}} {
    set x [snap_to_track [expr {$x + [pin_offset $inst x]}] 0.012 0.048]
    set x [expr {$x - [pin_offset $inst x]}]
  } else {
    set y [snap_to_track [expr {$y + [pin_offset $inst y]}] 0.012 0.048]
    set y [expr {$y - [pin_offset $inst y]}]

    # Step down a track where the snap lifted it past the core
    while {$y + $height > $core_top} {
      set y [expr {$y - 0.048}]
    }
  }
  place_at $inst $x $y $macro_north_orient
}

# Check the macros
check_macros

# Cut rows around the macros and place taps
# The halo keeps cells off the macro edges, which leaves the pin escapes on M4
# and the hold buffers in front of them to the rows outside.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the outline
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
file mkdir $build_dir/reports
set channel [open $build_dir/reports/floorplan.rpt w]
puts $channel "die_width_um [format %.3f $die_width]"
puts $channel "die_height_um [format %.3f $die_height]"
puts $channel "core_width_um [format %.3f $core_width]"
puts $channel "core_height_um [format %.3f $core_height]"
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "utilization [format %.4f $utilization]"
close $channel
puts [format "Utilization at the floorplan: %.1f %%" [expr {100.0 * $utilization}]]

save_stage 2_floorplan
write_status "floorplan: done"
