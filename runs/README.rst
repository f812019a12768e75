Runs
====

Each row is one run of the flow that decided something. Timing is at SS for setup and at FF for hold, in the func mode. Figures from the flow's own reports are marked (flow); the others are sign-off's. Overflow is the global router's after its own repair passes, and DRC counts sign-off's judged markers (router markers for routed runs without a sign-off run). Cell area excludes macros, taps and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial ROUND_UNITS 1, 2, 3
     - 9ab917d
     - placement
     - +39.7, +43.6, +35.6 (flow)
     - 0
     - ideal clocks
     - not run
     - not run
     - 8,314, 9,944, 11,952
     - Trial size
   * - r1
     - 7665465, RTL in progress
     - global route; detailed route stopped (DRT-0073)
     - +16.6 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - not reached
     - not measured
     - Key table orientation
   * - r2
     - 0dca5f0
     - GDS, whole sign-off
     - +46.7
     - 0
     - +14.7
     - 0
     - 333 (M7.W.2, V6.S.1-2-3)
     - 11,194
     - First sign-off
   * - r3
     - 7663a98
     - GDS, sign-off drc and routing
     - +27.3 (flow)
     - 0
     - +16.2 (flow)
     - 0
     - 0
     - not measured
     - First sign-off (grid fix)
   * - r4
     - 47aae37
     - GDS, whole sign-off: SIGNOFF PASS
     - +21.7
     - 0
     - +15.8
     - 0
     - 0
     - 11,171
     - Sign-off of the frozen RTL
   * - r5
     - c9b0a79
     - clean-checkout ``make signoff``: SIGNOFF PASS and own checks passed
     - +21.7
     - 0
     - +15.8
     - 0
     - 0
     - 11,171
     - Sign-off from a clean checkout
   * - r6
     - 6eed2a5, ROUND_UNITS 1
     - placement
     - +48.1 (flow)
     - 0
     - ideal clocks
     - not run
     - not run
     - 8,617
     - One round unit
   * - r7
     - 7b91ceb (flow), RTL 6eed2a5
     - GDS, sign-off slack
     - +34.7
     - 0
     - +14.9
     - 0
     - 0 (router)
     - not measured
     - One round unit; Added cells
   * - r8
     - 7b91ceb, RTL e28097f
     - GDS
     - +30.3 (flow)
     - 0
     - +15.3 (flow)
     - 0
     - 0 (router)
     - not measured
     - Added cells
   * - r9
     - r10 with HB delay cells freed
     - GDS; rejected
     - +34.3 (flow)
     - 0
     - +15.1 (flow)
     - 0
     - 0 (router)
     - not measured
     - Added cells
   * - r10
     - 52ceda2, RTL b5179fc
     - GDS, sign-off without bench: all layout, logic and timing checks passed
     - +42.6
     - 0
     - +14.6
     - 0
     - 0
     - 9,223.7
     - Added cells
   * - r11
     - 0e19e0b, RTL b5179fc
     - GDS, whole sign-off: every check passed but the record of the two-unit figures
     - +49.8
     - 0
     - +8.5
     - 0
     - 0
     - 9,083.2
     - Added cells
   * - r12
     - 4162bd0 to ff48cdb (testbench), layout of r11
     - whole sign-off with --record: SIGNOFF PASS, 28 checks passed
     - +49.8
     - 0
     - +8.5
     - 0
     - 0
     - 9,083.2
     - Release 1.0
   * - r13
     - 2dc5659 (release 1.0)
     - clean-checkout ``make signoff``: SIGNOFF PASS and own checks passed
     - +49.8
     - 0
     - +8.5
     - 0
     - 0
     - 9,083.2
     - Release 1.0
   * - r14
     - 2dc5659 (release 1.0)
     - ``signoff run --release`` on r13's build: SIGNOFF PASS
     - +49.8
     - 0
     - +8.5
     - 0
     - 0
     - 9,083.2
     - Release 1.0

Release 1.1 ECO
---------------

