# Threshold share and utilization

if {![info exists slvt_share_limit]} {
  source flow/settings.tcl
}
if {[info exists ::env(SLVT_SHARE_LIMIT)]} {
  set slvt_share_limit $::env(SLVT_SHARE_LIMIT)
}

# Read the DEF named by CELLS_DEF when no design is loaded
if {[ord::get_db_block] eq "NULL"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CELLS_DEF)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Count no filler, so the figure stays the placement's utilization
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -regexp [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
    default { error "[$inst getName] is a [$master getName] of no known threshold" }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set slvt_share [expr {double([dict get $counts SLVT]) / $total}]
set utilization [expr {($cell_area + $physical_area + $macro_area) / $core_area}]

set report_name cells.rpt
if {[info exists ::env(CELLS_REPORT)]} {
  set report_name $::env(CELLS_REPORT)
}
file mkdir $build_dir/reports
set channel [open $build_dir/reports/$report_name w]
foreach line [list \
  "cells $total" \
  "lvt_cells [dict get $counts LVT]" \
  "rvt_cells [dict get $counts RVT]" \
  "slvt_cells [dict get $counts SLVT]" \
  [format "slvt_share %.4f" $slvt_share] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "tap_area_um2 %.1f" $physical_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization %.4f" $utilization]] {
  puts $channel $line
  puts "Cells: $line"
}
close $channel

if {$slvt_share > $slvt_share_limit} {
  error [format "SLVT share %.1f %% is over the limit of %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
