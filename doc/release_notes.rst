Release notes
=============

Release 1.9
-----------

Release 1.9 of Ruhr-IME repairs the host read port at every size. Up to release 1.8 a read line's beat 0 left the host read data register as soon as its blocks 0 and 1 were decrypted, and from then on only that line's beat 1 could follow. If the line's last media beat was late, every other reply waited behind it, and after one lost or extra media beat the line that the count left waiting held them until ``rst_n``: the error reply queue filled, the next rejected read stopped the front end, and the slice hung. Release 1.9 presents beat 0 only once the line's last block has been loaded, so the waiting line presents nothing and the replies of rejected reads go out (interface specification, Host read data). The latency of an uncontended read and the throughput stay as they were, and VERSION and FEATURES stay as in each base, because no register changes. It is the release to take for new integrations at every size, and a drop-in for its base with the same outline, pins, pin order, LEF and pin table.

* At 900 MHz, ``ruhr_ime_host_read`` is a metal-only ECO on release 1.8's spares: 4 spares of g09 and g04 (XOR2, NOR2, INV, AOI21) gate the head entry's allocated term at the AND3 of beat 0's readiness (``eco/host_read_patch.tsv``, map ``eco/host_read_spare_map.tsv``). No cell is added, removed, resized or moved, 13 nets are rerouted, and only M1, V1, M2, V2, M3, V3 and M4 differ from release 1.8's GDS. It keeps STATUS bit 4 and VERSION 0x0001_0004.
* At 1 GHz, ``ruhr_ime_1ghz_host_read`` is a functional ECO on release 1.6's layout at 1 GHz: 6 cells added (the same four gates and one inverter beside each of the state and head pointer registers), none removed, resized or moved, 11 nets rerouted. VERSION stays 0x0001_0003 and STATUS bit 4 reads 0, as in release 1.6.
* At two units, ``ruhr_ime_two_units_host_read`` is a functional ECO on release 1.5's layout: 4 cells added (XOR2, NOR2 and two AOI21 on both entries' allocated terms), none removed, resized or moved, 20 nets rerouted, 8 of them neighbours that the router moved. VERSION stays 0x0001_0003.
* Each patch is mapped by hand from one RTL patch (``eco/host_read_rtl.patch``) onto the registers' side of beat 0's readiness, away from the late input from the decrypt units, and each final netlist is proved equivalent to release 1.9's RTL of its base. A functional ECO from synthesis of the patched RTL missed setup at two units (plan, Release 1.9).
* The testbench's errors run adds the hang case (``eco/host_read_tests.patch``). It fails on releases 1.8, 1.6 and 1.5 and passes on release 1.9 at each size.
* After a lost or extra media beat the last line that the count forms still waits for the next media beat, and a LOAD_KEYS or LOAD_RANGES waits for that line in its step 2. Releases up to 1.8 hold every later reply behind such a line (integration notes, Framing, counters and key loads).
* The hand-offs (``make handoff`` writes all three) carry release 1.9's views. At 900 MHz the spare table gives each spare free or used by releases 1.8 and 1.9, and the changed-mask list is against release 1.8.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.9's figures come from the release jobs i13 (900 MHz), i15 (1 GHz) and i14 (two units), each the whole sign-off of its layout with ``--record`` followed by its own checks, and the base's from runs ts2, v1 and d17. Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. csv-table::
   :header: "Target", "Limit", "900 MHz (i13; release 1.8 ts2)", "1 GHz (i15; release 1.6 v1)", "Two units (i14; release 1.5 d17)"
   :widths: 22, 18, 20, 20, 20

   "Core clock at SS, setup", "1111 ps (1000 ps at 1 GHz)", "+8.0 ps (+8.0 ps)", "+10.7 ps (+10.5 ps)", "+10.4 ps (+10.4 ps)"
   "Hold at FF", 8 ps uncertainty, "+7.3 ps (+8.8 ps)", "+10.1 ps (+10.1 ps)", "+9.4 ps (+9.4 ps)"
   "Paths through the ECO's gates, setup at SS and hold at FF (flow)", met, "+133.7 ps and +114.1 ps", "+59.4 ps and +102.9 ps", "+114.1 ps and +155.3 ps"
   "ECO: cells added, removed, resized, moved, nets rerouted", "the patch's size", "0, 0, 0, 0, 13", "6, 0, 0, 0, 11", "4, 0, 0, 0, 20"
   "Leakage at the workload, SS", at most 0.88 mW at one unit, "0.8228 mW (0.8228 mW)", "0.8474 mW (0.8473 mW)", "0.8766 mW (0.8766 mW)"
   "Power at the workload, SS (estimate)", none, "35.03 mW (35.03 mW)", "38.72 mW (38.72 mW)", "41.15 mW (41.15 mW)"
   Static IR drop at SS (estimate), at most 3% per rail, "1.07% VDD, 1.46% VSS", "1.29% VDD, 1.63% VSS", "1.20% VDD, 1.32% VSS"
   Wire length, none, "554,858 um (554,739 um)", "544,038 um (543,964 um)", "646,359 um (646,188 um)"
   "Read-return latency, uncontended", "45 cycles with one unit, 25 with two", 44 cycles, 44 cycles, 24 cycles
   Sign-off, SIGNOFF PASS, "SIGNOFF PASS, 29 checks", "SIGNOFF PASS, 29 checks", "SIGNOFF PASS, 29 checks"

Sign-off record
~~~~~~~~~~~~~~~

Release 1.9 gave SIGNOFF PASS in each release job with its figures written to ``runs/signoff.csv``, the frozen check and the goals included: at 900 MHz the base layers, ports, pins, pin order, outline and every layer from V4 to Pad against release 1.8's final layout (17 of 17), and at 1 GHz and at two units the ports, pins, pin order, outline, placement and clock trees against each base's final layout, with no exception. Every own check passed on each layout: scan shift through all 16 chains, the four-state check, the clock measurements, the floorplan check, the threshold share, the pin table, equivalence of the final netlist with release 1.9's RTL, and the reset check from random start states on the final netlist (2,400 of 2,400) and on the RTL at one and two units. At 900 MHz the spare check with the maps of releases 1.8 and 1.9 and its three faulty copies, the map check, the changed-mask list against release 1.8 and its moved-cell copy, and the rerouted nets (13) passed as well. The reset-edge check passed 480 cases on each copy's RTL and the unit testbenches passed in each copy. The setup figure at 900 MHz equals release 1.8's, and hold at FF is 1.5 ps lower on paths from the ports, whose budgets take another reference register once the ECO's loads move the mean ``clk`` arrival. Rows 92 to 101 of the design review come from a fresh review of its plan and from its own runs (run record Release 1.9 host read repair). Release 1.9 is commit 42b3013. From a clean checkout of it beside the locked limits, with an empty build folder, the layouts of all three configurations and their bases were rebuilt with release 1.9's final DEFs byte-identical to the working build's (r38), and ``make signoff-current SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4 SIGNOFF_JOBS=2`` in that build (r39) gave SIGNOFF PASS under the release bars at 900 MHz and at two units with 30 checks each, records included, and at 1 GHz with 30 checks, record included, with every own check and release check passing, ending with exit 0 after 156 minutes. The first start of the release run, r37 at f054ede, stopped on a prerequisite that only the working build had (design review row 102), and r38's own first start took one run at a time from the memory that CI held beside it, so its sign-off part was started again with two. CI passed 26 steps in 16 min 53 s (ci26).

Release 1.8
-----------

Release 1.8 of Ruhr-IME, ``ruhr_ime_tag_status``, adds STATUS bit 4, UNKNOWN_TAG_ERROR, which is set while ``UNKNOWN_TAG_COUNT`` is not zero, exactly as bits 2 and 3 follow the framing counters, and VERSION reads 0x0001_0004 (interface specification, Registers). It is the first metal-only ECO on release 1.7's spare cells: 26 spares are rewired on release 1.7's routed layout, no cell is added, removed, resized or moved, and only M1, V1, M2, V2, M3, V3 and M4 change. It is the 900 MHz release to take for new integrations and a drop-in for release 1.7, with the same outline, pins, pin order, LEF and pin table. The 1 GHz grade stays at release 1.6, without the bit. Sign-off run ts2 gave SIGNOFF PASS with its figures recorded, and every own check passed on its layout (o5).

