# Hand-off constraints of one mode

source flow/stage.tcl
source flow/backend.tcl
set_thread_count $stage_threads
set mode $::env(HANDOFF_MODE)
if {![dict exists $mode_sdc $mode]} {
  error "HANDOFF_MODE is '$mode', not one of [dict keys $mode_sdc]"
}
set output $::env(HANDOFF_SDC)

# Load the slow corner alone
# With a second corner loaded, the derates on the SRAMs are also written for
# the run-time copies of their libraries, which no reader of the hand-off has.
set corner [lindex $view_corners 0]
read_corner_libraries [list $corner]
read_db $final_dir/$design.odb

# Resolve the budgets on the built tree
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# Write the constraints
set written $output.written
write_sdc $written

# Replace the writer's header
# Its first lines list the library files that were read, which lie outside
# the hand-off.
set channel [open $written r]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set first [lsearch -regexp $lines {^[^#]}]
if {$first < 0} {
  error "$written holds no constraint"
}
set channel [open $output w]
puts $channel "# Ruhr-IME $mode mode on the finished layout, with the port budgets resolved at $corner"
puts $channel [join [lrange $lines $first end] "\n"]
close $channel
file delete $written
puts "Constraints of $mode written to $output, [expr {[llength $lines] - $first}] lines"
