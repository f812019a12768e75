# Spare set

# Read the spare set
set spare_set_file flow/spare_set.txt
if {[info exists ::env(SPARE_SET)]} {
  set spare_set_file $::env(SPARE_SET)
}
set spare_cells {}
set tie_masters [dict create]
set spare_params [dict create]
set channel [open $spare_set_file r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell {
      if {[llength $fields] != 5} { error "spare set: cannot read '$line'" }
      lappend spare_cells [lrange $fields 1 end]
    }
    tie {
      if {[llength $fields] != 3} { error "spare set: cannot read '$line'" }
      dict set tie_masters [lindex $fields 1] [lindex $fields 2]
    }
    param {
      if {[llength $fields] != 3} { error "spare set: cannot read '$line'" }
      dict set spare_params [lindex $fields 1] [lindex $fields 2]
    }
    default { error "spare set: cannot read '$line'" }
  }
}
close $channel
foreach name {prefix group_rows row_pitch_um reach_um pin_band_um macro_face_um cfg_groups} {
  if {![dict exists $spare_params $name]} {
    error "spare set: no parameter $name"
  }
  set $name [dict get $spare_params $name]
}
if {![string match $spare_pattern ${prefix}g00]} {
  error "spare prefix $prefix does not match $spare_pattern, which later stages hold"
}
set spare_prefix $prefix

# Check the masters
# Every spare is RVT, and a tie cell of each level the set names must exist.
foreach entry $spare_cells {
  lassign $entry type master count level
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spare master $master is not in the library" }
  if {![string match *_R $master]} { error "spare master $master is not RVT" }
  if {![dict exists $tie_masters $level]} { error "spare type $type needs a tie-$level cell" }
}
dict for {level master} $tie_masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "tie master $master is not in the library" }
}

