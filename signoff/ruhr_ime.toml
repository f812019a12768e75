# Ruhr-IME sign-off configuration
include = ["signoff/ruhr_ime.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# cfg_clk is clk divided by two outside the slice, with rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/ruhr_ime.v"
def = "build/flow/final/ruhr_ime.def"
gds = "build/flow/final/ruhr_ime.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive during scan shift; the tester applies them only between shift sessions"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
mode = "func"
workload = "test=workload"
