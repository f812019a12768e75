# Floorplan and scan targets

source flow/settings.tcl

# Read the flow's layouts unless FLOORPLAN_DEF or PLACED_DEF name others
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/6_place.def"}]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "pass $text"
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

proc read_order {path} {
  set channel [open $path r]
  set pins {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pins $line
  }
  close $channel
  return $pins
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Check the settings
if {[lindex $signal_layers 0] ne "M1" || [lindex $signal_layers 1] ne "M7"} {
  fail "signal layers are $signal_layers, not M1 to M7"
} else {
  pass "signal layers M1 to M7"
}
if {$power_only_layers ne {M8 M9}} {
  fail "power-only layers are $power_only_layers, not M8 and M9"
}
if {$aspect_width != 4 || $aspect_height != 3} {
  fail "outline aspect is $aspect_width:$aspect_height, not 4:3"
}
if {$scan_chains != 16} {
  fail "settings ask for $scan_chains scan chains, not 16"
}

# Utilization at the floorplan
# The floorplan's DEF is read as text, since one session holds one design:
# its components against the library sizes, over the core that lies
# core_margin inside the die.
set db [ord::get_db]
set channel [open $floorplan_def r]
set text [read $channel]
close $channel
if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  fail "$floorplan_def has no die area"
}
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
set area 0.0
set components 0
foreach {line master} [regexp -all -inline -line {^\s+- \S+ (\S+)} $text] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} continue
  incr components
  if {[is_physical $cell]} continue
  set units [[$db getTech] getDbUnitsPerMicron]
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
}
set core_width [expr {double($die_x1 - $die_x0) / $def_units - 2 * $core_margin}]
set core_height [expr {double($die_y1 - $die_y0) / $def_units - 2 * $core_margin}]
set utilization [expr {$area / ($core_width * $core_height)}]
if {$components == 0} {
  fail "$floorplan_def holds no known cell"
} elseif {[near $utilization $core_utilization 0.01]} {
  pass [format "utilization %.1f %% at the floorplan" [expr {100 * $utilization}]]
} else {
  fail [format "utilization %.1f %% at the floorplan, not %.0f %%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# Outline of the placed design
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width > $height && [near [expr {$width / $height}] [expr {double($aspect_width) / $aspect_height}] 0.005]} {
  pass [format "outline %.2f x %.2f um, 4:3 with the long edge south" $width $height]
} else {
  fail [format "outline %.2f x %.2f um is no 4:3 rectangle with the long edge south" $width $height]
}

# Side of a macro that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro pattern $pattern matches [llength $found] macros"
    return NULL
  }
  return [lindex $found 0]
}

# Macro columns and the key table
set tolerance 0.05
foreach {patterns orient face edge} [list \
  $macro_west $macro_west_orient east west \
  $macro_east $macro_east_orient west east \
  $macro_north $macro_north_orient west north] {
  set previous_bottom [microns [$core yMax]]
  foreach pattern $patterns {
    set inst [find_macro $pattern]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name stands [$inst getOrient], not $orient"
    }
    if {[pin_side $inst] ne $face} {
      fail "$name has its pins facing [pin_side $inst], not $face"
    }
    switch $edge {
      west { set on_edge [near [microns [$box xMin]] [microns [$core xMin]] $tolerance] }
      east { set on_edge [near [microns [$box xMax]] [microns [$core xMax]] $tolerance] }
      north { set on_edge [near [microns [$box yMax]] [microns [$core yMax]] $tolerance] }
    }
    if {!$on_edge} {
      fail "$name is not on the core's $edge edge"
    }
    if {$edge ne "north" && [microns [$box yMax]] > $previous_bottom + $tolerance} {
      fail "$name is out of its column's order from the north corner"
    }
    if {$edge ne "north" && ![near [microns [$box yMax]] $previous_bottom [expr {$macro_gap + 0.1}]]} {
      fail "$name leaves a gap above it in its column"
    }
    set previous_bottom [microns [$box yMin]]
    pass "$name [$inst getOrient] on the $edge edge, pins facing [pin_side $inst]"
  }
}

