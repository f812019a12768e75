# Ruhr-IME slice, 1 GHz grade: the specification's limits with a 1.0 ns core clock

kind = "block"
kit = "asap7"

# Planned size 50,000 placed cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, scaled from 900 MHz to 1 GHz; all targets at the SS corner
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.78
macro_mw.fakeram_256x128 = 3.33
macro_mw.fakeram7_128x64 = 1.33

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

# Scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Host-side buses, at the line switch's far ports; the same time as at 900 MHz
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Media-side buses
[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite, against cfg_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained 2:1 read/write mix, in cycles as at 900 MHz: one line per 16
# cycles with two round units per direction, scaling with the count.
# The workload run prints the count as FIGURE round_units.
[[goal]]
figure = "cycles_per_line_at_two_units"
value = "bench_cycles_per_line * bench_round_units / 2"
max = 16

# Uncontended read-return latency in cycles, largest over all runs: 25,
# and 20 more with one round unit per direction
[[goal]]
figure = "read_latency_less_single_unit_allowance"
value = "bench_max_read_latency_cycles - 20 * max(0, 2 - bench_round_units)"
max = 25

# The 900 MHz grade's outline, so that either grade drops into the same site
[[goal]]
figure = "die_area_um2"
max = 27800
