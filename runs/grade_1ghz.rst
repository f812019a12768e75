Release 1.4 1 GHz grade
=======================

Release 1.4 is a second speed grade of the slice, ``ruhr_ime_1ghz``: release 1.3's function at ``ROUND_UNITS = 1`` and VERSION 0x0001_0003, laid out anew for a 1000 ps ``clk`` and a 2000 ps ``cfg_clk`` in release 1.0's outline, pins and pin order (implementation plan, 1 GHz grade). ``make grade-layout`` builds it in ``build/grade_1ghz`` from release 1.3's patched sources. The layout stages are release 1.0's, with ``CLK_PERIOD_PS=1000`` and the grade's settings file ``flow/grade_1ghz.tcl`` in every session, and the last stage is release 1.2's threshold swap. No RTL change was needed.

What changed for the grade
--------------------------

* The func SDC takes ``clk``'s period from ``CLK_PERIOD_PS`` (1111 ps when unset), and ``cfg_clk``'s period and waveform and the reset bound follow it. Synthesis, the layout stages and the sign-off configuration of the grade set 1000; the 900 MHz configurations set 1111, and make keeps the variable from the shell out of every build.
* The tree stage takes a clock lead for each SRAM. The grade aims the key table's clock at the registers' mean (lead 0, against 70 ps for the other SRAMs), because r12 timed its lead as 132 ps from the ``cfg_clk`` launch, which cost the ``cfg_clk`` paths into its address and data pins that much setup.
* The tree stage stops if a pattern in ``sram_clock_leads`` names no SRAM. Run by hand on a copy of a1's placement with the pattern mistyped as ``*u_key_rom*``, it stopped with "sram_clock_leads pattern \*u_key_rom\* matches no SRAM".
* Nothing else. Outline, macro places, regions, grid, bumps, pins, tree buffers and repair margins are release 1.0's.

After these edits ``make layout eco-layout leakage-layout edge-layout`` rebuilt releases 1.0 to 1.3 from synthesis in the working build, and all four final DEFs were byte-identical to those signed off in r22 (SHA-256 compared, run b1). After the tree stage's pattern check was added, the same targets and ``make grade-layout`` reran the two tree stages, which gave the same databases, and all five final DEFs stayed byte-identical (run b2).

Attempt a1
----------

The first attempt was the only one. Synthesis for 1000 ps gave 46,461 cells (release 1.0 at 1111 ps: 46,248) and estimated the clock met with 2 ps to spare. The flow's timing at each stage, setup at SS and hold at FF, against release 1.0's run r11/r12:

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade a1, setup (ps)
     - Grade a1, hold (ps)
     - Release 1.0 at 1111 ps, setup (ps)
   * - Placement, ideal clocks (flow)
     - -51.7 (TNS -1,645), round loop -5.4
     - +26.2
     - -1.5
   * - After the tree and repair (flow)
     - +24.7
     - +6.1
     - +35.7
   * - Global routes after repair (flow), overflow 0
     - +24.1
     - +9.9
     - +27.8
   * - Routed and filled, layout tool's extraction (flow), 0 router violations
     - +23.8
     - +10.2
     - +34.6
   * - Same layout, OpenROAD's extraction (flow)
     - +30.4
     - +10.1
     - not taken
   * - After the threshold swap, OpenROAD's extraction (flow)
     - +10.0
     - +10.1
     - not applicable
   * - Sign-off, g1
     - +10.5
     - +10.1 (func and shift)
     - +49.8 (r12)

Placement read -51.7 ps with ideal clocks. The repair after the tree closed it, and the global routes read +24.1 ps, inside the plan's gate of -10 ps, so routing started without a second attempt. The layout held 3.7% SLVT before the swap. The global route had no overflowing gcell edge before or after its repair. At the tree stage the key table's clock arrived 19.4 ps after the registers' mean, the other SRAMs 51 to 95 ps ahead, and ``cfg_clk`` took 8 delay buffers and ended 6.5 ps after ``clk`` (14.2 ps at SS after routing).

