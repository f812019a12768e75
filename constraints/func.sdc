# Ruhr-IME functional mode

# Clocks
# cfg_clk is divided from the source of clk outside the slice with rising
# edges aligned, so the two clocks are timed together as one synchronous pair.
# The 1 GHz grade sets CLK_PERIOD_PS to 1000; the 900 MHz grade leaves it unset.
set clk_period 1111
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Host interface on clk
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 500 $host_inputs
set_input_delay {*}$clk_outside -min 0 $host_inputs
set_output_delay {*}$clk_outside -max 500 $host_outputs
set_output_delay {*}$clk_outside -min 0 $host_outputs

# Media interface on clk
set media_inputs [get_ports media_* -filter "direction == input"]
set media_outputs [get_ports media_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 420 $media_inputs
set_input_delay {*}$clk_outside -min 0 $media_inputs
set_output_delay {*}$clk_outside -max 420 $media_outputs
set_output_delay {*}$clk_outside -min 0 $media_outputs

# AXI4-Lite interface on cfg_clk
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Scan pins on clk
set_input_delay {*}$clk_outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$clk_outside -max 500 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n change at any time and only reach the first stage of
# their two-flop synchronizers, so they keep a one-period bound to that stage
# and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Round-unit loops
set round_loop_names {}
foreach unit {*u_enc_unit* *u_dec_unit*} {
  foreach register {round_state round_key half_state half_key sub_word} {
    lappend round_loop_names $unit.$register*
  }
}
set round_loop_registers [get_cells $round_loop_names]

# The two-stage AES loops set the clock, so their slack is reported alone.
group_path -name round_loop -from $round_loop_registers -to $round_loop_registers
