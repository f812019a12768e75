# Synthesis script

source flow/settings.tcl
set out_dir [lindex $argv 0]
set round_units [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $stage_threads

# Libraries, slow corner first and macros last
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use

# Physical views for the wire estimate
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Registers as written
# Equivalence and the scan swap pair flops with the RTL by name, so no
# register is dropped, merged or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Design and constraints
read_rtl -top $design -parameter ROUND_UNITS=$round_units $sources
read_sdc -read_dir $sdc_helper_dir $func_sdc

# Map
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt

write_netlist $out_dir/$design.v