Runs of the functional ECO on release 1.0's layout (record Release 1.1 ECO), and the release runs r15 to r17 (record Release 1.1). Cells added, removed, moved and nets rerouted are sign-off's frozen figures against r12's layout. Where a row covers both releases, release 1.0's figure is in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells added, removed, moved
     - Nets rerouted
     - DRC
     - Cell area (um2)
   * - e0
     - before 022b2fe, by hand
     - ECO stage to GDS; first try stopped in legalization (DPL-0033)
     - +18.1 (flow)
     - 0
     - +7.9 (flow)
     - 153, 55, 0 (flow)
     - 293 (flow)
     - 0 (router)
     - not measured
   * - e1
     - 022b2fe
     - sign-off without the bench: electrical failed (port buffers)
     - +40.4
     - 0
     - +8.5
     - 153, 55, 0
     - 480
     - 0
     - 9,092.1
   * - e2
     - 1bea263
     - whole sign-off: all but record passed
     - +39.1
     - 0
     - +8.5
     - 153, 55, 0
     - 483
     - 0
     - 9,092.6
   * - e3
     - 1bea263
     - whole sign-off with --record: SIGNOFF PASS, 29 checks passed
     - +39.1
     - 0
     - +8.5
     - 153, 55, 0
     - 483
     - 0
     - 9,092.6
   * - r15
     - 6fadc78 (release 1.1)
     - clean-checkout ``make signoff`` of both releases: SIGNOFF PASS on each, own checks passed
     - +39.1 (1.0: +49.8)
     - 0
     - +8.5
     - 153, 55, 0
     - 483
     - 0
     - 9,092.6 (1.0: 9,083.2)
   * - r16
     - 6fadc78 (release 1.1)
     - ``signoff run signoff/ruhr_ime.toml --release`` on r15's build: SIGNOFF PASS
     - +49.8
     - 0
     - +8.5
     - none
     - none
     - 0
     - 9,083.2
   * - r17
     - 6fadc78 (release 1.1)
     - ``signoff run signoff/ruhr_ime_eco.toml --release`` on r15's build: SIGNOFF PASS
     - +39.1
     - 0
     - +8.5
     - 153, 55, 0
     - 483
     - 0
     - 9,092.6


Release 1.2 leakage recovery
----------------------------

Runs of the threshold swap on release 1.1's layout, and the release runs r18 to r21 (record Release 1.2 leakage recovery). Cells resized, added, removed, moved and nets rerouted are sign-off's frozen figures against release 1.1's layout, or the swap stage's own count where marked (flow). Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells resized; added, removed, moved
     - Nets rerouted
     - DRC
     - Leakage (mW)
   * - p10, p11
     - ae52c5e
     - ``signoff run --only power`` on releases 1.0 and 1.1
     - not run
     - not run
     - not run
     - none
     - none
     - not run
     - 0.9788, 0.9791
   * - t11
     - ae52c5e
     - ``signoff run --only timing`` on release 1.1
     - +39.1
     - 0
     - +8.5
     - none
     - none
     - not run
     - not run
   * - l1
     - b7f8ba8
     - swap stage to GDS; batches undone whole
     - +10.0 (flow)
     - 0
     - +7.5 (flow)
     - 3,650; 0, 0, 0 (flow)
     - 0 (flow)
     - not run
     - not run
   * - l2
     - d54bb67
     - whole sign-off: all but record passed
     - +10.1
     - 0
     - +8.4
     - 4,129; 0, 0, 0
     - 0
     - 0
     - 0.8406
   * - l3
     - d54bb67
     - whole sign-off with --record: SIGNOFF PASS, 29 checks passed
     - +10.1
     - 0
     - +8.4
     - 4,129; 0, 0, 0
     - 0
     - 0
     - 0.8406
   * - r18
     - a2d2404 (release 1.2)
     - clean-checkout ``make signoff`` of the three releases: SIGNOFF PASS on each, own checks passed
     - +10.1 (1.1: +39.1, 1.0: +49.8)
     - 0
     - +8.4
     - 4,129; 0, 0, 0
     - 0
     - 0
     - 0.8406 (1.1: 0.9791, 1.0: 0.9788)
   * - r19
     - a2d2404 (release 1.2)
     - ``signoff run signoff/ruhr_ime.toml --release`` on r18's build: SIGNOFF PASS
     - +49.8
     - 0
     - +8.5
     - none
     - none
     - 0
     - 0.9788
   * - r20
     - a2d2404 (release 1.2)
     - ``signoff run signoff/ruhr_ime_eco.toml --release`` on r18's build: SIGNOFF PASS
     - +39.1
     - 0
     - +8.5
     - 0; 153, 55, 0
     - 483
     - 0
     - 0.9791
   * - r21
     - a2d2404 (release 1.2)
     - ``signoff run signoff/ruhr_ime_leakage.toml --release`` on r18's build: SIGNOFF PASS
     - +10.1
     - 0
     - +8.4
     - 4,129; 0, 0, 0
     - 0
     - 0
     - 0.8406

