# Patch of a hand-mapped ECO and its tap queries
# Sourced with the layout read, $block set and $patch_file naming the patch.

# Read the patch
set taps [dict create]
set gates {}
set rewires {}
set channel [open $patch_file r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "kind\t*" $line] || $line eq ""} continue
  lassign [split $line "\t"] kind name type pins meaning
  switch $kind {
    tap { dict set taps $name [list $type $pins] }
    gate { lappend gates [list $name $type $pins] }
    rewire { lappend rewires [list $name $type $pins] }
    default { error "unknown row kind '$kind' in $patch_file" }
  }
}
close $channel
puts "Patch: [dict size $taps] taps, [llength $gates] gates, [llength $rewires] rewired pins"

# Find an instance's pin
proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

# The load mux of a read-data register is the AO32 that drives its D pin
proc mux_iterm {register pin} {
  set net [[find_iterm $register D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match AO32x* [[$inst getMaster] getName]]} {
        error "the D pin of $register is driven by [[$inst getMaster] getName], not an AO32"
      }
      return [find_iterm [$inst getName] $pin]
    }
  }
  error "nothing drives the D pin of $register"
}

# The output of the one inverter that a pin's net drives
proc inverted_iterm {inst_name pin} {
  set found {}
  foreach iterm [[[find_iterm $inst_name $pin] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      lappend found [$inst findITerm Y]
    }
  }
  if {[llength $found] != 1} { error "the net on $inst_name/$pin drives [llength $found] inverters, not one" }
  return [lindex $found 0]
}

proc resolve {query_type query} {
  switch $query_type {
    pin { return [find_iterm {*}$query] }
    inverted { return [inverted_iterm {*}$query] }
    mux { return [mux_iterm {*}$query] }
    default { error "unknown query '$query_type'" }
  }
}

# Resolve the taps of a patch to nets
set tap_nets [dict create]
dict for {name entry} $taps {
  lassign $entry query_type query
  if {$query_type eq "net"} {
    lassign $query net_name master
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "tap $name: no net $net_name" }
    set driver_master {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend driver_master [[[$iterm getInst] getMaster] getName] }
    }
    if {$driver_master ne $master} { error "tap $name: $net_name is driven by '$driver_master', not $master" }
  } else {
    set net [[resolve $query_type $query] getNet]
    if {$net eq "NULL"} { error "tap $name: $query has no net" }
  }
  dict set tap_nets $name $net
}

