# Spare cells

source flow/stage.tcl
set_thread_count $stage_threads
write_status "spares: start"
run_hook spares
open_stage 5_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

source flow/spare_set.tcl

# Lay out one group
# Each spare is followed by its own tie cell, and the pairs are dealt to the
# group's rows so that the rows come out about equally wide.
set pairs {}
foreach entry $spare_cells {
  lassign $entry type master count level
  for {set index 1} {$index <= $count} {incr index} {
    lappend pairs [list $type$index $type $master [dict get $tie_masters $level]]
  }
}
set row_cells {}
set row_widths {}
for {set row 0} {$row < $group_rows} {incr row} {
  lappend row_cells {}
  lappend row_widths 0
}
foreach pair [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $a 2]] getWidth] - [[[ord::get_db] findMaster [lindex $b 2]] getWidth]}
  }}} $pairs] {
  set narrowest 0
  for {set row 1} {$row < $group_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
      set narrowest $row
    }
  }
  set width [expr {[[$db findMaster [lindex $pair 2]] getWidth] + [[$db findMaster [lindex $pair 3]] getWidth]}]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + $width}]
  lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $pair]]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
puts [format "Spare group: %d spares in %d rows, %.3f um wide" [llength $pairs] $group_rows [microns $group_width]]

# Rows and what stands on them
set core [$block getCoreArea]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_dbu [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $segments]]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep-outs
# No group stands in a macro's halo, in the band behind the die-edge pins,
# where the port buffers and port registers go, or in front of an SRAM's pin
# face, where its hold buffers and clock buffer go.
set keepouts {}
set cell_free {}
foreach inst [find_macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend cell_free [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set faces [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest ""
    set best 1e18
    foreach {face distance} $distances {
      if {$distance < $best} {
        set best $distance
        set nearest $face
      }
    }
    dict incr faces $nearest
  }
  set face ""
  set most 0
  dict for {side count} $faces {
    if {$count > $most} {
      set most $count
      set face $side
    }
  }
  set depth [dbu [expr {$macro_halo + $macro_face_um}]]
  switch -- $face {
    west  { lappend keepouts [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    south { lappend keepouts [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
  }
  puts [format "Macro %s: pins face %s (%d of them)" [$inst getName] $face $most]
}
set band [dbu $pin_band_um]
set pin_spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set edge [expr {[$box yMin] <= [$core yMin] ? "south" : ([$box yMax] >= [$core yMax] ? "north" : "")}]
    if {$edge eq ""} continue
    if {![dict exists $pin_spans $edge]} {
      dict set pin_spans $edge [list [$box xMin] [$box xMax]]
    }
    lassign [dict get $pin_spans $edge] low high
    dict set pin_spans $edge [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  }
}
dict for {edge span} $pin_spans {
  lassign $span low high
  if {$edge eq "south"} {
    lappend keepouts [list $low [$core yMin] $high [expr {[$core yMin] + $band}]]
  } else {
    lappend keepouts [list $low [expr {[$core yMax] - $band}] $high [$core yMax]]
  }
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Fit a group with its lower-left corner near a point
# The group takes group_rows rows from the base row up, and in each row its
# cells from x on, stepping over taps. Returns the cells' places or nothing.
proc fit_group {base x} {
  set places {}
  set box [list 1e18 1e18 -1e18 -1e18]
  for {set row 0} {$row < $::group_rows} {incr row} {
    set y [expr {$base + $row * $::row_dbu}]
    if {![dict exists $::segments $y]} { return {} }
    set segment {}
    foreach candidate [dict get $::segments $y] {
      lassign $candidate left right orient
      if {$x >= $left && $x < $right} {
        set segment $candidate
      }
    }
    if {![llength $segment]} { return {} }
    lassign $segment row_left row_right orient
    set cursor [expr {$row_left + (($x - $row_left) / $::site_dbu) * $::site_dbu}]
    set occupied [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach pair [lindex $::row_cells $row] {
      foreach master [lrange $pair 2 3] {
        set width [[[ord::get_db] findMaster $master] getWidth]
        set moved 1
        while {$moved} {
          set moved 0
          foreach span $occupied {
            lassign $span left right
            if {$cursor < $right && $left < $cursor + $width} {
              set cursor [expr {$row_left + (($right - $row_left + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
              set moved 1
            }
          }
        }
        if {$cursor + $width > $row_right} { return {} }
        lappend places [list $master $cursor $y $orient]
        lset box 0 [expr {min([lindex $box 0], $cursor)}]
        lset box 1 [expr {min([lindex $box 1], $y)}]
        lset box 2 [expr {max([lindex $box 2], $cursor + $width)}]
        lset box 3 [expr {max([lindex $box 3], $y + $::row_dbu)}]
        set cursor [expr {$cursor + $width}]
      }
    }
  }
  if {[overlaps $box $::keepouts] || [overlaps $box $::cell_free] || [overlaps $box $::group_boxes]} {
    return {}
  }
  return [list $box $places]
}

# Find the legal group nearest a point, within 12 um
# Candidates are tried nearest first, the group's centre against the point.
proc place_group_near {cx cy} {
  set step [dbu 0.54]
  set radius [dbu 12.0]
  set height [expr {$::group_rows * $::row_dbu}]
  set candidates {}
  foreach y $::row_ys {
    set dy [expr {abs($y + $height / 2 - $cy)}]
    if {$dy > $radius} continue
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      set x [expr {$cx + $dx - $::group_width / 2}]
      set rough [list $x $y [expr {$x + $::group_width}] [expr {$y + $height}]]
      if {[overlaps $rough $::keepouts] || [overlaps $rough $::cell_free] || [overlaps $rough $::group_boxes]} continue
      lappend candidates [list [expr {abs($dx) + $dy}] $y $x]
    }
  }
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
    lassign $candidate distance y x
    set fit [fit_group $y $x]
    if {[llength $fit]} {
      return $fit
    }
  }
  return {}
}

# Place the groups on a diamond lattice
# Lattice points (i, j) x pitch with i + j even reach every point of the
# plane within one pitch, Manhattan. A point that falls where no group may
# stand takes the nearest legal place within 12 um, or is dropped.
set pitch [dbu $row_pitch_um]
set groups {}
set group_boxes {}
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lattice_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set dropped 0
for {set j 0} {$j <= $lattice_rows} {incr j} {
  for {set i 0} {$i <= $columns} {incr i} {
    if {($i + $j) % 2} continue
    set cx [expr {[$core xMin] + $i * $pitch}]
    set cy [expr {[$core yMin] + $j * $pitch}]
    if {$cx > [$core xMax] || $cy > [$core yMax]} continue
    set fit [place_group_near $cx $cy]
    if {![llength $fit]} {
      incr dropped
      continue
    }
    lappend groups $fit
    lappend group_boxes [lindex $fit 0]
  }
}
puts "Spare groups on the lattice: [llength $groups], $dropped lattice points with no legal place"

# Distance from a point to a group
# A group reaches a point as far as its farthest spare type, each type by its
# nearest cell, so every type of the group lies within that distance.
proc group_reach {group x y} {
  set nearest [dict create]
  foreach place [lindex $group 1] {
    lassign $place master left bottom orient
    set type [dict get $::type_of $master]
    if {$type eq "tie"} continue
    set width [[[ord::get_db] findMaster $master] getWidth]
    set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $::row_dbu / 2 - $y)}]
    if {![dict exists $nearest $type] || $distance < [dict get $nearest $type]} {
      dict set nearest $type $distance
    }
  }
  tcl::mathfunc::max {*}[dict values $nearest]
}
set type_of [dict create]
foreach entry $spare_cells {
  dict set type_of [lindex $entry 1] [lindex $entry 0]
}
dict for {level master} $tie_masters {
  dict set type_of $master tie
}
if {[dict size $type_of] != [llength $spare_cells] + [dict size $tie_masters]} {
  error "spare set: two types share a master"
}

# Sample the rows
# Every point of the rows where a logic cell may stand is sampled on a 1 um
# grid, and a group is added at the worst point until all are within reach.
set samples {}
set sample_step [dbu 1.0]
for {set y [expr {[$core yMin] + $row_dbu / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $cell_free]} continue
    lappend samples [list $x $y]
  }
}
set reach [dbu $reach_um]
proc worst_sample {} {
  set worst {}
  set worst_distance -1
  foreach sample $::samples {
    lassign $sample x y
    set best 1e18
    foreach group $::groups {
      lassign [lindex $group 0] x0 y0 x1 y1
      set rough [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$rough >= $best} continue
      set best [expr {min($best, [group_reach $group $x $y])}]
    }
    if {$best > $worst_distance} {
      set worst_distance $best
      set worst $sample
    }
  }
  list $worst $worst_distance
}
set added 0
while {1} {
  lassign [worst_sample] worst worst_distance
  if {$worst_distance <= $reach} break
  lassign $worst x y
  set fit [place_group_near $x $y]
  if {![llength $fit] || $added >= 20} {
    error [format "no spare group reaches the point %.2f %.2f um (%.2f um away)" [microns $x] [microns $y] [microns $worst_distance]]
  }
  lappend groups $fit
  lappend group_boxes [lindex $fit 0]
  incr added
  puts [format "Spare group added at %.2f %.2f um for a point %.2f um from the nearest group" [microns $x] [microns $y] [microns $worst_distance]]
}
puts [format "Spare groups: %d (%d added), farthest row point %.2f um from a full group" [llength $groups] $added [microns $worst_distance]]

# Name the groups from south-west to north-east
set groups [lsort -command {apply {{a b} {
  lassign [lindex $a 0] ax ay
  lassign [lindex $b 0] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $groups]

# Create and connect the cells
# Each spare's inputs are tied by its own tie cell, so that a later change
# frees a spare by cutting only that spare's tie net. Flip-flops keep SI on
# their own QN until the chains are stitched, take the scan enable and hang
# on the ungated clk net. Placement moves some of them to cfg_clk once the
# cfg_clk registers have their places.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create clk [[$block findBTerm clk] getNet]]
if {[dict get $clock_nets clk] eq "NULL"} { error "port clk has no net" }
if {$scan_enable eq "NULL"} { error "port scan_en has no net" }
set records {}
set index 0
foreach group $groups {
  set label [format "g%02d" $index]
  set clock clk
  set places [lindex $group 1]
  foreach {spare_place tie_place} $places {
    lassign $spare_place master x y orient
    set type [dict get $type_of $master]
    set count 1
    while {[$block findInst ${prefix}${label}_${type}_$count] ne "NULL"} { incr count }
    set name ${prefix}${label}_${type}_$count
    set spare [odb::dbInst_create $block [$db findMaster $master] $name]
    $spare setOrient $orient
    $spare setLocation $x $y
    $spare setPlacementStatus FIRM
    lassign $tie_place tie_master tie_x tie_y tie_orient
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    $tie setOrient $tie_orient
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus FIRM
    set tie_net [odb::dbNet_create $block ${name}_tied]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $tie_net
      }
    }
    set spare_clock -
    if {$type eq "dff"} {
      [$spare findITerm D] connect $tie_net
      [$spare findITerm SE] connect $scan_enable
      [$spare findITerm CLK] connect [dict get $clock_nets $clock]
      set output [odb::dbNet_create $block ${name}_qn]
      [$spare findITerm QN] connect $output
      [$spare findITerm SI] connect $output
      set spare_clock $clock
    } else {
      foreach mterm [[$spare getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$spare findITerm [$mterm getName]] connect $tie_net
        }
      }
      $spare setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend records [list $name $master $type $label $x $y $orient $spare_clock]
    lappend records [list ${name}_tie $tie_master tie $label $tie_x $tie_y $tie_orient -]
  }
  incr index
}
global_connect

# Record the spares
set channel [open $build_dir/spares.tsv w]
puts $channel "# Spare cells as placed by the spare stage, written by flow/spares.tcl, with the clocks that placement gives them (flow/spare_clocks.tcl)"
puts $channel "instance\tcell\ttype\tgroup\tx_um\ty_um\torient\tclock"
foreach record $records {
  lassign $record name master type label x y orient clock
  puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $master $type $label [microns $x] [microns $y] $orient $clock]
}
close $channel

# Report
set logic 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match $prefix* [$inst getName]]} continue
  incr logic
}
set spares [llength $records]
set channel [open $reports/spares.rpt w]
puts $channel "groups [llength $groups]"
puts $channel "spare_cells $spares"
puts $channel "tie_cells [expr {$spares / 2}]"
foreach entry $spare_cells {
  lassign $entry type master count level
  puts $channel "type $type $master [expr {$count * [llength $groups]}]"
}
puts $channel "group_width_um [format %.3f [microns $group_width]]"
puts $channel "farthest_row_point_um [format %.2f [microns $worst_distance]]"
puts $channel "synthesized_cells $logic"
puts $channel "share_of_synthesized_pct [format %.2f [expr {100.0 * $spares / ($logic + $spares)}]]"
close $channel
puts [format "Spares: %d cells in %d groups, %.2f%% of %d synthesized cells with them" \
  $spares [llength $groups] [expr {100.0 * $spares / ($logic + $spares)}] [expr {$logic + $spares}]]

save_stage 5_spares
write_status "spares: done"
