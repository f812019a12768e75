# Netlist of a saved layout

set layout $::env(DFT_LAYOUT)
set netlist $::env(DFT_NETLIST)

read_db $layout
write_verilog $netlist
puts "Wrote $netlist from $layout"
