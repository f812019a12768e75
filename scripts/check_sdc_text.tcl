# Self-contained SDC check

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/check_sdc_text.tcl SDC FOLDER"
  exit 2
}
lassign $argv sdc folder

set channel [open $sdc r]
set lines [split [read $channel] "\n"]
close $channel

# Look for commands that read other files and for names of files
# Comments are searched too, since a library file named there is one that the
# integrator may not have.
set file_commands {source open exec load package read_sdc read_liberty read_verilog read_lef read_def read_spef include}
set file_pattern {^[A-Za-z0-9_./~-]+\.(tcl|sdc|lib|gz|lef|def|spef|v|sv|gds|odb|json|py|sh|db)$}
set faults {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {[^\s\[\]{}";]+} $line]
  set commands [regexp -all -inline {(?:^|[\[;])\s*([A-Za-z_:]+)} $line]
  foreach {match command} $commands {
    if {[string trimleft $command :] in $file_commands} {
      lappend faults "line $number runs $command: [string trim $line]"
    }
  }
  foreach word $words {
    if {![regexp $file_pattern $word]} continue
    if {[string index $word 0] in {/ ~} || ![file exists [file join $folder [file tail $word]]]} {
      lappend faults "line $number names $word, which is not in $folder"
    }
  }
}

# Report the faults
puts "Read [llength $lines] lines of $sdc"
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  puts "FAIL: $sdc is not self-contained ([llength $faults] faults)"
  exit 1
}
puts "$sdc runs no other file and names none outside $folder"
