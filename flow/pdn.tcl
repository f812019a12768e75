# Power grid

source flow/stage.tcl
set_thread_count $stage_threads
write_status "power grid: start"
run_hook pdn
open_stage 4_pins
set_wire_values

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the current
# across the core, M7 straps take it up to the M8 and M9 straps, which
# spread it from the bumps. Each layer joins the next, so every crossing of
# two straps of one net carries a via. The M9 pitch of 8 um and its offset
# from the core edge put two straps of each net under every 16 um bump pad
# of the 40 um lattice.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.0 -offset 1.6 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 3.84 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 3.84 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitch between the upper metals
# pdngen packs V6 and V8 cuts closer than the layout rules allow (V6 spacing
# 45 nm), so these connections get a wider cut pitch. A direct M6 to M9
# stack is avoided: the M8 straps of the other net block most of its sites,
# and its M7 landing pads break the M7 width rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAM supply pins are M4 stripes. In the columns they run east-west
# under the M5 straps. The turned key table has them north-south, so they
# join the M6 straps through a stacked via.
set upright {}
set turned {}
foreach inst [find_macros] {
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [$inst getName]
  } else {
    lappend upright [$inst getName]
  }
}
if {[llength $upright]} {
  define_pdn_grid -name macro_upright -voltage_domains CORE -macro -instances $upright -halo 1.0
  add_pdn_connect -grid macro_upright -layers {M4 M5}
}
if {[llength $turned]} {
  define_pdn_grid -name macro_turned -voltage_domains CORE -macro -instances $turned -halo 1.0
  add_pdn_connect -grid macro_turned -layers {M4 M6}
}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Bump feed points
# Bumps stand on a lattice with the first point bump_offset in from the
# die's south-west corner, VDD and VSS alternating as a checkerboard. Only a
# pad that lies wholly on the die feeds it, at points on each M9 strap of
# its net under the pad.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set half [expr {$bump_size / 2.0}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list $net_name [microns [$wire xMin]] [microns [$wire xMax]]]
    }
  }
}
set sources(VDD) {}
set sources(VSS) {}
set pads 0
for {set column 0} {$bump_offset + $column * $bump_pitch + $half <= $die_width} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch + $half <= $die_height} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    incr pads
    foreach strap [lsort -unique $straps] {
      lassign $strap strap_net left right
      if {$strap_net ne $net_name || $left < $x - $half || $right > $x + $half} continue
      foreach dy {-6.0 0.0 6.0} {
        lappend sources($net_name) [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] [expr {$y + $dy}]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {![llength $sources($net_name)]} {
    error "no bump pad feeds $net_name"
  }
}
set channel [open $build_dir/power_sources.toml w]
puts $channel "# Bump feed points on the M9 straps, written by flow/pdn.tcl"
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}
close $channel
puts "Bumps: $pads pads on the die, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"

save_stage 5_pdn
write_status "power grid: done"
