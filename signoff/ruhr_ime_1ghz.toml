# Ruhr-IME release 1.4 sign-off configuration: release 1.3's function at 1 GHz, laid out anew
include = ["signoff/ruhr_ime_1ghz.limits.toml", "signoff/power_sources.toml"]
name = "ruhr_ime_1ghz"
design = "design_1ghz.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The grade's layout and the netlist of release 1.3's RTL synthesized for 1000 ps
[files]
synth = "build/grade_1ghz/layout/synth/ruhr_ime.v"
def = "build/grade_1ghz/final/ruhr_ime.def"
gds = "build/grade_1ghz/final/ruhr_ime.gds"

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

# Either grade drops into the same site: the ports, pins, pin order and
# outline stay those of release 1.3, which are release 1.0's
[frozen]
start = "build/reset_edge/final/ruhr_ime.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 1 GHz grade is laid out anew inside the 900 MHz grade's outline and pins, so only ports, pins, pin order and outline are held."
