# Parasitics of a finished layout in OpenROAD's extractor

source flow/settings.tcl
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts their resistance
# The technology LEF has no via resistance, so each cut takes the value of
# the platform's wire table, which is in kilohms.
set channel [open $platform_dir/setRC.tcl r]
set table [read $channel]
close $channel
set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+([0-9.eE+-]+)} $table]
if {[llength $cuts] < 3} {
  error "$platform_dir/setRC.tcl gives no via resistance"
}
foreach {line layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  puts "Cut $layer: [expr {$kilohms * 1000.0}] ohm"
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
