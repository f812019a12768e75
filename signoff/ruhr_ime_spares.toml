# Ruhr-IME release 1.7 sign-off configuration: release 1.6's function at 900 MHz, laid out anew with spare cells
include = ["signoff/ruhr_ime.limits.toml", "signoff/power_sources.toml"]
name = "ruhr_ime_spares"
design = "eco/power_up_design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# Release 1.7's layout and the netlist of release 1.6's RTL synthesized for 1111 ps
[files]
synth = "build/spares/layout/synth/ruhr_ime.v"
def = "build/spares/final/ruhr_ime.def"
gds = "build/spares/final/ruhr_ime.gds"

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

# Release 1.7 drops into release 1.0's site and grid: ports, pins, pin order
# and outline are release 1.0's, and M8 and M9 carry only the grid's straps
[frozen]
start = "build/flow/final/ruhr_ime.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "Release 1.7 is laid out anew with spare cells in release 1.0's outline, pins and power grid, so ports, pins, pin order, outline and the top two supply layers are held, and the cells and signal wires are new."