* The patch is 26 gates of the spare types, mapped by hand from the RTL patch (``eco/tag_status_patch.tsv``): a 16-input zero detect of the counter, the STATUS decode rebuilt from its inputs, and the terms that set bit 4 on a STATUS read and give bits 0 to 2 the new VERSION. It extends four of ``axil_rdata``'s load muxes and taps 21 existing nets, found on release 1.7's layout by query.
* ``make ts-map`` assigns the gates to the nearest free spares (``eco/tag_status_spare_map.tsv``): 10 in g33, 6 in g32, 4 in g28, 3 in g41, 2 in g37 and 1 in g36 (11 NAND2, 10 NOR2, 4 inverters, 1 AOI21), and no spare flip-flop. Each freed tie net stays on its tie cell without load or wire.
* The ECO stage (``make ts-eco``) routes 29 nets anew and adds a branch to 21 tapped nets, on M2 to M4 with pin access on M1, and holds every wire and via from V4 up. Sign-off counts 76 rerouted nets, the plan's figure.
* The hand-off (``make handoff-ts``) adds the spare table with each spare free or used (``ruhr_ime_spares.csv``) and the changed-mask list (``ruhr_ime_changed_masks.csv``), and the LEF and pin table equal release 1.0's.
* Software that relies on bit 4 must read VERSION first: releases before 1.8 and the 1 GHz grade read 0 there.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.8's figures come from run ts2 and release 1.7's from run z3, each the whole sign-off of its layout with ``--record``. Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. csv-table::
   :header: "Target", "Limit", "Release 1.8 (ts2)", "Release 1.7 (z3)"
   :widths: 30, 22, 24, 24

   "Core clock at SS, setup", "1111 ps, 35 ps uncertainty, 5% OCV", "+8.0 ps (``host_rdata_ready``; the ECO's own paths +366.3 ps)", "+10.4 ps"
   "Hold at FF, both modes", 8 ps uncertainty, "+8.8 ps (the ECO's own paths +63.8 ps)", "+7.6 ps"
   "ECO: cells added, removed, resized, moved", "0, 0, 0, 0", "0, 0, 0, 0", laid out anew
   "ECO: nets rerouted", "76, the plan's count", 76, laid out anew
   "Layers that change", "M1 to M4 and their vias (plan)", "M1, V1, M2, V2, M3, V3, M4 (o5)", laid out anew
   "Leakage at the workload, SS", at most 0.88 mW, "0.8228 mW", "0.8228 mW"
   "Power at the workload, SS (estimate)", none, "35.03 mW", "35.03 mW"
   Static IR drop at SS (estimate), at most 3% per rail, "1.07% VDD, 1.46% VSS", "1.07% VDD, 1.46% VSS"
   Wire length, none, "554,739 um", "554,193 um"
   "Spares", "within 25 um of every logic cell (release 1.7)", "678 free, farthest logic cell 37.48 um from a full group (o5)", "704, 22.19 um (o3)"
   Sign-off, SIGNOFF PASS, "SIGNOFF PASS, 29 checks, figures recorded (ts2)", "SIGNOFF PASS, 30 checks (z3)"

Sign-off record
~~~~~~~~~~~~~~~

Release 1.8 gave SIGNOFF PASS in ts2 with its figures written to ``runs/signoff.csv``, the frozen check of the base layers, ports, pins, pin order, outline and every layer from V4 to M9 against release 1.7's final layout and the goals (no cell added, removed, resized or moved, 76 nets rerouted, leakage 0.8228 mW) included. Its first run, ts1, failed the cells_removed goal on the 26 freed tie cells, which the ECO had left without a net (design review row 84). The own checks passed on its layout (o5): the spare check with the spare map and its three faulty copies, the spare map written again and compared, the changed-mask list (M1, V1, M2, V2, M3, V3 and M4 differ, every layer below M1 and from V4 up is equal) and its moved-cell copy, scan shift through all 16 chains, the four-state check, the clock measurements, the floorplan check, the threshold share, the pin table equal to release 1.0's, equivalence of the final netlist with release 1.8's RTL, and the reset check from random start states on the final netlist (2,400 of 2,400). The hand-off views were written and read back with the LEF equal to release 1.0's (hs2). Rows 84 to 90 of the design review come from its first sign-off run and a fresh review of its plan. The setup figure is 2.4 ps below release 1.7's with the same data arrival on its worst path: sign-off takes another register as the reference of the ``clk`` port budgets once the mean ``clk`` arrival moved by about 1 fs, so the budget of ``host_rdata_ready`` moved, not its path (run record Release 1.8 STATUS bit 4). Release 1.8 is commit 0ae86d3. From a clean checkout of 02da9d9 beside the locked limits, ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` (run r36) ran the proofs, rebuilt the ten configurations with every final DEF byte-identical to the working build's, and ran ``signoff run --release`` and the own checks on each, two at a time by the measured peak memory. It gave SIGNOFF PASS under the release bars on the nine earlier configurations (29 checks for release 1.0, 30 for each of the others, records included), with every own check and release check passing on them, and ended with exit 2 after 200 minutes. Release 1.8's sign-off failed there on size, equiv, gate simulation and the record, and its four-state check on a missing netlist, because its sign-off target did not build the synthesis of its RTL (design review row 91); every other own check of release 1.8 passed. With the target fixed (0ae86d3), ``make signoff-release-1.8 SIGNOFF_RELEASE=--release`` in r36's build (r36b) gave SIGNOFF PASS with 30 checks, record included, and exit 0 with its own checks, reset-edge check and unit testbenches passing (run record Release 1.8 STATUS bit 4, Release run). CI passed 26 steps at 02da9d9 in 11 min 37 s, beside r36's layout stages (ci22).

Release 1.7
-----------

Release 1.7 of Ruhr-IME, ``ruhr_ime_spares``, is the production base of the 900 MHz grade: release 1.6's function laid out anew in release 1.0's outline, pins, floorplan and power grid, with spare cells for later metal-only ECOs. It is the 900 MHz release to take for new integrations and a drop-in for release 1.6 at 900 MHz. Sign-off run z3 gave SIGNOFF PASS with its figures recorded, and every own check passed on its layout. From a clean checkout of ffb0ea8, ``make signoff`` with the release bars (r35) gave SIGNOFF PASS on release 1.7 (30 checks, record included) and seven earlier configurations, with every own check passing on all nine; release 1.6's 900 MHz sign-off run was stopped there by the out-of-memory killer and passed with 30 checks when run again in the same build (r35c). Releases 1.0 to 1.6 build as they were signed off, with their final DEFs byte for byte (run b5).

* 44 spare groups stand on a 17 um diamond lattice, placed as fixed cells before global placement, clear of the macro halos, the bands behind the pins and the SRAM pin faces. Each holds three NAND2, three NOR2, three inverters, an AOI21, an OAI21, two XOR2, a BUFx8 and two ``SDFHx1`` flip-flops, all RVT, and a tie cell for each spare. The 704 spares and their 704 tie cells, 1,408 cells in all, are 2.49% of the placed cells (1.26% without the tie cells), and every logic cell lies within 22.2 um of a group that holds every type.
* The spare flip-flops are sinks of the ungated ``clk`` tree, four of them of ``cfg_clk`` in the groups that reach every ``cfg_clk`` register, and all of them are in the 16 scan chains, which stay balanced. No later stage moves, resizes, swaps or removes a spare, which the spare check confirms against the spare stage's record.
* A metal-only change rehearsed on a copy of the final layout, with a NAND2, an XOR2, the buffer and a flip-flop of every group rewired, routed clean without changing a cell.
* The hand-off adds the spare table (``ruhr_ime_spares.csv``), and the LEF and pin table equal release 1.0's.
* Release 1.6's AXI4-Lite port, the one module that differs from release 1.3, is now proved equal to release 1.3's once ``cfg_rst_n`` has acted, and the nets that sign-off counted beyond release 1.6's ECO lists are named in its run record.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.7 (z3)
     - Release 1.6 (u1)
   * - Setup at SS
     - 0 ps
     - +10.4 ps
     - +9.5 ps
   * - Hold at FF, both modes
     - 0 ps
     - +7.6 ps
     - +8.5 ps
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8228 mW
     - 0.8406 mW
   * - Power at the workload, SS
     - none
     - 35.03 mW
     - 35.28 mW
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.07%, 1.46%
     - 1.07%, 1.47%
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 47.4 ps
     - 29.3 ps
   * - Placed cells
     - at most 100,000
     - 56,453 (55,045 without spares)
     - 55,357
   * - Spare share, groups, farthest logic cell
     - 1% to 3%; 25 um
     - 2.49%; 44; 22.19 um
     - none

Known gaps and open items of release 1.6 stand, except that release 1.6's AXI4-Lite port, the one module that differs from release 1.3, is now proved equal to release 1.3's once ``cfg_rst_n`` has acted. The rehearsal routes a change into every group but does not time it, and a spare flip-flop beside the round units can be up to 51 ps from the gated registers around it (run record Release 1.7 spare-cell base, Not checked).

Targets and results
~~~~~~~~~~~~~~~~~~~

