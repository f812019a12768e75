Release 1.7 spare-cell base
===========================

Release 1.7 is release 1.6's 900 MHz function laid out anew with spare cells for later metal-only ECOs (``ruhr_ime_spares``, ``build/spares``). The RTL is release 1.6's copy (``make pu-source``), synthesized for 1111 ps, and the layout runs the stages that built release 1.4 (release 1.0's stage scripts) at 1111 ps in release 1.0's outline, pins, pin order, floorplan and power grid, with a spare stage between the grid and placement and release 1.2's threshold swap last. The plan's section Spare cells derives the spare set, its grid and its count. Releases 1.0 to 1.6 build as they were signed off.

The spare stage reads ``flow/spare_set.txt``, places 44 groups of 16 spares and 16 tie cells as fixed cells, ties every spare input through the spare's own tie cell and hangs every spare flip-flop on ``clk`` and ``scan_en``. After global placement, placement moves one flip-flop of each of the fewest groups that reach every ``cfg_clk`` register to ``cfg_clk``, and stitches all scan flip-flops, the spares among them, into the 16 chains. The tree stage marks the spare flip-flops dont_touch once the chains are relinked, and the swap skips every spare.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - j0
     - before a0fda42
     - The spare stage alone on release 1.0's grid at pitches of 15, 17, 19 and 21 um
     - 51, 44, 39 and 34 groups; the farthest row point 24.43, 21.94, 24.75 and 24.91 um (plan, Spare cells)
   * - j1
     - a0fda42 before the tie net rename
     - The layout to GDS, tie nets named after their tie cells
     - routed clean, +36.2 ps setup at SS and +6.1 ps hold at FF after routing (flow); scan shift, four-state check and equivalence passed
   * - z1
     - as j1
     - Whole sign-off of j1
     - rtl, structure and crossings ERROR, since the netlist reader refused a cell and a net of one name (design review row 83); the run was stopped there
   * - j2
     - a0fda42
     - The layout again, tie nets ``*_tied``
     - given to the plan's fresh review (design review rows 76 to 82); a first bound of the clock measurement on the spare flip-flops failed on g12's, which have no ``clk`` register within 25 um, and on g19's, 25.5 ps from their neighbours' mean at TT
   * - h1
     - before ed36000, with its stage scripts
     - The tree stage on j3's placement with the spare flip-flops dont_touch from the start
     - stopped with ODB-0370 when the chain relinking disconnected ``spare_g13_dff_2``'s scan input
   * - j3
     - before ed36000, with its stage scripts
     - The layout after the review: tie levels, ``cfg_clk`` spares chosen after global placement, spare flip-flops held after the relinking
     - placement +21.7 ps (flow), tree +17.2 ps, global route +22.7 ps with no overflow, routed +20.3 ps setup at SS and +5.6 ps hold at FF, 0 violations; the swap changed 4,730 masters and left +10.0 ps setup at SS and +9.0 ps hold at FF on OpenROAD's parasitics. Its clock measurement failed under a bound on each spare flip-flop's skew to its neighbours (g22 and g36 at SS, g00 at TT and FF, g24 at FF), which gated and ungated registers beside each other already exceed; the bound became the tree's register latencies (ed36000), under which o3 passed
   * - o3
     - before ed36000
     - ``make own-checks-spares`` on j3
     - every own check passed (Own checks)
   * - z2
     - before ed36000
     - Whole sign-off of j3
     - every check passed but the record, which had no row yet: 29 passed, 1 ERROR
   * - z3
     - ed36000
     - Whole sign-off of j3 with ``--record``
     - SIGNOFF PASS, 29 checks (record not applicable while it writes), 18 figures written to ``runs/signoff.csv``; the same DEF and GDS as z2 (sha256 08092ad2... and 2f51c3b1...), the same figures; 40 minutes with ``-j 8``
   * - hs1
     - 1a4a573
     - ``make handoff-spares``, ``make spare-table-check``
     - every view written and read back, the LEF equal to release 1.0's, the pin table matches, the spare table written into the hand-off and read back, and ``doc/spare_table.csv`` read back; leakage in the views 0.8345, 0.6616 and 0.6553 mW at SS, TT and FF (flow)
   * - se1
     - 1a4a573
     - ``make sp-early``
     - SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed on the placed layout
   * - w1
     - df25ba4
     - ``make sp-eco-trial`` on j3
     - 44 groups rewired, 396 nets rerouted, 0 violations, 0 wiring faults, no cell changed
   * - c1
     - df25ba4
     - ``make sp-congestion`` on j3
     - M2 to M4 track use in 5 um tiles: median 0.216, 90th percentile 0.354; 7 groups touch a tile above it, g19 the most (0.530)
   * - b5
     - ed36000
     - ``make layout eco-layout leakage-layout edge-layout grade-layout tu-layout pu-layout pu1g-layout`` after the edits to the shared stage scripts
     - every stage from the floorplan on reran (the ECO configurations' stages too); the sha256 of each of the eight final DEFs, taken before and after, are equal
   * - m2
     - ed36000
     - ``make mutant-proofs-signoff``
     - the mutant proofs and the AXI4-Lite port proof passed, and all their changed copies differed

j3's layout was built twice more, by stamps that changed with the tool command lines, and gave the same final DEF and GDS byte for byte (sha256 08092ad2... and 2f51c3b1..., the inputs that z2 and z3 record).

Spares
------

From the spare check on j3's final layout (o3) and the stage's report:

.. code-block:: text

   pass 1. share: 2.49% (1408 spare cells of 56453 placed cells, bounds 1% to 3%); without tie cells 1.26% (704 of 55749); placed cells 56453 with spares, 55045 without
   pass 2. type counts: 44 groups (record 44), each 16 spares (inv 3, nand2 3, nor2 3, aoi21 1, oai21 1, xor2 2, buf 1, dff 2) with a tie cell each
   pass 3. distance: farthest logic cell input286 22.19 um from g13, reach 25 um, 0 of 55045 logic cells beyond it (44 groups, numpy)
   pass 4. tied inputs: 1232 spare inputs on their own tie nets, 704 spares
   pass 5. flip-flops: 88 spare flops, 4 cfg_clk groups (g33, g37, g41, g42, at least 2); 15 clk chains of 781 to 782 flops; 1 cfg_clk chain of 495 flops (rule: the chains of one clock differ by at most one flop)
   pass 6. record: 1408 of 1408 recorded spares in place, FIXED and unchanged, 0 unrecorded

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Per group
     - In all
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 3
     - 132
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 132
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - 132
   * - aoi21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 44
   * - oai21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 44
   * - xor2
     - ``XOR2x2_ASAP7_75t_R``
     - 2
     - 88
   * - buf
     - ``BUFx8_ASAP7_75t_R``
     - 1
     - 44
   * - dff
     - ``SDFHx1_ASAP7_75t_R`` (84 on ``clk``, 4 on ``cfg_clk``)
     - 2
     - 88
   * - tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R`` (for nand2 and oai21)
     - 16
     - 704

Placement chose g33, g37, g41 and g42 for ``cfg_clk``: they bring a spare flip-flop within 25 um of all 491 ``cfg_clk`` flip-flops and the ``cfg_clk`` clock gate, which spread from x = 40 to 107 um and y = 91 to 141 um around the AXI4-Lite port and the key loader. The tie cells hold 1,232 spare inputs. The design repair warned (RSZ-9918) that 440 of the tie outputs hold several pins and would have split them, and left them, since they are dont_touch.

The layout picture rings each group (``make picture-spares``):

.. image:: ../doc/images/layout_ruhr_ime_spares.png
   :width: 600
   :alt: Release 1.7's final layout, cells coloured by unit, the 44 spare groups ringed

Clock tree
----------

Every spare flip-flop is a sink of its tree: the clock measurement at each mode and corner requires its latency to lie within its clock's register latencies, and passes. It also reports the largest skew from a spare flip-flop to a register of its clock within 25 um:

.. code-block:: text

   build/spares/logs/clock_func_SS.log
   clk: 11729 registers, latency 303.2 to 378.7 ps, mean 333.4 ps
   cfg_clk: 495 registers, latency 350.1 to 352.6 ps, mean 351.4 ps
   Spare flip-flops: 88, within their trees' register latencies; largest skew to a neighbour 51.1 ps (spare_g25_dff_1 on clk at 326.6 ps, 992 registers)
   clk port registers: 2392, farthest 29.1 ps from the mean (u_media_port.media_wdata_data[196]$_DFF_P_/CLK)
   Register and SRAM clock pins: slowest edge 56.9 ps

The largest skews to a neighbour stand beside the round units, whose registers sit behind clock gates: g25's neighbours read 312.6 to 377.7 ps at SS against the spare's 326.6 ps. The tree came out with 946 clock-tree cells against release 1.6's 1,244, so its clock-pin slew at TT reads 47.4 ps in sign-off against 29.3 ps, under the limit of 60 ps, and the slowest register or SRAM clock pin reads 56.9 ps at SS in the own measurement, which holds every mode and corner to 60 ps.

Rehearsal and congestion
------------------------

``make sp-eco-trial`` (w1) rehearses a metal-only change on a copy of the final layout. In every group it frees both inputs of a NAND2 and ties them to the two nearest logic nets, puts the NAND2's output on the ``clk`` flip-flop's D and an XOR2's input, gives the XOR2 a third nearby net and its output to the buffer, destroys the wires of every touched net, and routes them again with the incremental global route and the detailed router:

.. code-block:: text

   build/spares/logs/spare_eco_trial.log
   Rehearsal: 44 groups, 396 nets rerouted in 0.1 min, 0 violations, 0 wiring faults, 0 cells changed

The rehearsal reached the inputs and outputs of four spare types in every group, g19 included, which stands in the die's densest wiring below the key table. ``make sp-congestion`` (c1) measures the routed M2 to M4 track use in 5 um tiles (``doc/images/spare_congestion.png``). The design's median tile uses 0.216 of its tracks, the 90th percentile 0.354 and the 99th 0.489. The median group's tiles use 0.220, at the design's 51st percentile. Seven groups touch a tile above the 90th percentile: g19 (0.530, the 99.9th percentile), g18 (0.420), g02 (0.401), g20 (0.388), g25 (0.372), g03 and g07. g18 to g20 form the row just below the key table, and g02 and g03 stand over the south port band. The measure takes track capacity from the LEF's pitch without the power rails, so it reads somewhat low.

.. image:: ../doc/images/spare_congestion.png
   :width: 600
   :alt: M2 to M4 track use in 5 um tiles with the spare groups outlined

Before and after
----------------

Release 1.7's figures are z3's (z2's are the same), release 1.6's u1's, on release 1.3's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (z3)
     - Release 1.6 (u1)
   * - Setup at SS
     - +10.4 ps
     - +9.5 ps
   * - Hold at FF (TT, SS), both modes
     - +7.6 ps (+14.3, +15.0)
     - +8.5 ps (+15.3, +24.4)
   * - Leakage at the workload, SS
     - 0.8228 mW
     - 0.8406 mW
   * - Power at the workload, SS
     - 35.03 mW (clock tree 2.05 mW)
     - 35.28 mW (clock tree 2.33 mW)
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.46%
     - 1.07%, 1.47%
   * - Wire length, vias
     - 554,193 um, 600,428
     - 554,617 um, 601,227
   * - Placed cells, cell area
     - 56,453 (55,045 without spares), 9,196.3 um2
     - 55,357, 9,093.2 um2
   * - Clock-pin slew at TT (sign-off), clock skew, port skew
     - 47.4 ps, 75.5 ps, 29.1 ps
     - 29.3 ps, 59.7 ps, 20.0 ps
   * - SLVT share
     - 0.46% (258 cells)
     - 0.57% (314 cells)
   * - Timed endpoints
     - 51,975
     - 51,799

The spares take 123.8 um2 (93.0 um2 without their tie cells), 1,408 cells and 88 clock sinks, and the layout's cell area is 103 um2 above release 1.6's, since the tree has 298 fewer cells and hold repair added 184 fewer buffers. The spares' own leakage: by the SS library's state tables for their tied inputs (the largest entry where a state leaves a pin free, such as a flip-flop's QN), a group's 16 spares leak about 37 nW, so the 44 groups about 1.6 uW, and the tie cells add little. The layout as a whole leaks 17.8 uW less than release 1.6, because it was laid out anew: its clock tree has 298 fewer cells, all of them LVT, and the swap left fewer SLVT cells. Hold at FF is 0.9 ps lower and setup at SS 0.9 ps higher, both set by the repair and the swap's floors as in releases 1.2 to 1.6.

Worst path of each class at SS (setup) and FF (hold, func), from sign-off's tables (``scripts/path_classes.py build/signoff/z3/timing/func/SS/sta.tsv``, and ``--check hold`` on the FF table; z2's are the same), in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.7 (z3)
     - Setup, 1.6 (u1)
     - Hold, 1.7 (z3)
     - Hold, 1.6 (u1)
   * - Round loop
     - +10.4
     - +11.7
     - +15.5
     - +11.8
   * - Key expansion
     - +11.9
     - +13.0
     - +10.7
     - +12.6
   * - Clock-gate enables
     - +16.6
     - +20.3
     - +95.3
     - +95.2
   * - Key table SRAM inputs
     - +11.1
     - +9.5
     - +45.5
     - +37.2
   * - Other SRAM inputs
     - +15.0
     - +14.1
     - +16.4
     - +20.1
   * - SRAM outputs
     - +668.9
     - +679.0
     - +127.6
     - +132.1
   * - ``host_rdata_ready``
     - +10.4
     - +11.0
     - +36.1
     - +23.5
   * - Other input ports
     - +11.1
     - +11.3
     - +7.6
     - +8.5
   * - Output ports
     - +221.0
     - +215.7
     - +41.6
     - +50.2
   * - AXI4-Lite port registers
     - +312.8
     - +244.1
     - +12.6
     - +12.9
   * - Other ``clk`` registers
     - +11.3
     - +10.1
     - +9.3
     - +9.2

The reset inputs meet setup by +171.7 ps (u1: +194.0). The table holds each endpoint's worst path only, so the SRAM output class reads high, as in the earlier records.

Own checks
----------

On j3's final layout (o3): scan shift through all 16 chains with the 88 spare flip-flops in them (16 chains traced, 12,224 scan flip-flops, simulation and traffic passed, no key word left in a flip-flop), the four-state check on the RTL, the synthesized netlist and the layout's netlist, the clock measurements at each mode and corner, the floorplan check on the placed and the final layout, SLVT share 0.46% and utilization 60.42%, the pin table equal to release 1.0's, equivalence of the final netlist with its spares against release 1.6's RTL (proved with ``scan_en`` low), the reset check from random start states on the final netlist (2,400 of 2,400 in 212 s), and the spare check with its two faulty copies (the copy without g07 failed items 2, 3, 5 and 6, the one with a floating input item 4). The spare table's read-back joined the own checks after o3 and ran in hs1.

Not checked
-----------

* The rehearsal routes a change into every group but does not time it, and uses two inputs of the NAND2 and XOR2, the buffer and one flip-flop of each group; the other spares' pins were reached only by their tie nets.
* The tie levels leave a useful gate when only some inputs are freed, which no rehearsal has used.
* The spare flip-flops sit within their trees' latencies, but up to 51.1 ps from a neighbour beside the gated round units; a change that uses one there must be timed against those registers.
* Equivalence holds with ``scan_en`` low. In shift the spare flip-flops are ordinary chain members, which the scan shift check covers.

Release run (r35)
-----------------

Release 1.7 is commit ffb0ea8. Run r35 was ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_RUN_THREADS=5`` in a fresh clone of it beside the locked limits, with ``build/`` a new empty folder. It ran the mutant and port proofs and their changed copies, rebuilt the nine layouts, whose final DEFs equal the working build's byte for byte (sha256 compared), then ran ``signoff run --release`` and the own checks on each configuration, three at a time, with the release checks of each, and ended with exit 2 after 204 minutes. Three sign-off runs side by side exceeded the machine's 47 GB: the kernel's out-of-memory killer stopped release 1.6's 900 MHz run (``ruhr_ime_power_up``) in its first minutes, so r35 ended with that configuration failed and the eight others passed. Release 1.6's job went on with its own checks and release checks, which passed (the reset check from random start states on every seed at one and two units and on its netlist, its negative runs, the reset-edge check and the unit testbenches), as did every other configuration's own checks, release 1.7's spare check with its two faulty copies and its spare table read-back among them. Release 1.6's 900 MHz part was then run again in the same build: a first rerun beside r35's last three jobs, with its out-of-memory score raised so that it and not r35's runs would be stopped, was stopped that way (r35b); the second (r35c), started once two of r35's jobs remained and alone on the machine for its last hour, gave SIGNOFF PASS with 30 checks, record included, in 102 minutes with ``-j 2``, and ``make signoff-release-1.6`` ended with exit 0, its own checks and release checks passing again. So every one of the nine configurations passed ``signoff run --release`` in r35's clean build.

.. code-block:: text

   r35  SIGNOFF PASS ruhr_ime_two_units: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  ruhr_ime_power_up: Killed (out of memory, kernel log: Killed process 19087 (python3) ... anon-rss:6835440kB)
   r35  SIGNOFF PASS ruhr_ime_1ghz_power_up: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime_reset_edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35  SIGNOFF PASS ruhr_ime_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r35b ruhr_ime_power_up: Killed (out of memory, as its raised score chose)
   r35c SIGNOFF PASS ruhr_ime_power_up: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI at the release commit passed 26 steps in 1,106 s of steps, 18 min 32 s in all, alone on the machine with an empty HOME and a bare PATH (ci21).
