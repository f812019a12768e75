# Spare map of a metal-only ECO

source flow/stage.tcl
read_db $::env(SPARE_ECO_BASE)
source flow/spare_set.tcl
set block [ord::get_db_block]
set patch_file $::env(SPARE_ECO_PATCH)
set map_file $::env(SPARE_ECO_MAP)

source flow/eco_queries.tcl

# Place of each pin on a net, other than spares
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend places [list [$box xCenter] [$box yCenter]]
  }
  return $places
}

# Free spares by type, with their places
# A spare that an earlier ECO wired drives a net, so it is left out.
set free [dict create]
foreach inst [find_instances $spare_pattern] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}g\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> type]} continue
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
  set box [$inst getBBox]
  dict lappend free $type [list $name [$box xCenter] [$box yCenter]]
}

# Places that each gate's output must reach: the pins that the patch rewires
set sinks [dict create]
foreach rewire $rewires {
  lassign $rewire gate query_type query
  set iterm [resolve $query_type $query]
  set box [[$iterm getInst] getBBox]
  dict lappend sinks $gate [list [$box xCenter] [$box yCenter]]
}

# Distance from a place to a source of a gate: a tap's nearest pin, or the
# place of an earlier gate
proc source_distance {source x y} {
  if {[dict exists $::tap_nets $source]} {
    set nearest {}
    foreach point [pin_places [dict get $::tap_nets $source]] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
  }
  if {![dict exists $::places $source]} {
    error "a gate reads $source, which is neither a tap nor an earlier gate"
  }
  lassign [dict get $::places $source] sx sy
  return [expr {abs($sx - $x) + abs($sy - $y)}]
}

# Wire length of the patch: from each gate to its sources and to the pins
# that it drives
proc patch_length {} {
  set total 0
  foreach gate $::gates {
    lassign $gate name type pins
    lassign [dict get $::places $name] x y
    foreach pin_net $pins {
      set total [expr {$total + [source_distance [lindex [split $pin_net =] 1] $x $y]}]
    }
    if {[dict exists $::sinks $name]} {
      foreach point [dict get $::sinks $name] {
        set total [expr {$total + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      }
    }
  }
  return $total
}

# Assign each gate, in the patch's order, to the nearest free spare of its
# type, then move gates to other spares of their type, or swap two of them,
# while that shortens the patch's wire
set places [dict create]
set spare_of [dict create]
foreach gate $gates {
  lassign $gate name type pins
  set best {}
  set best_cost {}
  foreach candidate [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
    lassign $candidate spare x y
    set cost 0
    foreach pin_net $pins {
      set cost [expr {$cost + [source_distance [lindex [split $pin_net =] 1] $x $y]}]
    }
    if {$best_cost eq {} || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq {}} { error "no free $type spare left for gate $name" }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set places $name [lrange $best 1 2]
  dict set spare_of $name $best
}
puts [format "First assignment: %.1f um of pin distance" [expr {[patch_length] / 1000.0}]]
set improved 1
while {$improved} {
  set improved 0
  foreach gate $gates {
    lassign $gate name type
    set before [patch_length]
    set current [dict get $spare_of $name]
    set best {}
    set best_length $before
    set others [lmap other $gates { expr {[lindex $other 1] eq $type && [lindex $other 0] ne $name ? [lindex $other 0] : [continue]} }]
    foreach candidate [concat [dict get $free $type] [lmap other $others {dict get $spare_of $other}]] {
      set holder {}
      foreach other $others {
        if {[dict get $spare_of $other] eq $candidate} { set holder $other }
      }
      dict set places $name [lrange $candidate 1 2]
      if {$holder ne {}} { dict set places $holder [lrange $current 1 2] }
      set length [patch_length]
      dict set places $name [lrange $current 1 2]
      if {$holder ne {}} { dict set places $holder [lrange $candidate 1 2] }
      if {$length < $best_length} {
        set best [list $candidate $holder]
        set best_length $length
      }
    }
    if {$best ne {}} {
      lassign $best candidate holder
      dict set places $name [lrange $candidate 1 2]
      dict set spare_of $name $candidate
      if {$holder ne {}} {
        dict set places $holder [lrange $current 1 2]
        dict set spare_of $holder $current
      } else {
        dict set free $type [concat [lsearch -all -inline -not -exact [dict get $free $type] $candidate] [list $current]]
      }
      set improved 1
    }
  }
}
puts [format "Final assignment: %.1f um of pin distance" [expr {[patch_length] / 1000.0}]]

set map {}
foreach gate $gates {
  lassign $gate name type pins
  lassign [dict get $spare_of $name] spare x y
  set cost 0
  foreach pin_net $pins {
    set cost [expr {$cost + [source_distance [lindex [split $pin_net =] 1] $x $y]}]
  }
  if {[dict exists $sinks $name]} {
    foreach point [dict get $sinks $name] {
      set cost [expr {$cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
  }
  regexp "^${spare_prefix}(g\[0-9\]+)_" $spare -> group
  lappend map [list $name $type $spare $group [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]] \
    [format %.1f [expr {$cost / 1000.0}]] $pins]
  puts [format "Gate %-16s %-6s -> %-22s %.1f um of pins" $name $type $spare [expr {$cost / 1000.0}]]
}

# Nets that the rewired pins leave
set rewired {}
foreach rewire $rewires {
  lassign $rewire gate query_type query
  set iterm [resolve $query_type $query]
  set old [[$iterm getNet] getName]
  set old_tap {}
  dict for {tap net} $tap_nets {
    if {[$net getName] eq $old} { set old_tap $tap }
  }
  if {$old_tap eq {}} { error "rewired pin $query is on $old, which is no tap of the patch" }
  lappend rewired [list $gate [[$iterm getInst] getName] [$iterm getMTerm] $old_tap $old]
}

# Write the map
set channel [open $map_file w]
puts $channel "# Generated by flow/spare_eco_map.tcl from $patch_file and $::env(SPARE_ECO_BASE_LABEL) by make $::env(SPARE_ECO_TARGET). Do not edit."
puts $channel "kind\tname\ttype\tinstance\tpin\tnet\tgroup\tx_um\ty_um\tpin_distance_um"
dict for {name net} $tap_nets {
  puts $channel "tap\t$name\t-\t-\t-\t[$net getName]\t-\t-\t-\t-"
}
foreach entry $map {
  lassign $entry name type spare group x y cost pins
  puts $channel "gate\t$name\t$type\t$spare\t[join $pins { }]\t$name\t$group\t$x\t$y\t$cost"
}
foreach entry $rewired {
  lassign $entry gate inst mterm old_tap old
  puts $channel "rewire\t$gate\t-\t$inst\t[$mterm getName]\t$old_tap=$old\t-\t-\t-\t-"
}
close $channel
puts "Wrote $map_file: [llength $map] gates on spares of [llength [lsort -unique [lmap entry $map {lindex $entry 3}]]] groups"
