# Ruhr-IME release 1.5 sign-off configuration: release 1.3's function with two round units per direction, laid out anew at 900 MHz
include = ["signoff/ruhr_ime_two_units.limits.toml", "signoff/power_sources_two_units.toml"]
name = "ruhr_ime_two_units"
design = "design_two_units.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The derivative's layout and the netlist of its RTL
[files]
synth = "build/two_units/layout/synth/ruhr_ime.v"
def = "build/two_units/final/ruhr_ime.def"
gds = "build/two_units/final/ruhr_ime.gds"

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

# The derivative keeps release 1.3's ports and their order on each edge; its
# outline and pin positions are its own
[frozen]
start = "build/reset_edge/final/ruhr_ime.def"
keep = ["ports", "pin_order"]
reason = "The two-unit derivative is laid out anew in a larger outline of its own, so only the ports and their order on each edge are held from release 1.3."
