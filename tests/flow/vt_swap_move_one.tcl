# Swap stage with one cell moved

# Move one cell by its own width once the released layout is noted
# The swap stage takes its snapshot of the released cells before its first
# timing summary, so the cell moves after the snapshot, as a faulty swap
# would move it, and the stage must stop on it.
rename timing_summary released_timing_summary
proc timing_summary {label} {
  if {$label eq "Released"} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      set site [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x + $site}] $y
      puts "Moved [$inst getName] by [ord::dbu_to_microns $site] um"
      break
    }
  }
  return [released_timing_summary $label]
}
