# Ruhr-IME slice, two round units per direction: the specification's limits at its planned size

kind = "block"
kit = "asap7"

# Planned size 50,000 placed cells at two round units; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis; all targets at the SS corner
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.2

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# Scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Host-side buses, at the line switch's far ports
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

# Sustained 2:1 read/write mix, from the workload run: one line per 16
# cycles with two round units per direction (Requirements, Size and
# throughput), with no scaling for the count
[[goal]]
figure = "cycles_per_line"
value = "bench_cycles_per_line"
max = 16

# Uncontended read-return latency, largest over all runs, with no allowance
[[goal]]
figure = "read_latency_cycles"
value = "bench_max_read_latency_cycles"
max = 25

# Built with exactly two round units per direction, as the workload run
# prints it (FIGURE round_units)
[[goal]]
figure = "round_units"
value = "bench_round_units"
min = 2
max = 2

# Outline at 53% starting utilization, 4:3: a ceiling from trial synthesis
# at two round units (about 8,800 um2 of cells and 6,434 um2 of macros give
# about 30,200 um2 of die); the outline itself follows from the derivative's
# own synthesized area
[[goal]]
figure = "die_area_um2"
max = 31000
