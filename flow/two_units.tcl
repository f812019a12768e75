# Two-unit derivative settings
# Read last, after release 1.0's settings and the back end's, by every
# layout session of the derivative (GRADE_SETTINGS names this file).

# Outline
# Fixed from the derivative's own synthesis, 8,842.3 um2 of cells and
# 6,433.9 um2 of macros, at the starting utilization of 53% by the plan's
# formula, 4:3 with the long edge south, snapped to sites and rows. The
# floorplan still prints the size that the current netlist would give.
set frozen_core_width 196.776
set frozen_core_height 146.610

# Round unit regions
# Unit 0 of each direction serves the even blocks (byte lanes 0 to 15, the
# west half) and unit 1 the odd blocks (lanes 16 to 31, the east half). Each
# half's pair stands midway between its macro column and the key table. The
# decrypt unit lies beside the key table, since the key table's read data
# enters both decrypt units unregistered in a read's first load cycle, and
# the encrypt unit below it. 36 um boxes leave 7.4 um of rows beyond the
# halos in front of the read tracker's and the key table's pins. The
# layout keeps the backslashes of the netlist's escaped names.
set unit_regions {
  decrypt_0 {*g_round\\\[0\\\].u_dec_unit.*}
  encrypt_0 {*g_round\\\[0\\\].u_enc_unit.*}
  decrypt_1 {*g_round\\\[1\\\].u_dec_unit.*}
  encrypt_1 {*g_round\\\[1\\\].u_enc_unit.*}
}
set unit_region_columns {
  decrypt_0 west
  encrypt_0 west
  decrypt_1 east
  encrypt_1 east
}
set region_width 36.0
set unit_region_clearance 7.0

# Clock tree leaf clusters
# The derivative has about 13,600 registers. Leaves of at most 20 sinks
# within 40 um aim the clock-pin slew at SS at or under the plan's 48 ps,
# which the clock measurement holds at every corner.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40}

# SRAM clocks
# The SRAMs' clock pins stand at the macros' north ends. With the common
# weight of 0.2 ps/um the tree stage fed three SRAM clock buffers from one
# leaf net with 175 um of wire, and 48 um of wire after two of the buffers
# took the key table's and the even write buffer's clock pins to 51.7 ps at
# SS. A weight of 0.6 ps/um takes tree nets nearer to each SRAM. The corner
# between the even write buffer and the key table holds few clk registers,
# so that SRAM's buffer still stood 49 um from its pin (51.9 ps); each
# buffer now stands 85% of the way from its net to the pin.
set sram_wire_weight 0.6
set sram_buffer_share 0.85

# cfg_clk tree aim
# The clk tree spreads over about 56 ps at SS, and aimed at its mean the
# cfg_clk tree left 30.3 ps of skew on one crossing path. It aims at the
# middle of the crossing clk registers instead.
set cfg_clk_aim crossing