The picture (``make picture-grade``, ``doc/images/layout_1ghz.png``) shows the same arrangement as release 1.0: the round units' regions on the centre line, encrypt at y = 32.30 to 54.17 um and decrypt at 12.05 to 32.30 um (release 1.0: 12.32 to 32.57 um), host and media ports along the south edge.

.. image:: ../doc/images/layout_1ghz.png
   :width: 480
   :alt: The 1 GHz grade's final layout, cells coloured by unit

Worst paths by class
--------------------

Worst setup path at SS in each class, from sign-off's one-path-per-endpoint table (``scripts/path_classes.py build/signoff/RUN/timing/func/SS/sta.tsv``). t11 is release 1.1 on release 1.0's cells at 1111 ps, before any swap; x3 is release 1.3 at 1111 ps; g1 is the grade at 1000 ps. The table holds no SRAM output path's worst (each endpoint's worst path starts elsewhere), so that class reads high in all three.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - t11, 1111 ps
     - x3, 1111 ps
     - g1, 1000 ps
   * - Round loop
     - 2,072 to 2,092
     - +62.3
     - +11.7
     - +11.6
   * - Key expansion
     - 280
     - +48.1
     - +13.0
     - +11.1
   * - Clock-gate enables
     - 97
     - +66.1
     - +20.3
     - +11.8
   * - Key table SRAM inputs
     - 138
     - +64.8
     - +9.5
     - +17.8
   * - Other SRAM inputs
     - 766
     - +125.8
     - +14.1
     - +14.7
   * - Reset inputs (one-period bound)
     - 2
     - +200.2
     - +194.1
     - +77.3
   * - ``host_rdata_ready``
     - 138 to 306
     - +56.3
     - +11.0
     - +10.5
   * - Other input ports
     - 1,437 to 1,589
     - +104.6
     - +11.3
     - +14.5
   * - Output ports
     - 629
     - +216.0
     - +215.7
     - +86.8
   * - AXI4-Lite port registers
     - 942 to 955
     - +244.3
     - +244.1
     - +90.4
   * - Other ``clk`` registers
     - 18,868 to 18,912
     - +39.1
     - +10.1
     - +10.7

The swap of releases 1.2 and 1.3 had already brought every class of release 1.0's layout down to about 10 ps at 1111 ps; the grade sits at the same wall at 1000 ps. The key table's inputs gained from the lead: +17.8 ps at 1000 ps against +9.5 ps at 1111 ps. Hold at FF is +10.1 ps (release 1.3: +8.5 ps).

Threshold flavours
------------------

The swap (``flow/vt_swap.tcl``, 13 batches from 400 to 12 ps) changed 5,213 masters and moved no cell. Before and after it, by class (``make grade-census``) and by unit (``make grade-units``):

.. list-table::
   :header-rows: 1

   * - Cells
     - SLVT before
     - LVT before
     - SLVT after
     - LVT after
     - RVT after
   * - Logic
     - 2,073
     - 5,228
     - 291
     - 2,177
     - 36,629
   * - Scan flops
     - 40
     - 308
     - 30
     - 259
     - 11,847
   * - Clock tree (kept)
     - 0
     - 802
     - 0
     - 802
     - 97
   * - Hold and port buffers
     - 9
     - 29
     - 2
     - 1
     - 4,542
   * - All, of 56,677
     - 2,122 (3.74%)
     - 6,367
     - 323 (0.57%)
     - 3,239
     - 53,115

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT, LVT before
     - SLVT, LVT after
   * - Round encrypt
     - 6,231
     - 256, 1,469
     - 52, 778
   * - Round decrypt
     - 6,154
     - 148, 1,762
     - 23, 903
   * - Key table logic
     - 2,863
     - 204, 659
     - 134, 401
   * - Host port
     - 8,423
     - 362, 384
     - 25, 81
   * - Write encrypt, merge
     - 9,949
     - 267, 140
     - 6, 18
   * - Front end, hazards
     - 6,508
     - 261, 322
     - 24, 63
   * - Write buffer
     - 3,963
     - 216, 320
     - 19, 56
   * - Media port, read tracker, tweak path, AXI4-Lite and status
     - 11,881
     - 408, 507
     - 40, 137

