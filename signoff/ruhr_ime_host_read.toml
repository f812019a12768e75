# Ruhr-IME release 1.9 sign-off configuration at 900 MHz: the host read port's beat 0 waits for its line's last block, as a metal-only ECO on release 1.8's spare cells
include = ["signoff/ruhr_ime.limits.toml", "signoff/power_sources.toml"]
name = "ruhr_ime_host_read"
design = "eco/host_read_design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# Release 1.9's layout and the netlist of its RTL synthesized for 1111 ps
[files]
synth = "build/host_read/synth/ruhr_ime.v"
def = "build/host_read/final/ruhr_ime.def"
gds = "build/host_read/final/ruhr_ime.gds"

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

# The leakage target of the project at the workload
[[goal]]
figure = "leakage_power_mw"
max = 0.88

# A metal-only ECO: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted, from the plan (Release 1.9): 4 new nets of the spares'
# outputs, the net that the rewired AND3 pin leaves, which is also tapped, 4
# other tapped nets that gain a branch and 4 tie nets that the used spares free
[[goal]]
figure = "nets_rerouted"
max = 13

# Release 1.9 changes only wires and vias on M1 to M4 of release 1.8's final
# layout: every cell, the fill, ports, pins, pin order and outline stay, and
# so does every wire and via from V4 up
[frozen]
start = "build/tag_status/final/ruhr_ime.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "Release 1.9 rewires 4 of release 1.8's free spare cells with wires and vias on M1 to M4 alone, so the base layers, ports, pins, pin order, outline and every layer from V4 up are held."
