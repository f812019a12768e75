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
# half's pair stands midway between its macro column and the key table,
# encrypt beside the key table and decrypt below it, nearer the media and
# host pins of its lanes.
set unit_regions {
  encrypt_0 {*g_round\[0\].u_enc_unit.*}
  decrypt_0 {*g_round\[0\].u_dec_unit.*}
  encrypt_1 {*g_round\[1\].u_enc_unit.*}
  decrypt_1 {*g_round\[1\].u_dec_unit.*}
}
set unit_region_columns {
  encrypt_0 west
  decrypt_0 west
  encrypt_1 east
  decrypt_1 east
}
set region_width 48.0

# Clock tree leaf clusters
# The derivative has about 13,600 registers. Leaves of at most 24 sinks and
# an aim of 4/5 of a 50 ps sink limit, 40 ps, keep the clock-pin slew at SS
# at or under the plan's 48 ps, 12 ps inside sign-off's 60 ps.
set clock_tree_options {-sink_clustering_size 24 -max_sink_slew 50}
