# 1 GHz grade settings

# Key table clock
# The key table's address and data come from cfg_clk registers, timed one clk
# period ahead. Its clock aims at the registers' mean, with no lead, so these
# paths keep the time that the common lead gives to SRAM input hold; hold
# repair buffers the inputs instead. At 900 MHz a lead of 64 ps at the tree
# stage was timed as 132 ps from the cfg_clk launch.
set sram_clock_leads {*u_key_ram* 0}