.. image:: images/layout_ruhr_ime_spares.png
   :width: 480
   :alt: Release 1.7's final layout, placed cells coloured by unit, the spare groups ringed

The picture (``make picture-spares``) shows release 1.7's final layout with its 44 spare groups ringed on their diamond lattice: the write-buffer and tracker SRAMs in the west and east columns, the key table on the north edge, the encrypt unit (red) and decrypt unit (blue) on the centre line below it, and the six data buses along the south edge. The run record Release 1.7 spare-cell base has the congestion around the groups.

Release 1.7's figures come from run z3, the whole sign-off of its layout with ``--record``; z2 gave the same figures on the same layout and failed only the record check, which had no row yet. The spare figures come from the spare check on that layout (o3). Release 1.6's come from run u1 and the derivative's from run d17. Release 1.7 is held to ``ruhr_ime.limits.toml`` unchanged and to the project's leakage target of 0.88 mW, and the specification's size is judged without the spares (run record Release 1.7 spare-cell base). Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.7, 900 MHz (z3)
     - Release 1.6, 900 MHz (u1)
     - Release 1.5, two units (d17)
   * - Spare share of the placed cells, fill and taps left out
     - 1% to 3%
     - 2.49% (1,408 of 56,453), 1.26% without tie cells
     - none
     - none
   * - Spare groups, each with every type
     - every logic cell within 25 um
     - 44 groups of 16 spares; farthest logic cell 22.19 um
     - none
     - none
   * - Spare flip-flops
     - on their clock trees and in the 16 chains
     - 84 on ``clk``, 4 on ``cfg_clk`` (4 groups reach all 491 ``cfg_clk`` flip-flops and the ``cfg_clk`` clock gate), all in chains of 781 or 782 (``clk``) and 495 (``cfg_clk``)
     - none
     - none
   * - Metal-only change rehearsed on every group
     - routes clean, no cell changed
     - 396 nets rerouted, 0 violations (w1)
     - none
     - none
   * - Core clock at SS, setup
     - 1111 ps, 35 ps uncertainty, 5% OCV
     - +10.4 ps slack, ``round_loop`` group +10.4 ps
     - +9.5 ps slack
     - +10.4 ps slack
   * - Hold at FF (and TT, SS), both modes
     - 8 ps uncertainty
     - +7.6 ps (+14.3 ps at TT, +15.0 ps at SS)
     - +8.5 ps (+15.3 ps at TT, +24.4 ps at SS)
     - +9.4 ps (+15.5 ps at TT, +27.2 ps at SS)
   * - No ready high at or after the edge at which its reset acts, from a random start
     - every case of the reset check from random start states
     - 2,400 of 2,400 on the final netlist (o3)
     - 2,400 of 2,400 on the RTL and on the final netlist
     - 2,400 of 2,400 on the RTL
   * - Scan shift, 16 chains
     - 100 MHz
     - shifted through all 16 chains with the spares in them (own check)
     - shifted through all 16 chains (own check)
     - shifted through all 16 chains (own check)
   * - Throughput, 2:1 read/write mix
     - one line per 16 cycles with two units, 32 with one
     - 26.62 cycles per line, 29.57 ns
     - 26.62 cycles per line, 29.57 ns
     - 14.14 cycles per line, 15.7 ns
   * - Read-return latency, uncontended
     - 25 cycles with two units, 45 with one
     - 44 cycles, 48.9 ns
     - 44 cycles, 48.9 ns
     - 24 cycles, 26.7 ns
   * - Die area
     - at most 27,800 um2 (one unit), 31,000 um2 (two)
     - 27,429.8 um2
     - 27,429.8 um2
     - 30,351.4 um2
   * - Ports, pins, pin order, outline, top supply layers
     - release 1.0's for the one-unit layouts
     - kept (sign-off's frozen check, M8 and M9 included); LEF and pin table equal release 1.0's
     - kept; LEF and pin table equal release 1.0's
     - pins at the new edge's pitch
   * - SLVT share
     - at most 25% of cells
     - 0.46% (every spare RVT)
     - 0.57%
     - 0.69%
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 47.4 ps (own check: 56.9 ps at SS, held to 60 ps at every corner)
     - 29.3 ps (own check: 51.6 ps at SS)
     - 30.7 ps
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8228 mW
     - 0.8406 mW
     - 0.8766 mW
   * - Power at the workload, SS (estimate)
     - none
     - 35.03 mW
     - 35.28 mW
     - 41.15 mW
   * - Static IR drop at SS (estimate: SRAM power from the specification)
     - at most 3% per rail
     - 1.07% VDD, 1.46% VSS
     - 1.07% VDD, 1.47% VSS
     - 1.20% VDD, 1.32% VSS
   * - Wire length
     - none
     - 554,193 um
     - 554,617 um
     - see its run record
   * - Placed cells
     - at most 100,000
     - 56,453 with spares, 55,045 without
     - 55,357
     - 66,465
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, frozen and goals included, figures recorded (z3)
     - SIGNOFF PASS, 29 checks, goals and frozen included, figures recorded (u1)
     - SIGNOFF PASS, 29 checks, figures recorded (d17)

The spares take 123.8 um2 (93.0 um2 without their tie cells) and 88 clock sinks, and the layout's cell area is 103 um2 above release 1.6's. Laid out anew, release 1.7 leaks 17.8 uW less than release 1.6, whose layout is release 1.0's with two ECOs, because its clock tree came out with 298 fewer LVT buffers; that also puts its clock-pin slew at TT at 47.4 ps against 29.3 ps, under the limit of 60 ps.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.7 is commit ffb0ea8. It gave SIGNOFF PASS in z3 with the frozen check of its ports, pins, pin order, outline and top supply layers against release 1.0's layout and the leakage target included, and wrote its figures to ``runs/signoff.csv``. The own checks passed on its layout (o3): the spare check and its two faulty copies, scan shift through all 16 chains with the spares in them, the four-state check, the clock measurements with the spare flip-flops inside their trees' latencies and every clock pin at or under 60 ps, the floorplan check, the threshold share, the pin table equal to release 1.0's, equivalence of the netlist with its spares against release 1.6's RTL, and the reset check from random start states on the final netlist. A metal-only change rehearsed on every spare group routed clean (w1). Rows 76 to 83 of the design review come from a fresh review of its plan and from its first sign-off run. After its edits to the shared stage scripts, the eight earlier configurations still gave their final DEFs byte for byte (run b5). Release 1.6's AXI4-Lite port is now proved equal to release 1.3's at unit level once ``cfg_rst_n`` has acted (``make axil-port-proof``, in ``make signoff``), and the nets that sign-off counted beyond release 1.6's ECO lists are named in its run record (``make pu-rerouted``). From a clean checkout of ffb0ea8 beside the locked limits, ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_RUN_THREADS=5`` (run r35) ran the proofs, rebuilt the nine configurations with every final DEF byte-identical to the working build's, and gave SIGNOFF PASS under the release bars on eight of them (29 checks for release 1.0, 30 for each of the others, release 1.7's included) with every own check passing on all nine. Release 1.6's 900 MHz sign-off run was stopped there by the kernel's out-of-memory killer, since three runs side by side exceeded the machine's 47 GB, and its rerun in the same build gave SIGNOFF PASS with 30 checks and exit 0 (r35c), so all nine configurations passed under the release bars (run record Release 1.7 spare-cell base, Release run). CI passed 26 steps at ffb0ea8 in 1,106 s of steps, 18 min 32 s in all, alone on the machine (ci21).

Release 1.6
-----------

Release 1.6 of Ruhr-IME brings the two-unit derivative's AXI4-Lite ready fix to the one-unit grades, as two functional ECOs: ``ruhr_ime_power_up`` on release 1.3's routed layout at 900 MHz and ``ruhr_ime_1ghz_power_up`` on release 1.4's at 1 GHz. It replaces releases 1.3 and 1.4 for new integrations. Sign-off runs u1 and v1 gave SIGNOFF PASS with their figures recorded, and every own check passed on both layouts. Releases 1.0 to 1.5 build as they were signed off.

