Trial size: ROUND_UNITS 1, 2 and 3
==================================

The first complete RTL was synthesized and placed at all three sizes to set ROUND_UNITS. Each build ran ``make place ROUND_UNITS=N BUILD=build/trial/ruN`` at commit 9ab917d (the RTL) with the flow of that day, at the slow corner, on estimated wires with ideal clocks. The outline follows each size's own cell area at 53% starting utilization, so the utilization after placement is the same for all three.

.. list-table::
   :header-rows: 1

   * - ROUND_UNITS
     - Synthesized cells
     - Registers
     - Placed cells
     - SLVT share
     - Utilization
     - WNS (ps)
     - Round loops (ps)
   * - 1
     - 46,227
     - 11,233
     - 50,570
     - 1.7%
     - 57.9%
     - +39.7
     - +51.2
   * - 2
     - 55,828
     - 12,627
     - 61,046
     - 2.4%
     - 58.0%
     - +43.6
     - +64.4
   * - 3
     - 69,208
     - 14,021
     - 74,474
     - 2.8%
     - 57.9%
     - +35.6
     - +35.6

The core's own testbench measured the 2:1 mix at 23.3, 13.4 and 11.5 cycles per line and the uncontended read latency at 44, 24 and 24 cycles for one, two and three units.

ROUND_UNITS = 1 comes nearest the planned 50,000 placed cells, but it carries 23.3 cycles per line and 44 cycles of latency, and the exit criteria require one line every 16 cycles and the 25-cycle bound. The requirements call the cell figures estimates, so the size is set to ROUND_UNITS = 2, the smallest that meets the throughput and latency targets. It places about 61,000 cells, 22% over the estimate. The difference against the architecture's 56,000 comes mostly from the write buffer's 64 line hashes and their compare (about 5,300 cells) and a second write-staging entry (about 700 registers) that took the 2:1 mix from 14.7 to 13.4 cycles per line. Registers kept from merging for the equivalence checks add about 5%.

The same run gives the outline at ROUND_UNITS = 2: 8,607 um2 of synthesized cells and 6,434 um2 of macros give a core of 195.3 x 145.3 um and a die of 199.6 x 149.6 um at 53%. The flow computes the outline from the synthesized area until RTL freeze, when it is fixed.