What stays fast after the swap is the round units and the key table's logic, whose paths set the clock. On OpenROAD's parasitics no register read under 25 ps of setup before the swap and 347 under 15 ps after it; sign-off g1 has 75 endpoints under 15 ps at SS (release 1.3: 50). The layout before the swap is kept in ``build/grade_1ghz/layout/final``.

Leakage, power, IR and clocks
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, g1
     - Release 1.3, x3
   * - Leakage at the workload, SS (sign-off)
     - 0.8473 mW
     - 0.8406 mW
   * - Leakage at SS, flow, before and after the swap (workload at 1 GHz)
     - 1.0875 mW, 0.8579 mW
     - 0.8523 mW (flow)
   * - Power at the workload, SS (macros)
     - 38.72 mW (27.22 mW)
     - 35.28 mW (24.55 mW)
   * - Static IR drop, VDD and VSS
     - 1.29%, 1.63% (at most 3%)
     - 1.07%, 1.47%
   * - Clock-pin slew at TT (sign-off)
     - 51.8 ps (at most 60)
     - 29.3 ps
   * - Port-register skew (sign-off, worst corner)
     - 18.4 ps (at most 50)
     - 20.0 ps (at most 55.5)
   * - Crossing skew between the trees, SS, TT, FF (own measurement)
     - 22.2, 14.1, 10.8 ps (at most 30)
     - 25.5, 14.4, 11.3 ps

The plan expected 39 to 42 mW and 1.19% and 1.63% of drop. Leakage is 0.8% above release 1.3's: the grade keeps 323 SLVT and 3,239 LVT cells where release 1.3 has 314 and 2,503. The grade's tree has 899 cells where release 1.3's has 1,244, built by the same stage with the same settings on a different placement: the tree builder made 640 leaf buffers for ``clk`` with fan-outs up to 44, where it made 838 for release 1.0 with fan-outs up to 32, and reported the largest slew at a register as 89.0 ps against 47.3 ps. The clock-pin slew at TT is therefore 8.2 ps inside sign-off's limit, and the own measurement reads 59.7 ps at the sinks at SS. This is noted, not changed; a tree with more leaf buffers would need the tree builder's clustering bounded in the grade's settings and a new run from the tree stage.

Throughput and latency are release 1.3's in cycles: 26.62 cycles per line (13.31 at two units' scale, limit 16) and 44 cycles of read latency (24 after the allowance, limit 25). At 1 GHz one line takes 26.62 ns, 37.6 million lines or 2.40 GB/s of 64-byte lines per slice, against 2.16 GB/s at 900 MHz, and the read latency is 44 ns against 48.9 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
     - Leakage (mW)
   * - a1
     - 27b5692
     - ``make grade-layout grade-timing``: first and only attempt, routed with no overflow and 0 router violations, swapped
     - +10.0 (flow)
     - +10.1 (flow)
     - 0.57%
     - 0.8579 (flow)
   * - b1
     - 27b5692
     - ``make layout eco-layout leakage-layout edge-layout`` after the SDC and settings edits: releases 1.0 to 1.3 rebuilt, DEFs byte-identical to r22's
     - as r22
     - as r22
     - as r22
     - as r22
   * - b2
     - 4182ce8
     - the same and ``make grade-layout`` after the tree stage's pattern check: all five final DEFs byte-identical
     - as r22 and g2
     - as r22 and g2
     - as r22 and g2
     - as r22 and g2
   * - g1
     - dab8d44 (layout of a1)
     - whole sign-off of the grade: 29 passed, record failed (no row yet in ``runs/signoff.csv``)
     - +10.5
     - +10.1
     - 0.57%
     - 0.8473
   * - g2
     - dab8d44 (layout of a1)
     - whole sign-off of the grade with ``--record``: SIGNOFF PASS, 29 passed, 18 figures written to ``runs/signoff.csv``, all as g1
     - +10.5
     - +10.1
     - 0.57%
     - 0.8473
   * - r27
     - 3fdc952
     - ``make signoff`` from a clean checkout: all five layouts rebuilt byte for byte, SIGNOFF PASS on each, every own check passed
     - +10.5
     - +10.1
     - 0.57%
     - 0.8473
   * - r32
     - 3fdc952
     - ``signoff run --release`` on r27's build: SIGNOFF PASS, 30 checks
     - +10.5
     - +10.1
     - 0.57%
     - 0.8473