* No ready of the slice is high at the edge at which its reset acts after power-up, in every case of the reset check from 100 random start states, on the RTL and both final netlists. In releases 1.3 and 1.4 ``axil_arready`` could still be high at that edge of the first ``cfg_rst_n`` when the slice powered up with a read response waiting and ``axil_arvalid`` and ``axil_rready`` low (design review rows 69 to 71). After any reset the release behaves as release 1.3, so VERSION stays 0x0001_0003 and FEATURES 1, and the integration notes' power-up rule for the AXI4-Lite master applies to releases 1.3 and 1.4 only.
* Its RTL is release 1.3's with the derivative's ready patch (``eco/two_units_ready_rtl.patch``). Each ECO adds four tie cells and removes three gates (one at 1 GHz), moves and resizes nothing, keeps every clock sink, and reroutes 11 nets (10). Setup, hold, leakage, power and IR drop equal the base's.
* The outline, pins, pin order, LEF and pin table are release 1.0's, and the views are of the same kinds as release 1.3's and 1.4's (``make handoff``, which now builds release 1.6's at both grades).
* A reset check from random start states tests every ready of the six ports from 100 seeds of random power-up state (``make power-up-reset``). It fails on release 1.3's RTL and on the final netlists of releases 1.3 and 1.4, always on ``axil_arready``, and passes on release 1.6's RTL at one and two units and on both final netlists.
* ``make mutant-proofs`` proves the surviving mutants of sign-off's draws equivalent at their units from the first reset: release 1.0's mutant 21 at every output of the read return, and release 1.0's mutant 11 and release 1.5's mutant 13 at the encrypt unit's control outputs and at ``done_tag`` and ``done_block`` whenever ``done_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 900 MHz (u1)
     - 1 GHz (v1)
   * - Setup at SS
     - 0 ps
     - +9.5 ps (release 1.3: +9.5 ps)
     - +10.5 ps (release 1.4: +10.5 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +8.5 ps (release 1.3: +8.5 ps)
     - +10.1 ps (release 1.4: +10.1 ps)
   * - Cells added, removed, resized, moved; nets rerouted
     - at most 8, 3 (1 at 1 GHz), 0, 0; 16 (18)
     - 4, 3, 0, 0; 11
     - 4, 1, 0, 0; 10
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8406 mW (release 1.3: 0.8406 mW)
     - 0.8473 mW (release 1.4: 0.8473 mW)
   * - Power at the workload, SS
     - none
     - 35.28 mW (release 1.3: 35.28 mW)
     - 38.72 mW (release 1.4: 38.72 mW)
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.07%, 1.47%
     - 1.29%, 1.63%
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 29.3 ps
     - 51.8 ps
   * - Ready high at or after its reset's E, from 100 random starts
     - none
     - 0 of 2,400 cases on the RTL and the final netlist
     - 0 of 2,400 cases on the final netlist

Known gaps and open items of release 1.5 stand, except that the surviving mutants are now proved equivalent at their units and the AXI4-Lite power-up rule applies to releases 1.3 and 1.4 only. That release 1.6 behaves as release 1.3 once a reset has acted rests on the RTL and the unchanged tests, not on a proof (run record Release 1.6 power-up readys, Not checked).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.6's figures come from runs u1 (900 MHz) and v1 (1 GHz), the whole sign-off of each ECO layout with ``--record``. The derivative's come from run d17 and the 1 GHz grade's from run g2. Each variant is held to its own limits: the derivative to the specification's at two units, with no scaling of throughput and latency; the one-unit releases to the same targets scaled to one unit, and the 1 GHz layouts to a 1.0 ns ``clk`` with the SRAM power scaled to 1 GHz (run records Release 1.6 power-up readys, Release 1.5 two-unit derivative and Release 1.4 1 GHz grade). Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.6, 900 MHz (u1)
     - Release 1.6, 1 GHz (v1)
     - Release 1.5, two units (d17)
     - Release 1.4, 1 GHz (g2)
   * - No ready high at or after the edge at which its reset acts, from a random start
     - every case of the reset check from random start states
     - 2,400 of 2,400 on the RTL (n1, n2) and on the final netlist (o1)
     - 2,400 of 2,400 on the final netlist (o2)
     - 2,400 of 2,400 on the RTL (n3)
     - 24 of 2,400 fail on the final netlist (n6), all ``axil_arready``
   * - Core clock at SS, setup
     - 1111 ps (1000 ps at 1 GHz), 35 ps uncertainty, 5% OCV
     - +9.5 ps slack (release 1.3: +9.5 ps)
     - +10.5 ps slack (release 1.4: +10.5 ps)
     - +10.4 ps slack, ``round_loop`` group +10.4 ps
     - +10.5 ps slack, ``round_loop`` group +11.6 ps
   * - Hold at FF (and TT, SS), both modes
     - 8 ps uncertainty
     - +8.5 ps (+15.3 ps at TT, +24.4 ps at SS)
     - +10.1 ps (+18.0 ps at TT, +30.3 ps at SS)
     - +9.4 ps (+15.5 ps at TT, +27.2 ps at SS)
     - +10.1 ps (+18.0 ps at TT, +30.3 ps at SS)
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - at most 8, 3 (1 at 1 GHz), 0, 0; 16 (18 at 1 GHz)
     - 4, 3, 0, 0; 11
     - 4, 1, 0, 0; 10
     - laid out anew
     - laid out anew
   * - Scan shift, 16 chains
     - 100 MHz
     - shifted through all 16 chains (own check)
     - shifted through all 16 chains (own check)
     - shifted through all 16 chains (own check)
     - shifted through all 16 chains (own check)
   * - Throughput, 2:1 read/write mix
     - one line per 16 cycles with two units, 32 with one
     - 26.62 cycles per line, 29.57 ns
     - 26.62 cycles per line, 26.62 ns
     - 14.14 cycles per line, 15.7 ns
     - 26.62 cycles per line, 26.62 ns
   * - Read-return latency, uncontended
     - 25 cycles with two units, 45 with one
     - 44 cycles, 48.9 ns
     - 44 cycles, 44 ns
     - 24 cycles, 26.7 ns
     - 44 cycles, 44 ns
   * - Round units per direction
     - 2 for the derivative
     - 1
     - 1
     - 2 (FEATURES)
     - 1
   * - Die area
     - at most 31,000 um2 (two units), 27,800 um2 (one)
     - 27,429.8 um2
     - 27,429.8 um2
     - 30,351.4 um2, at 53% from its own synthesis
     - 27,429.8 um2
   * - Ports and pin order
     - release 1.3's; the one-unit layouts also keep its pins and outline
     - kept (frozen check); LEF and pin table equal release 1.0's
     - kept (frozen check); LEF and pin table equal release 1.0's
     - kept (sign-off's frozen check); pins at the new edge's pitch
     - kept; LEF and pin table equal release 1.0's
   * - SLVT share
     - at most 25% of cells
     - 0.57%
     - 0.57%
     - 0.69% (3.60% before the swap)
     - 0.57% (3.74% before the swap)
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 29.3 ps (own check: 51.6 ps at SS)
     - 51.8 ps (own check: 59.7 ps at SS)
     - 30.7 ps (39.3 ps at SS in the own check, plan 48 ps)
     - 51.8 ps
   * - Leakage at the workload, SS
     - at most 0.88 mW for the ECOs
     - 0.8406 mW (release 1.3: 0.8406 mW)
     - 0.8473 mW (release 1.4: 0.8473 mW)
     - 0.8766 mW
     - 0.8473 mW
   * - Power at the workload, SS (estimate)
     - none
     - 35.28 mW (release 1.3: 35.28 mW)
     - 38.72 mW (release 1.4: 38.72 mW)
     - 41.15 mW
     - 38.72 mW
   * - Static IR drop at SS (estimate: SRAM power from the specification)
     - at most 3% per rail
     - 1.07% VDD, 1.47% VSS
     - 1.29% VDD, 1.63% VSS (SRAM power scaled to 1 GHz)
     - 1.20% VDD, 1.32% VSS (20 pads)
     - 1.29% VDD, 1.63% VSS (SRAM power scaled to 1 GHz)
   * - Placed cells
     - at most 100,000
     - 55,357
     - 56,781
     - 66,465
     - 56,778
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, goals and frozen included, figures recorded (u1)
     - SIGNOFF PASS, 29 checks, goals and frozen included, figures recorded (v1)
     - SIGNOFF PASS, 29 checks, figures recorded (d17)
     - SIGNOFF PASS, 29 checks, figures recorded (g2); 30 with the record in r27 and r32

The derivative took three attempts, each from the stage that changed. The first reached GDS and passed every sign-off check but gate simulation, which found the AXI4-Lite readys high at the acting edge of ``cfg_rst_n`` from one random power-up state; the ready patch followed. The second showed that the routing stage had taken the port budgets' reference register on estimated wires, which left -3.0 ps of hold at FF on OpenROAD's parasitics, so a scripted hold repair on the routed layout now reads the SDC after them; its clock tree then missed the plan's 48 ps at two SRAM clock pins and the crossing limit by 0.3 ps. The third changed the tree stage alone: the SRAM clock buffers stand near their pins and the ``cfg_clk`` tree aims at the crossing registers (run record Release 1.5 two-unit derivative, which has the worst path of each class and of each unit's loop). The 1 GHz grade needed no RTL change and one attempt; its clock tree came out with fewer leaf buffers than release 1.3's, so its clock-pin slew at TT is 51.8 ps against sign-off's 60 ps.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.6 gave SIGNOFF PASS in u1 (900 MHz, on release 1.3's layout) and v1 (1 GHz, on release 1.4's), each with the frozen check against its base's final layout and the ECO's goals included, and wrote their figures to ``runs/signoff.csv``. The own checks passed on both layouts, the reset check from random start states among them (2,400 of 2,400 cases on each final netlist), and the hand-off views were written and read back with each LEF equal to release 1.0's. The same check failed on release 1.3's RTL and on the final netlists of releases 1.3 and 1.4, always on ``axil_arready`` (run record Release 1.6 power-up readys). Rows 70 to 75 of the design review come from its work. Release 1.6 is commit ab6f2b5. From a clean checkout of it beside the locked limits, ``make signoff SIGNOFF_RELEASE=--release`` (run r34) ran the mutant proofs, rebuilt the eight configurations, with the five earlier DEFs byte-identical to r27's, the derivative's to d14's and both ECOs' to k2's, and gave SIGNOFF PASS under the release bars on each (29 checks for release 1.0, 30 for each of the other seven) with every own check passing, in 207 minutes, two configurations at a time. CI passed 26 steps in a fresh clone with an empty HOME at ab6f2b5 in 1,135 s of steps, 18 min 59 s in all (ci20), its first 12 minutes beside r34's last sign-off run.

Release 1.5
-----------

Release 1.5 of Ruhr-IME is the two-unit derivative, ``ruhr_ime_two_units``: release 1.3's function with two encrypt and two decrypt round units, laid out anew at 900 MHz in an outline of 201.096 x 150.930 um derived from its own synthesis at 53% starting utilization. It is commit 3fac54c. Sign-off run d17 gave SIGNOFF PASS with the figures recorded, and every own check passed on its layout. From a clean checkout, ``make signoff`` with the release bars (r33) gave SIGNOFF PASS on all six configurations with the same figures, and every own check passed. Releases 1.0 to 1.4 build as they were signed off, with their final DEFs byte for byte (runs b3 and b4).

* The slice sustains one line every 14.14 cycles in the 2:1 mix (15.7 ns, 4.07 GB/s of 64-byte lines) and returns an uncontended read in 24 cycles (26.7 ns), against the specification's unscaled 16 and 25 cycles. FEATURES reads 2; VERSION stays 0x0001_0003.
* Its RTL is release 1.3's with two patches in ``eco/``: the unit count, and the AXI4-Lite readys lowered in two hold branches of the port. After any reset the second changes nothing; from a power-up state it keeps the readys low at the edge at which ``cfg_rst_n`` first acts, which release 1.3 does not ensure (design review row 69).
* Ports and their order on each edge are release 1.3's, at the pitch of the longer edges, so the line switch needs a slice of its own built from ``pins/ruhr_ime_two_units_pin_table.csv``. The hand-off views are its own (``make handoff-two-units``). The integration notes (Variants) tell you how to choose a variant.
* The layout adds a scripted hold repair on the routed database, with the SDC read after OpenROAD's parasitics, and ends with release 1.2's threshold swap, which took its SLVT share from 3.60% to 0.69%.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5 (d17)
   * - Setup at SS, 900 MHz
     - 0 ps
     - +10.4 ps (each unit's loop +10.4 to +14.5 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +9.4 ps
   * - Throughput, read latency
     - 16 and 25 cycles
     - 14.14 and 24 cycles
   * - Round units per direction
     - 2
     - 2
   * - Die area
     - 31,000 um2
     - 30,351.4 um2
   * - SLVT share
     - 25%
     - 0.69%
   * - Static IR drop
     - 3% per rail
     - 1.20% VDD, 1.32% VSS
   * - Leakage at the workload, SS
     - none
     - 0.8766 mW (release 1.3: 0.8406 mW)
   * - Power at the workload, SS
     - none
     - 41.15 mW (release 1.3: 35.28 mW)
   * - Clock-pin slew at TT
     - 60 ps
     - 30.7 ps

Known gaps and open items of release 1.3 stand, and the switch owner's acceptance of the derivative's pin positions is open too. One mutant survives at two units that no test can catch (verification page, Known gaps).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.5's figures stand beside release 1.6's in the table of Release 1.6 (Targets and results), with their run names.

.. image:: images/layout_two_units.png
   :width: 480
   :alt: Floorplan of the two-unit derivative, placed cells coloured by unit

The picture (``make picture-two-units``) shows the derivative's final layout: the write-buffer and tracker SRAMs in the west and east columns, the key table on the north edge, in each half a decrypt unit (blue) beside the key table and an encrypt unit (red) below it, and the six data buses along the south edge. The one-unit releases put their one encrypt and one decrypt unit on the centre line below the key table (``make picture-grade``, ``doc/images/layout_1ghz.png``, and ``make picture-edge``, ``doc/images/layout.png``).

Sign-off record
~~~~~~~~~~~~~~~

Release 1.5, the two-unit derivative, gave SIGNOFF PASS in d17 with the frozen check of its ports and pin order against release 1.3, its goals (14.14 cycles per line, 24 cycles, two units, 30,351 um2) and gate simulation from random power-up states included, and wrote its figures to ``runs/signoff.csv``. The own checks passed on its layout (d20): scan shift through all 16 chains, the four-state reset check, the clock measurements with the plan's 48 ps bound at the register and SRAM clock pins, the threshold share and utilization, the floorplan check with release 1.0's pin order on each edge, its pin table and feed points, and equivalence of its netlist with its RTL. The reset-edge check passed 480 cases and the unit testbenches passed at two units. Rows 54 to 69 of the design review come from a fresh review of its plan and from its first sign-off run. After the edits that it brought to the shared stage scripts, the five earlier configurations still gave their final DEFs byte for byte (runs b3 and b4). From a clean checkout of d3cdd2b, ``make signoff SIGNOFF_RELEASE=--release`` (run r33) rebuilt the six configurations, with the five earlier DEFs byte-identical to r27's and the derivative's to d14's, and gave SIGNOFF PASS under the release bars on each (29, 30, 30, 30, 30 and 30 checks) with every own check passing, in 126 minutes, two configurations at a time. CI passed 23 steps in a fresh clone with an empty HOME in 947 s at 3fac54c. Release 1.5 is commit 3fac54c, which differs from d3cdd2b only in CI's step list, help texts and documents.

Release 1.4
-----------

Release 1.4 of Ruhr-IME is a second speed grade, ``ruhr_ime_1ghz``: release 1.3's function laid out anew for a 1000 ps ``clk`` and a 2000 ps ``cfg_clk`` in release 1.0's outline, pins and pin order. It is commit 3fdc952. From a clean checkout of it, ``make signoff`` (r27) and ``signoff run --release`` on each configuration (r28 to r32) gave SIGNOFF PASS on the grade and on releases 1.0 to 1.3 with the same figures, and every own check passed. VERSION reads 0x0001_0003, as in release 1.3, and the RTL is release 1.3's; no RTL change was needed. Release 1.3 stays the 900 MHz release, and releases 1.0 to 1.3 build as they were signed off.

* The slice runs at 1 GHz with the same cycles: 26.62 cycles per line in the 2:1 mix and 44 cycles of read latency, 26.62 ns and 44 ns. The port budgets stay in nanoseconds, so the line switch and the media scheduler keep the same time at the pins, and the slice's own share of each cycle is 111 ps shorter.
* The LEF and the pin table equal release 1.0's, so the chip's floorplan and the line switch's wiring need no change. The GDS, netlist, SPEF, Liberty and func SDC are the grade's own (``make handoff-grade``), with the func SDC at 1000 ps. The integration notes (Variants) tell you how to choose a grade and keep their views apart.
* The func SDC serves both grades and takes the period from ``CLK_PERIOD_PS``; the 900 MHz views read exactly what they read before.
* The grade ends with release 1.2's threshold swap, which took its SLVT share from 3.74% to 0.57%. Its leakage at SS is 0.847 mW, against release 1.3's 0.841 mW, and its power 38.7 mW against 35.3 mW.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (g2, r32)
   * - Setup at SS, 1 GHz
     - 0 ps
     - +10.5 ps (round loop +11.6 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +10.1 ps
   * - SLVT share
     - 25%
     - 0.57%
   * - Static IR drop (SRAM power scaled to 1 GHz)
     - 3% per rail
     - 1.29% VDD, 1.63% VSS
   * - Leakage at the workload, SS
     - none
     - 0.8473 mW
   * - Power at the workload, SS
     - none
     - 38.72 mW
   * - Throughput, read latency
     - 32 and 45 cycles at one unit
     - 26.62 and 44 cycles
   * - Die area
     - 27,800 um2
     - 27,429.8 um2

Known gaps and open items of release 1.3 stand. The grade's clock tree has fewer leaf buffers than release 1.3's, so its clock-pin slew at TT is 51.8 ps against a limit of 60 ps (release 1.3: 29.3 ps).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.4's figures stand beside release 1.6's in the table of Release 1.6 (Targets and results), with their run names.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.4, the 1 GHz grade, gave SIGNOFF PASS in g2 with the frozen check against release 1.3's outline and pins, and wrote its figures to ``runs/signoff.csv``; g1 had passed every other check before its figures were recorded. The own checks passed on its layout: scan shift through all 16 chains, the four-state reset check, the clock measurements, the threshold share and utilization, the floorplan check, the pin table, and equivalence of its netlist with release 1.3's RTL (run record Release 1.4 1 GHz grade). With its build added, ``make layout``, ``make eco-layout``, ``make leakage-layout`` and ``make edge-layout`` gave releases 1.0 to 1.3's DEFs byte for byte (runs b1 and b2). CI passed 20 steps in a fresh clone with an empty HOME, in 825 s at 9d67742. Release 1.4 is commit 3fdc952. From a clean checkout of it beside the locked limits, ``make signoff`` (run r27) rebuilt the five configurations, with the four 900 MHz DEFs byte-identical to r22's, and gave SIGNOFF PASS on each (29, 30, 30, 30 and 30 checks) with every own check passing, in 152 minutes, and ``signoff run --release`` gave SIGNOFF PASS on releases 1.0 to 1.3 (r28 to r31, 29, 30, 30 and 30 checks) and on the grade (r32, 30 checks, lock, frozen, goals and record included). All repeated the tables' figures exactly.

Release 1.3
-----------

Release 1.3 of Ruhr-IME is release 1.2 with one functional change, made as an ECO on release 1.2's signed-off layout. It is commit 8df7ae2. From a clean checkout of it, ``make signoff`` (r22) and ``signoff run --release`` on each configuration (r23 to r26) gave SIGNOFF PASS on all four releases with the same figures, and every own check passed. VERSION reads 0x0001_0003. Pins, outline, placement and clock tree are release 1.2's.

* No input accepts a transfer at the edge at which its reset acts. ``host_req_ready``, ``host_wdata_ready``, ``media_rdata_ready``, ``axil_awready``, ``axil_wready`` and ``axil_arready`` are now low in the cycle before that edge and stay low until the port is out of reset. In releases 1.0 to 1.2 a transfer could be accepted at that edge and was then lost. The outputs behave as before: the last beat or response can complete at the acting edge and is valid. The interface specification (Reset behaviour) and the integration notes (Resets) give the edges each neighbour sees.
* The ECO adds 22 RVT cells and removes 10. No cell of release 1.2 moves or changes size, and 64 nets are rerouted. Leakage stays at 0.841 mW at SS, and setup at SS is +9.5 ps (release 1.2: +10.1 ps).
* The scan steps in the integration notes now hold both resets low while ``scan_en`` falls, and ask you to hold the valids into the slice low from scan entry until the readys rise after the reset that follows scan.
* The hand-off views are release 1.3's (``make handoff``). The LEF and the pin table equal release 1.0's, so the chip's floorplan needs no change; the GDS, netlist, SPEF and Liberty views are new, with the same leakage figures as release 1.2's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (x3, r26)
   * - Input handshakes at or after the acting reset edge
     - none
     - none in 480 cases of the reset-edge check
   * - Cells added, removed, resized, moved
     - 44, 10, 0, 0
     - 22, 10, 0, 0
   * - Nets rerouted
     - 114
     - 64
   * - Leakage at the workload, SS
     - 0.88 mW
     - 0.8406 mW
   * - Setup at SS, 900 MHz
     - 0 ps
     - +9.5 ps
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - Power at the workload, SS
     - none
     - 35.28 mW

Known gaps and open items of release 1.2 stand, but for the reset edge (design review, row 26, closed for release 1.3). The ports around scan entry and exit are a rule for the integrator that no simulation checks (row 30).

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 come from run x3, the whole sign-off of the ECO layout with ``--record``; run x2 gave the same on the same layout. The ECO's targets were derived from the patch's size before the first sign-off run of its configuration (run record Release 1.3 reset edge). Release 1.2's figures come from run l3. Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (x3)
     - Release 1.2 (l3)
   * - No input handshake at or after the edge at which its reset acts
     - every case of the reset-edge check
     - 480 of 480 cases pass (``make reset-edge``)
     - 360 of 480 cases fail (``make reset-edge-negative``, on release 1.1's function, which release 1.2 keeps)
   * - ECO: cells added, removed, resized, moved
     - at most 44, 10, 0, 0
     - 22, 10, 0, 0
     - none
   * - ECO: nets rerouted
     - at most 114
     - 64
     - none
   * - Ports, pins, pin order, outline, placement, clock tree kept
     - frozen against release 1.2's layout
     - kept (sign-off's frozen check)
     - none
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8406 mW
     - 0.8406 mW
   * - Core clock at SS, setup
     - 1111 ps, 35 ps uncertainty, 5% OCV
     - +9.5 ps slack
     - +10.1 ps slack
   * - Hold at FF (and SS, TT), both modes
     - 8 ps uncertainty
     - +8.5 ps (+15.3 ps at TT, +24.4 ps at SS)
     - +8.4 ps (+15.3 ps at TT, +24.0 ps at SS)
   * - SLVT share
     - at most 25% of cells
     - 0.57%, and every new cell RVT
     - 0.57%
   * - Static IR drop at SS (estimate: SRAM power from the specification)
     - at most 3% per rail
     - 1.07% VDD, 1.47% VSS
     - 1.07% VDD, 1.47% VSS
   * - Throughput, 2:1 read/write mix
     - one line per 16 cycles with two units, so 32 with one
     - 26.62 cycles per line
     - 26.62 cycles per line
   * - Read-return latency, uncontended
     - 25 cycles with two units, so 45 with one
     - 44 cycles
     - 44 cycles
   * - Die area
     - at most 27,800 um2
     - 27,429.8 um2, unchanged
     - 27,429.8 um2
   * - Power at the workload, SS (estimate)
     - none
     - 35.28 mW
     - 35.28 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, figures recorded (x3); 30 with the record in r22 and r26
     - SIGNOFF PASS, 29 checks (l3); 30 with the record in r18 and r21

Setup at SS fell by 0.6 ps because one new gate loads a net that enters the worst path's NOR2 (run record, Before and after). The new paths from the synchronizers to the readys meet setup at SS by 509 ps or more and hold at FF by 81 ps or more.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.3 gave SIGNOFF PASS in x3 with the frozen check against release 1.2's layout and the ECO's goals included, and wrote its figures to ``runs/signoff.csv``. The own checks passed on its layout, and the reset-edge check passed 480 cases on its RTL (run record Release 1.3 reset edge). Release 1.3 is commit 8df7ae2. From a clean checkout of it beside the locked limits, ``make signoff`` (run r22) rebuilt the four releases and gave SIGNOFF PASS on each (29, 30, 30 and 30 checks) with every own check passing, in 125 minutes, and ``signoff run --release`` gave SIGNOFF PASS on release 1.0 (r23, 29 checks), release 1.1 (r24, 30 checks), release 1.2 (r25, 30 checks) and release 1.3 (r26, 30 checks, lock, frozen, goals and record included). All repeated the table's figures exactly. Row 26 of the design review is closed for release 1.3; it stays open for releases 1.0 to 1.2, whose function is locked.

Release 1.2
-----------

Release 1.2 of Ruhr-IME is release 1.1 with lower leakage, made as an ECO on release 1.1's signed-off layout. It is commit a2d2404. From a clean checkout of it, ``make signoff`` (r18) and ``signoff run --release`` on each configuration (r19 to r21) gave SIGNOFF PASS on all three releases with the same figures, and every own check passed. Its function, VERSION (0x0001_0001), pins and outline are release 1.1's.

* 4,129 standard cells that had setup slack were swapped to a higher threshold voltage of the same cell: 387 from SLVT to LVT, 706 from SLVT to RVT and 3,036 from LVT to RVT. The flavours share one footprint and pin shapes, so no cell was added, removed or moved, and no wire changed. The clock tree is untouched.
* Leakage at SS fell from 0.979 to 0.841 mW, 14% of the block's leakage and 41% of the standard cells'. The five SRAMs leak 0.645 mW, which no swap reaches. Setup at SS fell from +39.1 to +10.1 ps, the flow's margin of 10 ps.
* Each Liberty view now carries the macro's leakage at its corner (``cell_leakage_power``): 0.852 mW at SS, 0.664 mW at TT and 0.657 mW at FF, from the flow's power report with the workload's activity. The LEF and the pin table equal release 1.0's, so the chip's floorplan needs no change; the GDS, netlist, SPEF and Liberty views are new (``make handoff``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (l3, r21)
   * - Leakage at the workload, SS
     - 0.88 mW
     - 0.8406 mW
   * - Cells resized
     - 5,412
     - 4,129
   * - Cells added, removed, moved; nets rerouted
     - 0
     - 0, 0, 0; 0
   * - Setup at SS, 900 MHz
     - 0 ps
     - +10.1 ps
   * - Hold at FF
     - 0 ps
     - +8.4 ps
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 0.57%
   * - Power at the workload, SS
     - none
     - 35.28 mW

Known gaps and open items of release 1.1 stand unchanged. The reset-edge test now shows, on every host, media and AXI4-Lite channel, which transfers are accepted and dropped or completed at the edge where a synchronized reset first acts, and the interface specification states them (design review, row 26, open).

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures of release 1.2 come from run l3, the whole sign-off of the swapped layout with ``--record``; run l2 gave the same on the same layout. The swap's targets were derived from release 1.1's own cell mix and slack before its first sign-off run (run record Release 1.2 leakage recovery). Release 1.1's figures come from runs p11 (power), t11 (timing) and e3. Figures that touch the SRAMs rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (l3)
     - Release 1.1
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8406 mW
     - 0.9791 mW
   * - Cells resized
     - at most 5,412
     - 4,129
     - none
   * - Cells added, removed, moved; nets rerouted
     - 0
     - 0, 0, 0; 0
     - none
   * - Ports, pins, pin order, outline, placement, clock tree, logic, every layer kept
     - frozen against release 1.1's layout
     - kept (sign-off's frozen check, 26 items)
     - none
   * - Core clock at SS, setup
     - 1111 ps, 35 ps uncertainty, 5% OCV
     - +10.1 ps slack
     - +39.1 ps slack
   * - Hold at FF (and SS, TT), both modes
     - 8 ps uncertainty
     - +8.4 ps (+15.3 ps at TT, +24.0 ps at SS)
     - +8.5 ps (+16.8 ps at TT, +24.0 ps at SS)
   * - SLVT share
     - at most 25% of cells
     - 0.57%
     - 2.5%
   * - Static IR drop at SS (estimate: SRAM power from the specification)
     - at most 3% per rail
     - 1.07% VDD, 1.47% VSS
     - 1.08% VDD, 1.47% VSS
   * - Throughput, 2:1 read/write mix
     - one line per 16 cycles with two units, so 32 with one
     - 26.62 cycles per line
     - 26.62 cycles per line
   * - Read-return latency, uncontended
     - 25 cycles with two units, so 45 with one
     - 44 cycles
     - 44 cycles
   * - Die area
     - at most 27,800 um2
     - 27,429.8 um2, unchanged
     - 27,429.8 um2
   * - Power at the workload, SS (estimate)
     - none
     - 35.28 mW
     - 35.51 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (l3); 30 with the record in r18 and r21
     - SIGNOFF PASS, 29 checks (e3)

Leakage at TT and FF, from the flow's power report, is in the integration notes (Supply and power).

.. image:: images/layout_flavours.png
   :width: 480
   :alt: Release 1.2's floorplan, cells coloured by threshold flavour and by the swap

The picture (``make picture-leakage``) colours release 1.2's cells by threshold flavour. The swapped cells (green) are spread over the die, while the SLVT and LVT cells that remain sit in the round units and around the key expansion, whose paths set the clock.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.2 gave SIGNOFF PASS in l3 with the frozen check against release 1.1's layout and the swap's goals included, and wrote its figures to ``runs/signoff.csv``. The own checks passed on its layout: scan shift through all 16 chains, the four-state reset check, the clock measurements, the threshold share and utilization, the floorplan check, the pin table, and equivalence of its netlist with the patched RTL (run record Release 1.2 leakage recovery). Release 1.2 is commit a2d2404. From a clean checkout of it beside the locked limits, ``make signoff`` (run r18) rebuilt the three releases and gave SIGNOFF PASS on each (29, 30 and 30 checks) with every own check passing, in 94 minutes, and ``signoff run --release`` gave SIGNOFF PASS on release 1.0 (r19, 29 checks), release 1.1 (r20, 30 checks) and release 1.2 (r21, 30 checks, lock, frozen, goals and record included). All repeated the table's figures exactly.

Release 1.1
-----------

Release 1.1 of Ruhr-IME is release 1.0 with one functional change, made as an ECO on release 1.0's signed-off layout. It is commit 6fadc78. From a clean checkout of it, ``make signoff`` (r15) and ``signoff run --release`` on each configuration (r16, r17) gave SIGNOFF PASS on both releases with the same figures, and every own check passed. VERSION reads 0x0001_0001.

* A write to UNKNOWN_TAG_COUNT, UNMAPPED_COUNT, INVALID_SLOT_COUNT, HOST_FRAMING_COUNT or MEDIA_FRAMING_COUNT (0x050 to 0x060) clears that counter and is answered OKAY, so firmware can acknowledge a framing error, an unmapped request or an unknown tag, and restart a saturated counter, without ``rst_n``. STATUS bits 2 and 3 fall with their counters. The clear lands three ``clk`` cycles after the write's address and data are accepted, an event at the same edge is counted after it, and the specification states what a clear does around each reset (Ruhr-IME interface specification, Clearing the counters).
* Nothing else changes behaviour. A clear wipes the events counted between a read and the clear, so a read-then-clear log can miss events; read without clearing for exact counts.

The ECO added 153 cells and removed 55, moved and resized none, and rerouted 483 nets, against targets of 306, 55, 0, 0 and 640 derived from the patch. Ports, pins, pin order, outline, placement of every kept cell and the clock tree are unchanged, which sign-off's frozen check confirms against release 1.0's layout. The seven new flops are on the scan chains. The LEF and the pin table are equal to release 1.0's, so the chip's floorplan and the line switch's pin order need no change; the GDS, netlist, SPEF and Liberty views are new (``make handoff-eco``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (e3)
   * - Setup at SS, 900 MHz
     - 0 ps
     - +39.1 ps (round-unit loops +62.3 ps)
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Throughput, 2:1 mix
     - 32 cycles per line at one unit
     - 26.62
   * - Read-return latency, uncontended
     - 45 cycles at one unit
     - 44
   * - Static IR drop
     - 3% per rail
     - 1.08% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 2.5%
   * - Die area
     - 27,800 um2
     - 27,429.8 um2
   * - Power at the workload, SS
     - none
     - 35.5 mW

Known gaps and open items of release 1.0 stand unchanged. In addition, an AXI4-Lite write handshake at the edge where the port's synchronized reset first acts is dropped without a response, as in release 1.0; the specification now states it, and it is not tested at the top level.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures of release 1.1 come from run e3, the whole sign-off of the ECO layout with ``--record``. Release 1.0's come from run r12. In release 1.1 the ECO's 153 cells lie between 69 and 107 um across and 66 and 140 um up, around the west side of the key table, near the AXI4-Lite port and the status counters that they serve (``make picture-eco``). Figures that touch the SRAMs rest on their typical-only models and are estimates. The ECO's own targets were derived from the patch's size before its first sign-off run (run record Release 1.1 ECO).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (e3)
     - Release 1.0 (r12)
   * - Core clock at SS, setup
     - 1111 ps, 35 ps uncertainty, 5% OCV
     - +39.1 ps slack
     - +49.8 ps slack
   * - Round-unit loops at SS (group ``round_loop``)
     - 1111 ps
     - +62.3 ps slack
     - +62.3 ps slack
   * - Hold at FF (and SS, TT), both modes
     - 8 ps uncertainty
     - +8.5 ps (+16.8 ps at TT, +24.0 ps at SS)
     - +8.5 ps (+15.7 ps at TT, +23.9 ps at SS)
   * - Scan shift, 16 chains
     - 100 MHz
     - met; every chain flushed in simulation, the ECO's 7 flops on chains 5 and 15
     - met; every chain flushed in simulation
   * - SLVT share
     - at most 25% of cells
     - 2.5% of 55,344 cells
     - 2.5% of 55,246 cells
   * - Static IR drop at SS (estimate: SRAM power from the specification)
     - at most 3% per rail
     - 1.08% VDD, 1.47% VSS
     - 1.08% VDD, 1.47% VSS
   * - Throughput, 2:1 read/write mix
     - one line per 16 cycles with two units, so 32 with one
     - 26.62 cycles per line
     - 26.62 cycles per line
   * - Read-return latency, uncontended
     - 25 cycles with two units, so 45 with one
     - 44 cycles
     - 44 cycles
   * - Die area
     - at most 27,800 um2
     - 27,429.8 um2, unchanged
     - 27,429.8 um2
   * - ECO: cells added, removed, resized, moved
     - at most 306, 55, 0, 0
     - 153, 55, 0, 0
     - none
   * - ECO: nets rerouted
     - at most 640
     - 483
     - none
   * - ECO: ports, pins, pin order, outline, placement, clock tree kept
     - frozen against release 1.0's layout
     - kept (sign-off's frozen check)
     - none
   * - Power at the workload (estimate)
     - none
     - 35.5 mW at SS
     - 35.5 mW at SS
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (e3)
     - SIGNOFF PASS, 28 checks (r12, r13, r14)

Sign-off record
~~~~~~~~~~~~~~~

Release 1.1 gave SIGNOFF PASS in e3, and from a clean checkout of commit 6fadc78 in r15 to r17 with every own check passing (run records Release 1.1 ECO and Release 1.1).

Release 1.0
-----------

Release 1.0 of Ruhr-IME is the inline XTS-AES-128 slice ``ruhr_ime`` as a flat ASAP7 hard macro of 191.322 x 143.370 um, built with one round unit per direction (``ROUND_UNITS = 1``). It is commit 2dc5659, and the RTL was frozen at commit 7e7bd1d. The release adds, against the first signed-off build with two round units:

* The size set to one encrypt and one decrypt round unit, which serve both byte-lane halves from regions on the die's centre line. The parameter still builds two and three units.
* Checks of ``host_wdata_last`` and ``media_rdata_last``: a misframed line is counted in HOST_FRAMING_COUNT or MEDIA_FRAMING_COUNT, flagged in STATUS, and a misframed read returns with ``host_rdata_error``.
* A bounded key-table wait: the write response of LOAD_KEYS or LOAD_RANGES comes at most 13 ``cfg_clk`` cycles after the last earlier line has left.
* The FEATURES register (0x00C), which reports the built unit count.
* Scan chains linked along the clock tree's leaves and a hold margin of 5 ps, which cut the hold buffers at one round unit from 8,699 to 3,285.

Contents
~~~~~~~~

``make handoff-base`` (``make handoff`` at release 1.0) writes the views from the closed layout and reads each back: GDS, LEF, Liberty at SS, TT and FF, the netlist with its 16 scan chains, SPEF, the func and shift SDC with resolved budgets, the pin table and the pin-order files. The kit has no layout for the SRAM macros (fakeram7_64x256, fakeram_256x128 and fakeram7_128x64), so the GDS holds them as black boxes, and the chip's assembly must supply their layouts.

Targets and figures
~~~~~~~~~~~~~~~~~~~

The figures come from run r12 on the frozen RTL's layout. From a clean checkout of the release commit, ``make signoff`` (r13) and ``signoff run --release`` (r14) both gave SIGNOFF PASS with 28 checks passed and the same figures, and the own checks passed. Figures that touch the SRAMs are estimates. Release 1.0's figures also stand beside release 1.1's in the table of Release 1.1 (Targets and results).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup at SS, 900 MHz
     - 0 ps
     - +49.8 ps (round-unit loops +62.3 ps)
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Throughput, 2:1 mix
     - 32 cycles per line at one unit
     - 26.62
   * - Read-return latency, uncontended
     - 45 cycles at one unit
     - 44
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 2.5%
   * - Die area
     - 27,800 um2
     - 27,429.8 um2
   * - Cells
     - about 50,000 placed
     - 50,967 placed, 55,246 routed
   * - Power at the workload, SS
     - none
     - 35.5 mW

Known gaps
~~~~~~~~~~

* Two mutants survive that no test can catch at one round unit (verification page, Known gaps).
* At three round units the slice carries 11.84 cycles per line against the scaled 10.67. The release is built with one.
* At one unit the top-level traffic never makes the key loader wait, so the bounded wait is shown by the unit testbenches.
* Timing, power and IR drop through the SRAMs rest on typical-only models, so those figures are estimates.
* Sign-off's DRC judges a sample of the die's windows, and the kit has no LVS deck.

Open items
~~~~~~~~~~

* The switch owner has not accepted the south pin order. The files to accept are ``pins/south_pin_order.txt`` and ``pins/ruhr_ime_pin_table.csv`` at the release commit.
* The placed cell count is 2% over the requirements' estimate of 50,000, and the routed count 10% over.

Sign-off record
~~~~~~~~~~~~~~~

RTL freeze of release 1.0 was declared at commit 7e7bd1d. The outline was fixed then: a core of 187.002 x 139.050 um in a die of 191.322 x 143.370 um (27,429.8 um2). The locked limits hold release 1.0's RTL, so ``rtl/`` stays as it was signed off and every later change is a patch in ``eco/``: ``make eco-source`` applies release 1.1's to a copy in ``build/eco/src``, and ``make edge-source`` applies release 1.1's and then release 1.3's to a copy in ``build/reset_edge/src``.

Release 1.0 gave SIGNOFF PASS in r12, and from a clean checkout of commit 2dc5659 in r13 (``make signoff``) and r14 (``--release``), with every own check passing (run record Release 1.0).

Release commits
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it is
     - Built by
   * - 1.7
     - ffb0ea8
     - The 900 MHz spare-cell base ``ruhr_ime_spares``: release 1.6's RTL synthesized and laid out anew at 1111 ps by the stages that built release 1.4 (release 1.0's stage scripts) in release 1.0's outline, pins, floorplan and grid, with a spare stage of 44 groups (``flow/spare_set.txt``) before placement and release 1.2's threshold swap last. Same LEF, pin table and VERSION (0x0001_0003) as release 1.6.
     - ``make sp-layout``, sign-off configuration ``signoff/ruhr_ime_spares.toml``
   * - 1.6
     - ab6f2b5
     - Releases 1.3 and 1.4 with ``axil_arready`` low at the edge at which ``cfg_rst_n`` acts from any power-up state: the derivative's AXI4-Lite ready patch, as a functional ECO on each grade's routed layout, ``ruhr_ime_power_up`` on release 1.3's at 900 MHz and ``ruhr_ime_1ghz_power_up`` on release 1.4's at 1 GHz. Same outline, pins, LEF and VERSION (0x0001_0003).
     - ``make pu-layout`` and ``make pu1g-layout``, sign-off configurations ``signoff/ruhr_ime_power_up.toml`` and ``signoff/ruhr_ime_1ghz_power_up.toml``
   * - 1.5
     - 3fac54c
     - The two-unit derivative ``ruhr_ime_two_units``: release 1.3's RTL with ``ROUND_UNITS = 2`` and the AXI4-Lite ready patch (``eco/two_units_*.patch``), laid out anew at 900 MHz in its own outline, with a hold repair on the routed layout and release 1.2's threshold swap last. VERSION 0x0001_0003, FEATURES 2.
     - ``make tu-layout``, sign-off configuration ``signoff/ruhr_ime_two_units.toml``
   * - 1.4
     - 3fdc952
     - The 1 GHz grade ``ruhr_ime_1ghz``: release 1.3's RTL synthesized and laid out anew for a 1000 ps ``clk`` in release 1.0's outline and pins, ending with release 1.2's threshold swap. Same function and VERSION as 1.3.
     - ``make grade-layout``, sign-off configuration ``signoff/ruhr_ime_1ghz.toml``
   * - 1.3
     - 8df7ae2
     - Release 1.2 with every input ready lowered one edge before the edge at which its reset acts (VERSION 0x0001_0003), as a functional ECO of 22 cells on 1.2's routed layout. RTL and testbench changes are the patches ``eco/reset_edge_*.patch`` on top of release 1.1's.
     - ``make edge-layout``, sign-off configuration ``signoff/ruhr_ime_reset_edge.toml``
   * - 1.2
     - a2d2404
     - Release 1.1 with 4,129 cells swapped to a higher threshold voltage on its routed layout, as a scripted ECO that changes only the cells' masters. Same function and VERSION as 1.1.
     - ``make leakage-layout``, sign-off configuration ``signoff/ruhr_ime_leakage.toml``
   * - 1.1
     - 6fadc78
     - Release 1.0 with the counters cleared by a register write (VERSION 0x0001_0001), as an all-layer ECO on 1.0's routed layout. RTL and testbench changes are the patches in ``eco/``.
     - ``make eco-layout``, sign-off configuration ``signoff/ruhr_ime_eco.toml``
   * - 1.0
     - 2dc5659
     - The slice at one round unit, RTL frozen at 7e7bd1d (VERSION 0x0001_0000)
     - ``make layout``, sign-off configuration ``signoff/ruhr_ime.toml``
