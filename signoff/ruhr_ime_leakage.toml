# Ruhr-IME release 1.2 sign-off configuration: leakage recovery by threshold swap
include = ["signoff/ruhr_ime.limits.toml", "signoff/power_sources.toml"]
name = "ruhr_ime_leakage"
design = "eco/design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The swapped layout and the netlist of release 1.1's patched RTL
[files]
synth = "build/eco/synth/ruhr_ime.v"
def = "build/leakage/final/ruhr_ime.def"
gds = "build/leakage/final/ruhr_ime.gds"

# The func SDC is read at the 900 MHz period, whatever the shell sets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships a model of the key table macro only
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Both resets are asynchronous at the ports and enter two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside the slice, synchronized in their own domains"


# The port answers only OKAY (00) and SLVERR (10)
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the AXI4-Lite port gives only OKAY and SLVERR, so bit 0 of each response is always 0"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
mode = "func"
workload = "test=workload"

# Only the cells' masters may change
# The swap starts from release 1.1's final layout and keeps every cell in
# its place, the clock tree, the logic and every wire, via and fill shape.
[frozen]
start = "build/eco/final/ruhr_ime.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a threshold swap changes only the masters of cells outside the clock tree"

# Swap targets, derived from release 1.1's census in runs/leakage_1_2.rst
[[goal]]
figure = "leakage_power_mw"
max = 0.88

[[goal]]
figure = "cells_resized"
max = 5412

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
