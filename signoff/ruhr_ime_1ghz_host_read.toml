# Ruhr-IME release 1.9 sign-off configuration at 1 GHz: the host read port's beat 0 waits for its line's last block, as an ECO on release 1.6 at 1 GHz
include = ["signoff/ruhr_ime_1ghz.limits.toml", "signoff/power_sources.toml", "signoff/ruhr_ime_1ghz_host_read_frozen.toml"]
name = "ruhr_ime_1ghz_host_read"
design = "eco/host_read_1ghz_design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The ECO's layout and the netlist of release 1.9's RTL
[files]
synth = "build/host_read_1ghz/synth/ruhr_ime.v"
def = "build/host_read_1ghz/final/ruhr_ime.def"
gds = "build/host_read_1ghz/final/ruhr_ime.gds"

# The func SDC takes the grade's period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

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

# ECO targets, from the hand-mapped patch (plan, Release 1.9): its 6 gates
# added, no released cell removed, resized or moved, and 11 nets rerouted,
# the 6 nets of the new gates and the 5 tapped nets, one of which the two
# rewired pins leave
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

[[goal]]
figure = "leakage_power_mw"
max = 0.88
