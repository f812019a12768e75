# Ruhr-IME scan shift mode

# Clocks
# The tester drives clk and cfg_clk at 100 MHz, rising edges aligned, and
# both are timed together as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every scan flop takes SI, and the SRAM wrappers hold their chip enables low.
set_case_analysis 1 [get_ports scan_en]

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

# Ports on clk
set clk_inputs [get_ports {host_* media_* scan_en scan_in[*] rst_n} -filter "direction == input"]
set clk_outputs [get_ports {host_* media_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports on cfg_clk
set cfg_inputs [get_ports {axil_* cfg_rst_n} -filter "direction == input"]
set cfg_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# rst_n and cfg_rst_n change at any time and only reach the first stage of
# their two-flop synchronizers, so they keep a one-period bound to that stage
# and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