Release 1.3 reset edge
----------------------

Runs of the reset-edge ECO on release 1.2's layout (record Release 1.3 reset edge). Cells added, removed, resized, moved and nets rerouted are sign-off's frozen figures against release 1.2's layout, or the ECO stage's own count where marked (flow). Flow timing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells added, removed, resized, moved
     - Nets rerouted
     - DRC
     - Leakage (mW)
   * - s0
     - before 5e65375, by hand
     - ECO stage with the layout tool's routed repair: stopped, since it moved 299 released cells
     - -16.9 (layout tool's extraction)
     - not read
     - not read
     - 1,157, 10, 84, 299 (flow)
     - not read
     - not run
     - not run
   * - s1
     - 5e65375
     - ECO stage without repair, to GDS and flow timing
     - +9.5 (flow)
     - 0
     - +7.4 (flow)
     - 22, 10, 0, 0 (flow)
     - 39 and 17 new (flow)
     - 0 (router)
     - not run
   * - f1
     - before b104d04
     - ``make edge-function`` with the VERSION-only testbench patch: mutants 19 of 20 in control logic
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - x1
     - before b104d04
     - whole sign-off with the same testbench: stopped after 19 checks had passed, with no report written
     - slack passed
     - not read
     - not read
     - frozen passed
     - not read
     - not run
     - not read
   * - x2
     - b104d04
     - whole sign-off: SIGNOFF FAIL on record alone (no row yet), 29 checks passed
     - +9.5
     - 0
     - +8.5
     - 22, 10, 0, 0
     - 64
     - 0
     - 0.8406
   * - x3
     - b104d04
     - whole sign-off with --record: SIGNOFF PASS, 29 checks passed
     - +9.5
     - 0
     - +8.5
     - 22, 10, 0, 0
     - 64
     - 0
     - 0.8406
   * - r22
     - 8df7ae2 (release 1.3)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on all four releases (29, 30, 30 and 30 checks), every own check passed
     - +9.5
     - 0
     - +8.5
     - 22, 10, 0, 0
     - 64
     - 0
     - 0.8406
   * - r23, r24, r25
     - 8df7ae2 (release 1.3)
     - ``signoff run --release`` on r22's build for releases 1.0, 1.1 and 1.2: SIGNOFF PASS, 29, 30 and 30 checks
     - +49.8, +39.1, +10.1
     - 0
     - +8.5, +8.5, +8.4
     - not applicable
     - not applicable
     - 0
     - 0.9788, 0.9791, 0.8406
   * - r26
     - 8df7ae2 (release 1.3)
     - ``signoff run signoff/ruhr_ime_reset_edge.toml --release`` on r22's build: SIGNOFF PASS, 30 checks
     - +9.5
     - 0
     - +8.5
     - 22, 10, 0, 0
     - 64
     - 0
     - 0.8406

Release 1.4 1 GHz grade
-----------------------

Runs of the 1 GHz grade (record Release 1.4 1 GHz grade). The grade is laid out anew, so the frozen check holds only ports, pins, pin order and outline against release 1.3's layout. Flow timing after routing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT share
     - Leakage (mW)
   * - b1
     - 27b5692
     - ``make layout eco-layout leakage-layout edge-layout`` after the period and settings edits: releases 1.0 to 1.3 rebuilt from synthesis, all four final DEFs byte-identical to r22's
     - as r22
     - as r22
     - as r22
     - 0
     - as r22
     - as r22
     - as r22
   * - a1
     - 27b5692
     - grade to GDS with the swap (placement -51.7 (flow), after the tree +24.7 (flow), global routes +24.1 (flow), routed +30.4 (flow) before the swap)
     - +10.0 (flow)
     - 0 (flow)
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 0.57% (3.74% before the swap)
     - 0.8579 (flow)
   * - g1
     - dab8d44, layout of a1
     - whole sign-off of the grade: 29 passed, record failed since ``runs/signoff.csv`` had no row for it
     - +10.5
     - 0
     - +10.1
     - 0
     - 0
     - 0.57%
     - 0.8473
   * - g2
     - dab8d44, layout of a1
     - whole sign-off of the grade with ``--record``: SIGNOFF PASS, 29 passed, figures as g1
     - +10.5
     - 0
     - +10.1
     - 0
     - 0
     - 0.57%
     - 0.8473
   * - b2
     - 4182ce8
     - ``make layout eco-layout leakage-layout edge-layout grade-layout grade-timing`` after the tree stage's pattern check: the two tree stages reran, gave the same databases, and the later stages did not rerun; all five final DEFs byte-identical
     - as r22 and g2
     - as r22 and g2
     - as r22 and g2
     - 0
     - as r22 and g2
     - as r22 and g2
     - as r22 and g2
   * - r27
     - 3fdc952 (release 1.4)
     - ``make signoff`` from a clean checkout with an empty build folder: the five layouts rebuilt with every final DEF identical to b2's, SIGNOFF PASS on all five configurations (29, 30, 30, 30 and 30 checks), every own check passed, exit 0 in 152 minutes
     - +10.5
     - 0
     - +10.1
     - 0
     - 0
     - 0.57%
     - 0.8473
   * - r28 to r31
     - 3fdc952 (release 1.4)
     - ``signoff run --release`` on r27's build for releases 1.0 to 1.3: SIGNOFF PASS, 29, 30, 30 and 30 checks, figures as r23 to r26
     - +49.8, +39.1, +10.1, +9.5
     - 0
     - +8.5, +8.5, +8.4, +8.5
     - 0
     - 0
     - 2.5%, 2.5%, 0.57%, 0.57%
     - 0.9788, 0.9791, 0.8406, 0.8406
   * - r32
     - 3fdc952 (release 1.4)
     - ``signoff run signoff/ruhr_ime_1ghz.toml --release`` on r27's build: SIGNOFF PASS, 30 checks (lock, frozen, goals and record included)
     - +10.5
     - 0
     - +10.1
     - 0
     - 0
     - 0.57%
     - 0.8473

Release 1.5 two-unit derivative
-------------------------------

Runs of the two-unit derivative (record Release 1.5 two-unit derivative). It is laid out anew, so the frozen check holds only ports and pin order against release 1.3's layout. Flow timing after routing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT share
     - Leakage (mW)
   * - d1
     - 483f827
     - ``make tu-function``: twelve runs pass at two units, 14.14 cycles per line, 24 cycles of latency, coverage 99.47% and 99.06%, mutants 29 of 30 and 20 of 20 (survivor 13)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - b3
     - 4a6413a
     - ``make layout eco-layout leakage-layout edge-layout grade-layout`` after the region, lane-path and tree edits: all five earlier final DEFs byte-identical to r27's
     - as r27
     - as r27
     - as r27
     - 0
     - as r27
     - as r27
     - as r27
   * - d2 (a1)
     - 4a6413a, chain trace fixed in 359df86
     - derivative to GDS with the swap (placement +14.5 (flow), after the tree +34.6 (flow), routed +31.1 (flow)); reset-edge check 480 of 480 (d3) and unit testbenches (d4) passed
     - +10.0 (flow)
     - 0 (flow)
     - +9.2 (flow)
     - 0
     - 0 (router)
     - 0.76%
     - not run
   * - d5
     - 359df86, layout of d2
     - whole sign-off: 28 passed; gate simulation failed from seed 1's power-up state (``axil_arready`` high at the acting edge of ``cfg_rst_n``), record not yet written
     - +9.0
     - 0
     - +8.3
     - 0
     - 0
     - 0.76%
     - 0.8779
   * - d10, d12 (a2)
     - 6ea192c
     - with the ready patch: function, reset-edge check and unit testbenches passed; the swap stage stopped on -3.0 ps of hold at FF; with the hold repair stage (d12) GDS, but the clock measurement failed at SS (crossing 30.3 ps, SRAM clock pin 51.7 ps)
     - +10.0 (flow)
     - 0 (flow)
     - +9.8 (flow)
     - 0
     - 0 (router)
     - not taken
     - not run
   * - d13 to d16 (a3)
     - 9c19236
     - tree stage only: ``cfg_clk`` aimed at the crossing registers (d13, crossing 17.3 ps), SRAM buffers 85% of the way to their pins (d14, 39.3 ps), port paths left out of the crossing figure (d16, 23.1 ps); every clock measurement passed
     - +10.0 (flow)
     - 0 (flow)
     - +9.4 (flow)
     - 0
     - 0 (router)
     - 0.69% (3.60% before the swap)
     - 0.8934 (flow)
   * - b4
     - 9c19236
     - the same targets as b3 after the chain and SRAM-buffer edits: the tree stages of release 1.0 and the grade reran and all five earlier final DEFs stayed byte-identical
     - as r27
     - as r27
     - as r27
     - 0
     - as r27
     - as r27
     - as r27
   * - d17
     - 9c19236, layout of d14
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks (gate simulation 24 of 24, goals 14.14 cycles per line, 24 cycles, two units, 30,351 um2); power 41.15 mW, IR 1.20% and 1.32%
     - +10.4
     - 0
     - +9.4
     - 0
     - 0
     - 0.69%
     - 0.8766
   * - d19, d20
     - 236e1f7, layout of d14
     - ``make handoff-two-units``: every view written and read back; ``make own-checks-two-units``: scan shift, four-state, floorplan, threshold and utilization, pin table, feed points and equivalence
     - as d17
     - as d17
     - as d17
     - 0
     - as d17
     - 0.69%
     - as d17
   * - r33
     - d3cdd2b (release 1.5; 3fac54c differs from it only in CI's step list, help texts and documents)
     - ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_RUN_THREADS=7`` from a clean checkout with an empty build folder: the six layouts rebuilt, the five earlier final DEFs byte-identical to r27's and the derivative's to d14's; ``signoff run --release`` on each configuration, two at a time, SIGNOFF PASS on all six (29, 30, 30, 30, 30 and 30 checks, record included), every own check passed, exit 0 in 126 minutes
     - +10.4
     - 0
     - +9.4
     - 0
     - 0
     - 0.69%
     - 0.8766
   * - ci15, ci16, ci17
     - 236e1f7, efbbdb0, 3fac54c
     - CI in a fresh clone with an empty HOME: 26 passed in 1,281 s beside r33's layouts, over the 20 minutes, so the grade's placement and early sign-off moved to ``make signoff``; 23 passed in 1,217 s beside r33's last sign-off run, still over, so the core testbench runs at one unit in CI and at two in ``make signoff``; then 23 passed in 947 s alone on the machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - k1, k2
     - 9c7b225
     - release 1.6's ECO stages on release 1.3's layout (900 MHz) and release 1.4's (1 GHz): k1 stopped in the scan stitch on the ready flops that synthesis renamed; k2 kept their released names: 4 added, 3 removed, 4 nets rerouted (1 GHz: 4, 1, 5), none resized or moved
     - +9.5, +10.0 (flow)
     - 0
     - +7.4, +10.1 (flow)
     - 0
     - 0 (router)
     - 9,093.2, 9,205.5
     - Release 1.6 power-up readys
   * - q1, q2
     - 6084bb0
     - equivalence of the ECO netlists with release 1.6's RTL: no answer after 663 s with the released flop names; proved in 13 s on both once the proof's copy takes the synthesized names
     - as k2
     - as k2
     - as k2
     - 0
     - as k2
     - as k2
     - Release 1.6 power-up readys
   * - u1, v1
     - 9c7b225, layouts of k2
     - whole sign-off of both ECOs with ``--record``, side by side with ``-j 5``: SIGNOFF PASS, 29 checks each, goals 9 of 9 and frozen 7 of 7; cells added 4, removed 3 and 1, nets rerouted 11 and 10; leakage 0.8406 and 0.8473 mW, power 35.28 and 38.72 mW
     - +9.5, +10.5
     - 0
     - +8.5, +10.1
     - 0
     - 0
     - 9,093.2, 9,205.5
     - Release 1.6 power-up readys
   * - o1, o2, h1, h2
     - c79ca71, layouts of k2
     - ``make own-checks-pu`` and ``make own-checks-pu1g`` (scan shift, four-state, clock, floorplan, threshold, pin table, equivalence, the reset check from random start states on each netlist: 2,400 of 2,400), ``make handoff-pu`` and ``make handoff-pu1g`` (every view read back, LEF equal to release 1.0's)
     - as u1, v1
     - as u1, v1
     - as u1, v1
     - 0
     - as u1, v1
     - as u1, v1
     - Release 1.6 power-up readys
   * - t1, t2, f1, m1
     - 9c7b225 to c79ca71, 19c456a
     - flow timing of both ECOs (t1 stopped on a path through a tie cell, t2 met every mode and corner and the new paths); release 1.3's reset-edge check (480 of 480) and the unit testbenches on release 1.6's RTL; the mutant proofs (both proved) and their four negative copies (all differ)
     - as k2
     - 0
     - as k2
     - 0
     - as k2
     - as k2
     - Release 1.6 power-up readys
   * - n1 to n7
     - 017e61e to ab6f2b5
     - reset check from random start states, 2,400 cases each: release 1.6's RTL at one and two units and release 1.5's pass; release 1.3's RTL fails 4, its final netlist 32, release 1.4's final netlist 24, all ``axil_arready`` at E; release 1.1's RTL fails 790, on all six readys
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Release 1.6 power-up readys
   * - ci18
     - 51aea40
     - CI in a fresh clone with an empty HOME and the shell's PATH: 26 passed, 0 failed, 1,103 s of steps (18 min 27 s in all), with release 1.6's power-up reset check on four seeds (96 cases) and its reset-edge check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Release 1.6 power-up readys
   * - r34
     - ab6f2b5 (release 1.6)
     - ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_RUN_THREADS=7`` from a clean checkout with an empty build folder: the mutant proofs, the eight layouts rebuilt with every final DEF byte-identical to the working build's, ``signoff run --release`` on each configuration, two at a time, SIGNOFF PASS on all eight (29 checks for release 1.0, 30 for each of the others, record included), every own check passed, exit 0 in 207 minutes
     - +9.5, +10.5
     - 0
     - +8.5, +10.1
     - 0
     - 0
     - 9,093.2, 9,205.5
     - Release 1.6 power-up readys
   * - ci19
     - ab6f2b5
     - CI in a fresh clone with an empty HOME beside r34's sign-off runs: 26 passed, 0 failed, 1,292 s of steps (21 min 39 s), over the 20 minutes under that load
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Release 1.6 power-up readys
   * - ci20
     - ab6f2b5
     - CI in a fresh clone with an empty HOME, its first 12 minutes beside r34's last sign-off run: 26 passed, 0 failed, 1,135 s of steps (18 min 59 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Release 1.6 power-up readys

Release 1.7 spare-cell base
---------------------------

Runs of release 1.7 (record Release 1.7 spare-cell base). It is laid out anew in release 1.0's outline and pins, so the frozen check holds ports, pins, pin order, outline and the M8 and M9 supply layers against release 1.0's layout. Flow timing after routing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT share
     - Leakage (mW)
   * - j0
     - before a0fda42
     - the spare stage alone at pitches of 15, 17, 19 and 21 um: 51, 44, 39 and 34 groups, farthest row point 24.43, 21.94, 24.75 and 24.91 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - j1, z1
     - a0fda42, tie nets named after their cells
     - the layout to GDS; scan shift, four-state check and equivalence passed; sign-off gave rtl, structure and crossings ERROR, since a tie cell and its net shared a name, and was stopped
     - +36.2 (flow, routed)
     - 0
     - +6.1 (flow, routed)
     - 0
     - 0 (router)
     - not run
     - not run
   * - j2
     - a0fda42
     - the layout with tie nets ``*_tied``, given to the plan's review
     - as j1
     - 0
     - as j1
     - 0
     - 0 (router)
     - not run
     - not run
   * - h1
     - before ed36000
     - the tree stage with the spare flip-flops dont_touch from the start: stopped with ODB-0370 at the chain relinking
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - j3, o3
     - before ed36000, with its stage scripts
     - the layout after the review; its clock measurement failed under a bound on each spare flip-flop's skew to its neighbours, which became the tree's register latencies; then every own check passed
     - +10.0 (flow, after the swap)
     - 0
     - +9.0 (flow)
     - 0
     - 0 (router)
     - 0.46%
     - 0.835 (flow)
   * - z2
     - before ed36000
     - whole sign-off of j3: 29 passed, record ERROR (no row yet)
     - +10.4
     - 0
     - +7.6
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - z3
     - ed36000
     - whole sign-off of j3 with ``--record``
     - +10.4
     - 0
     - +7.6
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - w1, c1
     - df25ba4
     - ``make sp-eco-trial``: 44 groups rewired, 396 nets rerouted, 0 violations, no cell changed; ``make sp-congestion``: 7 groups touch a tile above the 90th percentile of M2 to M4 track use
     - not run
     - not run
     - not run
     - not run
     - 0 (router)
     - not run
     - not run
   * - b5, m2
     - ed36000
     - the eight earlier layouts rebuilt from the floorplan on after the shared script edits, all final DEFs byte-identical by sha256; the mutant and port proofs and their changed copies passed
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - hs1, se1
     - 1a4a573
     - ``make handoff-spares``: every view written and read back, LEF and pin table equal release 1.0's, the spare table read back; ``make sp-early``: SIGNOFF PARTIAL, the five early checks passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.835 (flow, in the views)
   * - ci21
     - e48fa08, then ffb0ea8
     - CI in a fresh clone with an empty HOME and a bare PATH, alone on the machine: at e48fa08 it stopped in its install step, since the distribution's Python refuses pip; at ffb0ea8, which takes pytest from the distribution's package, 26 passed, 0 failed, 1,106 s of steps (18 min 32 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - rr1
     - 40551c2
     - ``make pu-rerouted``: the routing of each release 1.6 ECO against its base, 11 and 10 nets, the three and one beyond the stage's list deleted with their drivers
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r35
     - ffb0ea8 (release 1.7)
     - ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_RUN_THREADS=5`` from a clean checkout with an empty build folder: the proofs, the nine layouts rebuilt with every final DEF byte-identical to the working build's, ``signoff run --release`` three at a time: SIGNOFF PASS on eight (release 1.7 30 checks, record included), release 1.6's 900 MHz run killed by the out-of-memory killer; every own check passed on all nine; exit 2 after 204 minutes
     - +10.4
     - 0
     - +7.6
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - r35b, r35c
     - ffb0ea8, in r35's build
     - ``make signoff-release-1.6 SIGNOFF_RELEASE=--release`` with a raised out-of-memory score: r35b beside r35's last jobs was killed as intended; r35c SIGNOFF PASS on ``ruhr_ime_power_up`` (30 checks, record included), its own and release checks passed, exit 0 in 128 minutes
     - +9.5
     - 0
     - +8.5
     - 0
     - 0
     - 0.57%
     - 0.8406

Release 1.8 STATUS bit 4
------------------------

Runs of release 1.8 (record Release 1.8 STATUS bit 4), a metal-only ECO on release 1.7's final layout. Its frozen check holds the base layers, ports, pins, pin order, outline and every layer from V4 up against release 1.7's final DEF. Flow timing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT share
     - Leakage (mW)
   * - y0 to y4
     - before 8635a3d, scratch copies of the stage
     - router trials on copies of release 1.7's final database: layer ranges per net, taps above M4 routed anew (y1) or joined from M7 (y2), a neighbour's M5 wire moved (y3), none moved with the nets above M4 routed first (y4, 76 nets changed)
     - not run
     - not run
     - not run
     - not run
     - 0 (router)
     - not run
     - not run
   * - y5, ts1, o4
     - 8635a3d
     - the ECO to GDS in 7 s, 0 wiring faults; sign-off FAIL on cells_removed 26 (the freed tie cells had no net) and the record (no row yet), 28 passed; own checks passed but the spare check, which refused release 1.7's chain file as newer than the layout
     - +9.9 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - y6, ts2, o5, hs2
     - 35ff63e (layout), 9454808 (runs)
     - the ECO with the freed tie nets kept; SIGNOFF PASS, 29 checks, 18 figures recorded; cells added, removed, resized, moved 0, nets rerouted 76; every own check passed; hand-off written and read back
     - +8.0
     - 0
     - +8.8
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - ci22
     - 02da9d9
     - CI in a fresh clone with an empty HOME and a bare PATH, beside r36's layout stages: 26 passed in 11 min 37 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r36
     - 02da9d9 (release 1.8 before its fix)
     - ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` from a clean checkout with an empty build folder, two runs at a time by the measured peak memory: the proofs, the ten layouts rebuilt with every final DEF byte-identical to the working build's, SIGNOFF PASS on releases 1.0 to 1.7; release 1.8 FAIL on size, equiv, gate simulation and the record, since its sign-off target did not build its synthesized netlist; exit 2 after 200 minutes
     - +8.0
     - 0
     - +8.8
     - 0
     - 0
     - 0.46%
     - 0.8228
   * - r36b
     - 0ae86d3, in r36's build
     - ``make signoff-release-1.8 SIGNOFF_RELEASE=--release``: SIGNOFF PASS on ``ruhr_ime_tag_status`` with 30 checks, record included; own checks, reset-edge check and unit testbenches passed; exit 0 in 46 minutes
     - +8.0
     - 0
     - +8.8
     - 0
     - 0
     - 0.46%
     - 0.8228

Release 1.9 host read repair
----------------------------

Runs of release 1.9 (record Release 1.9 host read repair): a metal-only ECO on release 1.8's final layout at 900 MHz and functional ECOs on release 1.6's at 1 GHz and release 1.5's at two units. Each frozen check holds the base's ports, pins, pin order and outline, and the base layers and every layer from V4 up at 900 MHz, or placement and clock trees at 1 GHz and two units. Flow timing is on OpenROAD's parasitics. Leakage is sign-off's at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells added; nets rerouted
     - DRC
     - SLVT share
     - Leakage (mW)
   * - i1
     - 44544d5
     - flow timing of release 1.8 through beat 0's readiness: 32.5 ps through its AND3
     - +9.9 (flow)
     - 0
     - not run
     - not run
     - not run
     - 0.46%
     - not run
   * - i2, i3, i4
     - before eae1411
     - functional ECOs from synthesis of the patched RTL: with the first RTL patch -100.1 ps at 1 GHz and -30.0 ps at two units; with the committed one +2.5 ps at 1 GHz and -21.2 ps at two units; at two units with repair 690 cells added and 625 moved
     - -100.1 to +2.5 (flow)
     - not run
     - +9.4 to +10.1 (flow)
     - 4 to 690 (flow)
     - 0 (router)
     - not run
     - not run
   * - i5 to i9
     - before eae1411, eae1411
     - hand-mapped functional ECOs: two units -13.9 ps (taps re-chosen by the netlist command), then +10.0 ps (i6); 1 GHz -25.6 and -20.3 ps, then +10.0 ps with inverters beside the state and head pointer registers (i9)
     - +10.0 (flow, i6 and i9)
     - 0
     - +9.4, +10.1 (flow)
     - 4; 16 and 6; 4 (flow)
     - 0 (router)
     - 0.69%, 0.57%
     - not run
   * - i10, i11
     - eae1411
     - metal-only ECO at 900 MHz on release 1.8's spares: QN of ``to_merge`` tapped and its branch on M6 and M7 (i10), then every tap from M1 to M4 (i11); 0 router violations
     - +9.8 (flow)
     - 0
     - +7.8 (flow)
     - 0; 13
     - 0 (router)
     - 0.46%
     - not run
   * - tb, i12
     - db2d5fc
     - the new errors case fails on releases 1.8, 1.6 and 1.5 and passes on release 1.9; the function checks of release 1.9's three copies: 16 of 16 bench items, 29 of 30 and 20 of 20 mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - i13
     - 7b05876
     - 900 MHz: SIGNOFF PASS, 29 checks, 18 figures recorded, frozen 17 of 17, goals 9 of 9; every own check, the reset-edge check, unit testbenches and reset check passed
     - +8.0
     - 0
     - +7.3
     - 0; 13
     - 0
     - 0.46%
     - 0.8228
   * - i14
     - 7b05876
     - two units: SIGNOFF PASS, 29 checks, 19 figures recorded, frozen 6 of 6, goals 10 of 10; every own check and release check passed
     - +10.4
     - 0
     - +9.4
     - 4; 20
     - 0
     - 0.69%
     - 0.8766
   * - i15
     - 7b05876
     - 1 GHz: SIGNOFF PASS, 29 checks, 18 figures recorded, frozen 6 of 6, goals 9 of 9
     - +10.7
     - 0
     - +10.1
     - 6; 11
     - 0
     - 0.57%
     - 0.8474
   * - ci23
     - 7b05876
     - CI in a fresh clone with an empty HOME beside i13 and i14: 29 passed in 26 min 13 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci24
     - c343a00
     - CI in a fresh clone with an empty HOME beside i15: 29 passed in 23 min 34 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r37
     - f054ede
     - ``make signoff-current`` from a clean checkout with an empty build folder: stopped after 6 minutes on ``build/power_up_1ghz/scan_chains.txt``, which no rule names
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci25, f3
     - f054ede
     - CI in a fresh clone beside r37 and r38's layouts: 29 passed in 20 min 39 s; the two function checks side by side in 301 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r38, r39
     - 42b3013
     - ``make signoff-current SIGNOFF_RELEASE=--release`` from a clean checkout with an empty build folder: layouts rebuilt in 27 minutes, release 1.9's final DEFs byte-identical; started again in the same build with two runs at a time (r39): 900 MHz and two units SIGNOFF PASS with 30 checks each, records included, and every own check; 1 GHz SIGNOFF PASS, 30 checks, record included; exit 0
     - +8.0, +10.7, +10.4
     - 0
     - +7.3, +10.1, +9.4
     - 0, 6, 4; 13, 11, 20
     - 0
     - 0.46%, 0.57%, 0.69%
     - 0.8228, 0.8474, 0.8766
   * - ci26
     - 97a631c
     - CI in a fresh clone with an empty HOME beside r38 and r39: 26 passed in 16 min 53 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