CI (``bash .ci/run`` in a fresh clone of 53f2181 with an empty HOME and the shell's PATH, beside g2) passed 20 steps, 0 failed, in 962 s, and again at 9d67742, the record of release 1.4, alone on the machine, in 825 s, the grade's function checks (248 s), placement (18 s) and early sign-off (128 s) included. A first CI run of dab8d44, which still held release 1.0's function checks, took 1,339 s beside g1, over the 20 minutes, and those checks moved to ``make signoff``.

Release 1.4 is commit 3fdc952. From a fresh clone of it with an empty build folder, ``make signoff`` (run r27) rebuilt all five configurations in 152 minutes. The four 900 MHz final DEFs equalled r22's and the grade's equalled a1's, byte for byte, and each configuration gave SIGNOFF PASS (release 1.0 29 checks, releases 1.1 to 1.3 and the grade 30, the grade's record now compared) with every own check passing. ``signoff run --release`` on that build gave SIGNOFF PASS on releases 1.0 to 1.3 (r28 to r31, 29, 30, 30 and 30 checks) and on the grade (r32, 30 checks, lock, frozen, goals and record included), and every figure in the tables above and in the README repeated.

Own checks on the grade's layout (``make own-checks-grade``): scan shift through all 16 chains passed (15 chains of 776 or 777 flops on ``clk`` and one of 491 on ``cfg_clk``), the four-state reset check passed on the RTL, the synthesized netlist and the layout's netlist, the floorplan check passed on the placement and the final layout, the SLVT share is 0.57% and utilization 60.45%, the pin table equals release 1.0's, and the equivalence check proved the final netlist equal to release 1.3's RTL (exit 0, 12 s). ``make handoff-grade`` found the LEF identical to release 1.0's and read every view back.

Hand-off
--------

``make handoff-grade`` wrote the grade's views to ``build/grade_1ghz/handoff`` and read each back in a fresh session: GDS, LEF, SS, TT and FF Liberty with the layout's leakage at each corner (0.8579, 0.6647 and 0.6572 mW, flow), netlist, SPEF, func and shift SDC, pin table and pin-order files. Against release 1.3's hand-off (``build/reset_edge/handoff``):

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.3's
     - Reason
   * - LEF
     - identical (``cmp``), and so equal to release 1.0's: 191.322 x 143.370 um, 1,322 signal pins with the same shapes, VDD and VSS
     - same outline and pins
   * - Pin table, south and north pin orders
     - identical
     - same pins
   * - Shift SDC
     - identical but for the reference pin of each clock (``u_axil_port.staged_k1[0]`` and a ``u_host_port`` block register, against ``staged_k1[112]`` and ``u_read_tracker.outstanding[0]``)
     - the budgets count from the register nearest each clock's mean arrival, which differs in a new layout
   * - Func SDC
     - the periods (1000 and 2000 ps against 1111 and 2222), the reset bound (1000 against 1111 ps) and the reference pins; nothing else
     - the grade's period
   * - GDS, netlist, SPEF, Liberty
     - differ
     - laid out anew, with timing at 1000 ps

Not checked
-----------

* Whether the line switch and the media scheduler meet their unchanged budgets at their own 1 GHz clock, which is their owners' matter (design review, row 53).
* The worst path out of each SRAM, which sign-off's timing table does not hold (see Worst paths by class).
* The grade was built once; no second attempt was needed, so the plan's attempt rule was not exercised.
* The clock tree's slew margin is smaller than release 1.3's (Leakage, power, IR and clocks); no run tried a bound on the tree builder's clustering.