# Keep-outs around the macros
# No row may reach into a macro's halo, and no cell may stand in it.
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      fail "row [$row getName] reaches into the halo of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand in macro halos"
} else {
  pass "no row or cell within $macro_halo um of a macro"
}

# Pin sides, layers and order
proc check_edge {pins edge layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set last ""
  set faults 0
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "$name is not a port"
      incr faults
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      fail "$name has [llength $bpins] pins"
      incr faults
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      fail "$name is on $layer"
      incr faults
    }
    set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$on_edge} {
      fail "$name is not on the $edge edge"
      incr faults
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$last ne "" && $x <= $last} {
      fail "$name is out of order on the $edge edge"
      incr faults
    }
    set last $x
  }
  if {!$faults} {
    pass "[llength $pins] pins in order on the $edge edge, on [join $layers { and }]"
  }
}
set south [read_order $south_pin_order]
set north [read_order $north_pin_order]
check_edge $south south $south_pin_layers
check_edge $north north $north_pin_layers
set listed [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    fail "port [$bterm getName] is in no pin order"
  }
}

# Layers of signals and supplies
set upper 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        if {[[$decoder getLayer] getName] in $power_only_layers} {
          incr upper
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    incr upper
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr upper
      }
    }
  }
}
if {$upper} {
  fail "$upper signal wires or pins above M7"
} else {
  pass "signals and pins on M7 and below"
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $power_only_layers} {
        dict set supplies [$net getName] 1
      }
    }
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  fail "M8 and M9 carry [dict keys $supplies], not VDD and VSS"
} else {
  pass "M8 and M9 carry VDD and VSS"
}

# Scan flops and chains
# Every flop is a scan flop. Once stitched, each scan_in port starts one
# chain that ends at its scan_out port.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a plain flop"
  }
  if {[string match SDF* $master]} {
    lappend flops $inst
  }
}
pass "[llength $flops] scan flops, no plain flop"

# Scan pins and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Port behind a net, back through clock gates and buffers
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set chained 0
set stitched 0
set crossings 0
set synchronizer_ends 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in port"
    continue
  }
  set loads [scan_loads [$start getNet]]
  set length 0
  set seen {}
  set ended 0
  while {1} {
    set next_flops [lsearch -all -inline -not -glob $loads scan_*]
    if {$end in $loads} {
      set ended 1
      break
    }
    if {[llength $next_flops] != 1} {
      if {$length > 0 || [llength $next_flops] > 1} {
        fail "chain $chain forks or stops after $length flops at [lmap load $next_flops { $load getName }]"
      }
      break
    }
    set next [lindex $next_flops 0]
    if {[dict exists $seen [$next getName]]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set seen [$next getName] 1
    incr length
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  if {$length == 0 && !$ended} continue
  incr stitched
  set clocks [lsort -unique [lmap name [dict keys $seen] { source_port [[[$block findInst $name] findITerm CLK] getNet] }]]
  if {[llength $clocks] != 1} {
    fail "chain $chain crosses between clocks $clocks"
    incr crossings
  }
  if {$length > 0 && [source_port [[$next findITerm D] getNet]] in {rst_n cfg_rst_n}} {
    fail "chain $chain ends on the synchronizer stage [$next getName]"
    incr synchronizer_ends
  }
  if {$ended} {
    incr chained $length
  } else {
    fail "chain $chain does not reach $end"
  }
}
if {$stitched == 0} {
  fail "the scan chains are not stitched"
} elseif {$stitched != $scan_chains || $chained != [llength $flops]} {
  fail "$stitched chains hold $chained of [llength $flops] scan flops"
} else {
  pass "$scan_chains chains hold all [llength $flops] scan flops"
}
if {$stitched && !$crossings && !$synchronizer_ends} {
  pass "each chain on one clock, none ending on a synchronizer's first stage"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
