Sign-off of the frozen RTL (r4)
===============================

Run r4 built the layout of the frozen RTL (commit 67b9215) with the frozen outline and the grid with M7 straps (commit 47aae37), and judged it with ``signoff run signoff/ruhr_ime.toml -j 8 --record``. It took 29 minutes, most of it in the clocks check, and ended in SIGNOFF PASS. The testbench was being extended while the run read it, so the function checks were repeated on the committed testbench afterwards (see below).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  crossings    3 of 3 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  bench        15 of 15 items passed, 327 s
   PASS  electrical   13 of 13 items passed, 331 s
   PASS  parasitics   3 of 3 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  corners      11 of 11 items passed, 337 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  power        4 of 4 items passed, 660 s
   PASS  macros       15 of 15 items passed, 753 s
   PASS  gatesim      22 of 22 items passed, 836 s
   PASS  routing      6 of 6 items passed, 874 s
   PASS  ir           2 of 2 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  exceptions   3 of 3 items passed, 1750 s
   PASS  clocks       16 of 16 items passed, 1751 s
   PASS  constrained  19 of 19 items passed, 1751 s
   PASS  sdc          21 of 21 items passed, 1752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ruhr_ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the run recorded in ``runs/signoff.csv``, and others from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (first sign-off)
     - r4
   * - Setup slack, func, SS / TT / FF
     - +46.7 / +209.2 / +287.2 ps
     - +21.7 / +189.4 / +268.5 ps
   * - Round-unit loop group, SS
     - met
     - +43.8 ps
   * - Hold slack, func, SS / TT / FF
     - +32.7 / +22.5 / +14.7 ps
     - +33.3 / +22.5 / +15.8 ps
   * - Static IR drop, VDD / VSS
     - 9.15% / 7.70%
     - 1.20% / 1.31%
   * - DRC markers judged
     - 333
     - 0
   * - Mutants caught, all / control
     - not run
     - 28 of 30 / 18 of 20
   * - Placed cells, utilization
     - 71,644, 61.6%
     - 71,245, 61.5%
   * - Power (workload, SS)
     - 39.6 mW
     - 40.1 mW
   * - clk and cfg_clk mean arrival at SS
     - 289.0 and 281.1 ps
     - 276.7 and 268.9 ps

Setup slack fell by 25 ps against r2 because the M7 straps of the new grid take about a sixth of the M7 tracks. The project's own checks on the same layout (``make own-checks``) passed: the scan shift simulation of the final netlist (42 of 42, chains of 762 to 763 flops on clk and 485 on cfg_clk), the four-state reset check (3 of 3), the clock measurement in both modes at SS, TT and FF (12.8 ps between the two trees at the crossing registers at SS, limit 30 ps) and the cell report (SLVT 7.0% of 71,245 cells, 61.5% utilization).

The mutant draw of r4 left two survivors, 13 and 23. The testbench checks added afterwards catch 23 (the in-flight count of one way of leaving the slice) and the two survivors of an earlier draw, 90 and 102. Survivor 13 inverts bit 2 of encrypt unit 0's round tag register. That tag passes through the register once per round, ten times in all, so the inversion cancels and the unit's output tag is unchanged: no test at the ports can catch it, and sign-off did not prove it equivalent within its time limit. It stays listed as a survivor.
