Release 1.8 STATUS bit 4
========================

Release 1.8 adds STATUS bit 4 (UNKNOWN_TAG_ERROR) and reads VERSION 0x0001_0004, as a metal-only ECO on release 1.7's final layout (``ruhr_ime_tag_status``, ``build/tag_status``). The RTL is release 1.6's with ``eco/tag_status_rtl.patch``, and the testbench takes ``eco/tag_status_tests.patch`` (``make ts-source``). The plan's section Release 1.8: STATUS bit 4 as a metal-only ECO gives the gates, taps, spares, layers and the rerouted-net count. The ECO stage reads release 1.7's final database and the committed spare map, frees 26 spares from their ties, rewires four mux inputs, routes the changed nets and writes the final layout, which is then extracted and streamed as release 1.7's was. Releases 1.0 to 1.7 keep their scripts and settings.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - tb1
     - 7fcac0b
     - The patched testbench, twelve tests at seeds 1 to 3, on release 1.8's RTL and on release 1.7's (release 1.6's); the bench built in Verilator; the unit testbenches; three broken copies of release 1.8's RTL
     - 36 of 36 pass on release 1.8; 33 of 36 fail on release 1.7, every failure on VERSION or STATUS bit 4 (the three vectors runs read neither); the key table's unit bench passes 755 on release 1.8 and fails 30 on release 1.7; each broken copy fails
   * - pf1
     - be22e72
     - ``make tag-status-port-proof`` and ``tag-status-port-proof-negative``
     - both proofs hold at all 440 output bits, about 8 s each; the eight changed copies differ, each within 8 s
   * - sm1, sm2
     - e6eca92
     - One sign-off run of the derivative's configuration at ``-j 4`` (sm1) and at ``-j 8`` held to four cores (sm2), with the summed memory of the run's process tree sampled every 2 s
     - SIGNOFF PASS both; peak 17.2 GiB at 4 threads (a routing check and the run itself) and 23.1 GiB at 8 (six timing sessions side by side), against 9.0 GiB that the largest single process reached; 37 and 46 minutes
   * - y0
     - before 8635a3d
     - Router trials on a copy of release 1.7's final layout: a NAND2 spare tapped onto two counter bits, the router's top layer set to M3, the global router's layers set to M2 and M3, layer ranges held per net, dont_touch on every other net
     - with the top layer at M3 the router stops (DRT-0073), since 116 ports on M5 and M7 have no access; the global router's layers alone do not hold the detailed routes (a new net took M4 to M6); a net held to a range is routed anew wherever its wire lies outside the range; dont_touch keeps no neighbour in place
   * - y1
     - before 8635a3d
     - The patch with the STATUS and VERSION decodes and counter bit 0 tapped where they are driven, taps unheld, the design's layers at M2 to M4
     - 0 violations; the decodes' and bit 0's wires above M4 were routed anew on M5 to M7, and two neighbours moved on M2 and M3
   * - y2
     - before 8635a3d
     - As y1, with the three taps held to M2 to M7 and VERSION taken from its inverter, bit 0 from its inverter
     - 0 violations; the STATUS decode's branch left its M7 trunk by a via stack from M7 to M1 beside g33, so M5 and M6 changed
   * - y3
     - before 8635a3d
     - The STATUS decode rebuilt by three spares from its four inputs, every tap on M1 to M4
     - 0 violations; a neighbour, ``_017918_``, had its M5 segment shortened and its V4 via moved to make way at g33
   * - y4
     - before 8635a3d
     - As y3, with the 8,756 nets that have wire above M4 routed first so that they give way last
     - 0 violations, 0 wiring faults; 76 nets changed, exactly the ECO's own, none on V4 or above
   * - y5
     - 8635a3d
     - ``make ts-eco`` (y4 as a stage), extraction, GDS, clock measurements and flow timing
     - 7 s; 0 violations, 0 wiring faults; setup +9.9 ps at SS (release 1.7: +10.0), hold +9.0 ps at FF (+9.0) (flow); every clock measurement passed; 7 layers differ from release 1.7's GDS, M1 to M4
   * - ts1
     - 8635a3d
     - Whole sign-off of y5
     - SIGNOFF FAIL: 28 passed; goals failed on cells_removed 26 (at most 0), since the 26 freed tie cells had no net left; record ERROR, no row yet
   * - o4
     - 8635a3d
     - ``make own-checks-ts`` on y5
     - every check passed but the spare check, which refused release 1.7's chain file as newer than the layout (its timestamp, not its content, had changed when release 1.7's tree stage was run again with the same result)
   * - y6
     - 35ff63e
     - The ECO with each freed tie net kept on its tie cell, without load or wire
     - 0 violations, 0 wiring faults; frozen, goals (cells_removed 0) and structure passed in a partial run
   * - ts2
     - 9454808
     - Whole sign-off of y6 with ``--record`` (the sign-off command refuses ``--record`` with ``--release``)
     - SIGNOFF PASS, 29 checks (record not applicable while it writes), 18 figures written to ``runs/signoff.csv``; 27 minutes with ``-j 8``
   * - o5
     - 9454808
     - ``make own-checks-ts`` on y6
     - every check passed (exit 0); see Own checks
   * - hs2
     - 9454808
     - ``make handoff-ts`` on y6
     - every view written and read back; the LEF and pin table equal release 1.0's; spare table 704 spares; changed-mask list written
   * - ci22
     - 02da9d9
     - CI in a fresh clone with an empty HOME and a bare PATH, beside r36's layout stages
     - 26 passed, 0 failed, 11 min 37 s in all
   * - r36
     - 02da9d9
     - ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` from a clean checkout beside the locked limits, with an empty build folder; the job count came from the measured peak (2 at a time)
     - SIGNOFF PASS under the release bars on the nine earlier configurations; release 1.8 FAIL on size, equiv, gate simulation and the record for a missing synthesized netlist (design review row 91); all ten final DEFs byte-identical to the working build's; exit 2 after 200 minutes
   * - r36b
     - 0ae86d3, in r36's build
     - ``make signoff-release-1.8 SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` with the fixed sign-off target, beside r36's jobs with its out-of-memory score raised
     - SIGNOFF PASS on ``ruhr_ime_tag_status`` with 30 checks, record included (20 of 20 figures equal to ts2's), frozen 17 of 17 with V9 and Pad; own checks and release checks passed; exit 0 in 46 minutes

The spare stage's record and the chain file come from release 1.7's build. Release 1.7's tree stage ran again once in this session, after its script's comment changed, and wrote the same database (the routing stage's input stamp did not change), so release 1.7's final DEF and GDS are those of r35.

Taps, layers and trials
-----------------------

The taps were chosen from the final netlist of release 1.7. The first choice, the STATUS and VERSION decodes where they are driven and counter bit 0's QN, has wire on M5 to M7. The router keeps a net's wire only while every segment lies in the net's layer range, so such a tap either widens the ECO's layers or has its high wire routed anew (y1). Held to all signal layers, a tap keeps its wire but may be joined anywhere along it: the STATUS decode's branch dropped from the M7 trunk right above g33 (y2). The taps were therefore moved to nets that lie on M1 to M4: bit 0's inverter output, the VERSION decode's inverter output, and the STATUS decode's four inputs, from which three spares in g41 rebuild it. With every tap low, the router still moved a neighbour's M5 segment by 0.34 um to make way for a pin access at g33 (y3); routing the 8,756 nets that have wire above M4 first, so that they give way last, left every net but the ECO's own as it was (y4, y5, y6).

The trials y0 to y4 ran a copy of the stage script on copies of release 1.7's final database in a scratch folder, 7 to 10 s each; only y5 and y6 are stages of the flow.

Sign-off
--------

ts2 gave SIGNOFF PASS with 29 checks. Against release 1.7 (z3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (ts2)
     - Release 1.7 (z3)
   * - Setup at SS, func
     - +8.0 ps, ``host_rdata_ready`` to ``u_status.in_flight[5]``
     - +10.4 ps
   * - Hold at FF, func (TT, SS)
     - +8.8 ps (+14.3, +15.0)
     - +7.6 ps
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - laid out anew
   * - Nets rerouted
     - 76 (goal at most 76)
     - laid out anew
   * - Frozen: base layers, ports, pins, pin order, outline, V4 to M9
     - 0 changes each
     - ports, pins, pin order, outline, M8 and M9 against release 1.0
   * - Leakage at the workload, SS
     - 0.8228 mW
     - 0.8228 mW
   * - Power at the workload, SS
     - 35.03 mW
     - 35.03 mW
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.46%
     - 1.07%, 1.46%
   * - Wire length, vias
     - 554,739 um, 600,649
     - 554,193 um, 600,428
   * - Clock-pin slew at TT, port skew at SS
     - 47.4 ps, 29.1 ps
     - 47.4 ps, 29.1 ps
   * - Placed cells, cell area
     - 56,453, 9,196.3 um2
     - 56,453, 9,196.3 um2

The setup figure is 2.4 ps lower than release 1.7's, but not through the ECO: the worst path has the same data arrival in both layouts, and sign-off takes another register as the reference of the ``clk`` port budgets (``held_payload[20]`` instead of ``held_block[18]``, 2.3 ps later) once the mean ``clk`` arrival moved by about 1 fs with the ECO's loads, so the budget of ``host_rdata_ready`` moved (found by the review of the plan). Hold at FF is 1.2 ps higher for the same reason on the other side.

Worst path of each class at SS (setup) and FF (hold, func), from sign-off's tables (``scripts/path_classes.py build/signoff/ruhr_ime_tag_status/timing/func/SS/sta.tsv``, and ``--check hold`` on the FF table), in ps, with release 1.7's from its record:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.8 (ts2)
     - Setup, 1.7 (z3)
     - Hold, 1.8 (ts2)
     - Hold, 1.7 (z3)
   * - Round loop
     - +10.4
     - +10.4
     - +15.5
     - +15.5
   * - Key expansion
     - +11.9
     - +11.9
     - +10.7
     - +10.7
   * - Clock-gate enables
     - +16.6
     - +16.6
     - +95.3
     - +95.3
   * - Key table SRAM inputs
     - +11.1
     - +11.1
     - +45.5
     - +45.5
   * - Other SRAM inputs
     - +15.0
     - +15.0
     - +16.4
     - +16.4
   * - SRAM outputs
     - +668.9
     - +668.9
     - +127.6
     - +127.6
   * - ``host_rdata_ready``
     - +8.0
     - +10.4
     - +37.2
     - +36.1
   * - Other input ports
     - +8.8
     - +11.1
     - +8.8
     - +7.6
   * - Output ports
     - +223.4
     - +221.0
     - +40.5
     - +41.6
   * - AXI4-Lite port registers
     - +312.5
     - +312.8
     - +12.6
     - +12.6
   * - Other ``clk`` registers
     - +11.3
     - +11.3
     - +9.3
     - +9.3
   * - The ECO's endpoints (``axil_rdata`` bits 0, 1, 2 and 4)
     - +366.3 (bit 4, from ``axil_araddr[9]``)
     - +437.6
     - +63.8 (bit 2)
     - +64.2 (bit 2)

The ECO's own paths, in the flow's timing on OpenROAD's parasitics (y5, ``make ts-timing``): the worst path through any used spare meets setup by +361.4 ps at SS and hold by +61.0 ps at FF, and the counter path from ``u_status.unknown_tag_count[0]`` into bit 4 is timed from the ``clk`` edge at 1111 ps to the ``cfg_clk`` edge at 2222 ps with +482.9 ps (bit 0's inverter, eight spares and the mux, 312 ps from the inverter's output to D), and at the common edge for hold. No spare flip-flop is used.

Own checks
----------

On y6 (o5): the clock measurements at each mode and corner (every register and SRAM clock pin under 60 ps, 56.9 ps at SS), scan shift through all 16 chains (42 passed), the four-state check (3 passed), the floorplan check, SLVT share 0.46% and utilization 60.42%, the pin table equal to release 1.0's, equivalence of the final netlist with release 1.8's RTL (proved in 12 s with ``scan_en`` low), the reset check from random start states on the final netlist (2,400 of 2,400 in 158 s), the spare check with the spare map (8 items: 26 used spares as the map says, 49 of their inputs on the map's nets, 26 freed tie cells driving no load, 678 free spares tied, free share 2.40%, free reach 37.48 um from g36 with 41 of 44 groups full), its three faulty copies, the spare map written again and equal to the committed one, the changed-mask list (M1, V1, M2, V2, M3, V3 and M4 differ, the 36 other layers are equal, 96 s) and its moved-cell copy, which fails on 14 base layers, and the rerouted-net list (50 rerouted, 26 new, 76 in all). o5's faulty tie-driver copy put the tie output on two nets and failed every item on an unreadable netlist; the copy was corrected to move the output, and ``make ts-spare-check-negative`` then failed it on the freed-ties item alone (by hand after o5). Release 1.8's RTL passed the reset-edge check (480 of 480, VERSION 0x0001_0004) and every unit testbench (the key table 755 checks, the status unit, the round units and the core at one unit).

.. image:: ../doc/images/layout_ruhr_ime_tag_status_zoom.png
   :width: 480
   :alt: The ECO's neighbourhood, x 40 to 90 um and y 80 to 140 um, with the used spares and the ECO's routes by layer

The picture (``make picture-ts``) shows the ECO's neighbourhood: the used spares in green, and the whole wire of every net that the ECO routed or tapped, by layer (M2 magenta, M3 blue, M4 red). The bundle at y = 104 um joins g32 and g33, M3 runs climb to g36, g37 and g41 and drop to g28, and the M4 runs at the top reach the STATUS decode's inputs beside the key table.

Not checked
-----------

* Sign-off's DRC judges its own sample of 60 of the die's 300 windows, which held only part of the ECO's new wire; the router's check of the whole layout after the ECO found no violation (design review row 86). No further seeds were run.
* The free spares reach every logic cell only within 37.48 um after the ECO (design review row 85).
* The map was made by hand from the RTL patch, not by synthesis restricted to the spare types; the equivalence proofs show that it and its taps are what the RTL means.
* The ECO's timing rests on sign-off's and the flow's parasitics of a layout whose other wires did not move; no extracted timing of release 1.7 with the ECO's nets alone was compared.

Release run
-----------

Run r36 was ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` in a fresh clone of 02da9d9 beside the locked limits, with ``build/`` a new empty folder. ``make signoff`` took its job count from the measured peak memory: 46.3 GiB available fitted two runs of 17.2 GiB with the 1.25 margin, and 15 cores three runs of 4 threads, so two at a time. It ran the mutant, AXI4-Lite port and release 1.8 port proofs and their changed copies (all passed), rebuilt the ten layouts in about 27 minutes, with every final DEF byte-identical to the working build's (sha256 compared, release 1.7's equal to z3's recorded 08092ad2...), and then ran ``signoff run --release`` and the own checks on each configuration. It gave SIGNOFF PASS under the release bars on the nine earlier configurations (29 checks for release 1.0, 30 for each of the others, records included), with every own check and release check passing on them, and ended with exit 2 after 200 minutes.

Release 1.8 failed there: its sign-off target did not build the synthesis of release 1.8's RTL, which sign-off's size, equiv and gate simulation read and which only the equivalence step of the own checks, after sign-off, asked for, so sign-off gave ERROR on those three and FAIL on the record (synth_cells not measured), 26 passed, and the four-state check of the own checks found no synthesized netlist either. Every other own check of release 1.8 passed in r36, the spare check, its faulty copies, the spare map, the changed-mask list and its moved-cell copy, the rerouted-net list (76), equivalence and the reset check from random start states (2,400 of 2,400) among them. The working build had the netlist from an earlier ``make ts-synth``. Commits 77e8e45 and 0ae86d3 make release 1.8's sign-off and own-check targets build it first. Release 1.8's part then ran again in r36's build from a second checkout of 0ae86d3 (r36b), beside r36's jobs with its out-of-memory score raised, and gave SIGNOFF PASS with 30 checks, record included (20 of 20 figures as in ts2), the frozen check with V9 and Pad (17 items) and the goals (9 items), and exit 0 with its own checks, its reset-edge check and its unit testbenches passing. The synthesized netlist that it read was the one that r36's equivalence step had built in the same build. So release 1.8 passed under the release bars in r36's clean build, but not in r36 itself, and r36 does not meet the release's bar of all ten verdicts in one run.
