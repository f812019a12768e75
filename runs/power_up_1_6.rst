Release 1.6 power-up readys
===========================

Release 1.6 brings the derivative's AXI4-Lite ready fix (design review row 69) to the two one-unit grades. In releases 1.3 and 1.4 the read block of ``ime_axil_port`` holds ``axil_arready`` while a response waits, so a power-up state with ``axil_rvalid`` high and ``axil_arvalid`` and ``axil_rready`` low keeps arready high into the edge E at which the first ``cfg_rst_n`` acts. The release is two functional ECOs, one on release 1.3's routed layout at 900 MHz (``ruhr_ime_power_up``, ``build/power_up``) and one on release 1.4's at 1 GHz (``ruhr_ime_1ghz_power_up``, ``build/power_up_1ghz``). Releases 1.0 to 1.5 build as they were signed off.

The patch
---------

The RTL is release 1.3's with the derivative's ready patch (``eco/two_units_ready_rtl.patch``), which touches ``ime_axil_port`` alone and applies to release 1.3's copy as it stands. ``make pu-source`` writes the patched copy to ``build/power_up_src/src``. The write block now lowers ``axil_awready`` and ``axil_wready`` in the branch that releases both held words, and the read block sets ``axil_arready`` to ``axil_rready && !cfg_rst_next`` while a response waits. After any reset these readys are already low in those states. VERSION stays 0x0001_0003 and FEATURES 1, and the tests are release 1.3's, unchanged (interface specification, Reset behaviour, says why software need not tell the releases apart).

The three ready registers lose their enables, so synthesis names their flops ``$_DFF_P_`` where both released layouts have ``$_DFFE_PP_``. The ECO stage's netlist step then counted the patch against each layout:

.. code-block:: text

   build/power_up/logs/eco_layout.log
   [INFO ECO-0020] Of 50474 inputs of registers, blocks and output ports 1 get another signal. 0 gates of the new netlist come, 0 signals are mended by a few gates, 4 inputs of gates move. The solver proved 3900 nets equal and gave up on 0.
   [INFO ECO-0023] Of 58114 cells 3 go and 4 come; 5 pins of cells that stay change nets; 8 nets have other pins.
   build/power_up_1ghz/logs/eco_layout.log
   [INFO ECO-0023] Of 59536 cells 1 go and 4 come; 5 pins of cells that stay change nets; 9 nets have other pins.

Targets
-------

The targets in ``signoff/ruhr_ime_power_up.toml`` and ``signoff/ruhr_ime_1ghz_power_up.toml`` were set from that count before the first sign-off run of either configuration (u1, v1) and were not changed after it, by release 1.3's rules. Each configuration includes its base's locked limits unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
     - Derivation
   * - ``cells_added``
     - at most 8
     - at most 8
     - Twice the step's 4 cells, as release 1.3's targets were set
   * - ``cells_removed``
     - at most 3
     - at most 1
     - The gates of the old cones, and nothing else
   * - ``cells_resized``, ``cells_moved``
     - 0
     - 0
     - No released cell may change flavour, size or place
   * - ``nets_rerouted``
     - at most 16
     - at most 18
     - Twice the nets that get other pins (8 and 9)
   * - ``leakage_power_mw``
     - at most 0.88
     - at most 0.88
     - Release 1.2's target, which both bases meet (0.8406 and 0.8473 mW)

Each frozen table (``make pu-frozen``, ``make pu1g-frozen``, written from the stage's change list) starts from its base's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. Its only exceptions are the removed gates: ``eco10299``, ``eco10300`` and ``eco__081146_`` at 900 MHz (two inverters and an AO21 of release 1.3's own ECO), and ``_081305_`` at 1 GHz. The ready flops keep their released cells, so the clock trees keep every sink. ``make pu-frozen-check`` and ``make pu1g-frozen-check`` compare the committed tables with the change lists before each sign-off run. With a copy of the 900 MHz table that lacks ``eco10300`` the check printed the missing line and failed.

How the ECO is built
--------------------

``make pu-layout`` and ``make pu1g-layout`` synthesize the patched RTL at their grade's period, give the netlist the base's scan flops and chains, and run release 1.3's ECO stage (``flow/eco_layout.tcl`` with ``ECO_REPAIR=0`` and ``ECO_CELL_FLAVOUR=R``) on the base's final database with OpenROAD's parasitics of it read before the SDC. OpenROAD then extracts the ECO's DEF, and the flow's timing reports the base and the ECO in one session a mode and corner, with the new paths in full, and fails on a miss. Both ECOs come from one set of rules in ``flow/power_up.mk``, one instance per grade.

The first stitch stopped: ``chain 15: u_axil_port.axil_wready$_DFFE_PP_ is not in the patched netlist``. The scan stitch now gives a new flop a released flop's name, cell and chain place when that released flop is missing and exactly one new flop has its register name, and lists the pair in ``reports/kept_names.tsv``. That keeps the ECO from removing three flops and placing three new ones on the clock tree. Releases 1.1 and 1.3 re-ran the stitch after the change and gave identical target databases, so their ECO stages did not rerun.

The netlist step took its own way with the two write readys. Each was held by an AO32 gate (``(A1 & A2 & A3) | (B1 & B2)``) whose B branch fed the flop's output back in the old hold branch. The step left the gates in place and tied A1 high and B2 low with four new tie cells, so each gate now gives the patched branch's function, and removed the two inverters that had fed A1 and the old arready gate. For ``axil_arready`` it moved existing pins: the AND3 ``eco__081145_`` now takes ``axil_rready`` through the OR4 of the response branch. The tie cells start no timing path, so the flow's timing lists none of them (design review row 73), and the new paths are the three readys' inputs below.

The change lists (``build/power_up*/reports/eco_changes.tsv``), from which the frozen tables and the picture are written:

.. list-table::
   :header-rows: 1

   * - Change
     - 900 MHz, on release 1.3
     - 1 GHz, on release 1.4
   * - Added
     - ``eco10304``, ``eco10305`` (TIELOx1_ASAP7_75t_R), ``eco10306``, ``eco10307`` (TIEHIx1_ASAP7_75t_R)
     - ``eco13921``, ``eco13923`` (TIEHIx1_ASAP7_75t_R), ``eco13922``, ``eco13924`` (TIELOx1_ASAP7_75t_R)
   * - Removed
     - ``eco10299``, ``eco10300`` (INVx1_ASAP7_75t_R), ``eco__081146_`` (AO21x1_ASAP7_75t_R)
     - ``_081305_`` (AO21x1_ASAP7_75t_R)
   * - Resized, moved
     - none
     - none
   * - Nets rerouted
     - ``_018310_``, ``net669``, ``eco_net9860``, ``eco_net9862``
     - ``_018627_``, ``_020915_``, ``_039437_``, ``_047099_``, ``net669``
   * - New nets
     - the four tie nets ``eco_net9866`` to ``eco_net9869``
     - the four tie nets ``eco_net`` and ``eco_net13552`` to ``eco_net13554``

Sign-off counted 11 nets rerouted at 900 MHz and 10 at 1 GHz (u1, v1), while the stage's change list names 8 and 9. ``make pu-rerouted`` (run rr1, after release 1.6) compares each ECO's DEF with its base's with ``scripts/rerouted_nets.py`` and writes ``build/power_up/reports/rerouted_nets.txt`` and ``build/power_up_1ghz/reports/rerouted_nets.txt``. The script reads the wiring of every net in the NETS section as a set of wires, vias and patches, so the order of the statements and the direction of a wire do not count. It fails when a DEF is missing, cannot be read, has no NETS section or holds a line that it cannot parse, and a copy of the ECO's DEF cut off inside its NETS section stopped it with ``NETS section has no END NETS``. The base DEF against sign-off's own rewrite of it gives no difference.

.. code-block:: text

   build/power_up/reports/rerouted_nets.txt
   # rerouted 4, only in base 3, only in ECO 4, in all 11
   build/power_up_1ghz/reports/rerouted_nets.txt
   # rerouted 5, only in base 1, only in ECO 4, in all 10

.. list-table::
   :header-rows: 1

   * - Count
     - 900 MHz
     - 1 GHz
   * - Nets with other pins, netlist step (ECO-0023)
     - 8
     - 9
   * - Stage's change list, rerouted and new
     - 4 and 4
     - 5 and 4
   * - Comparison, rerouted, only in the base, only in the ECO
     - 4, 3, 4 (11)
     - 5, 1, 4 (10)
   * - Sign-off's ``nets_rerouted``
     - 11
     - 10
   * - Target
     - at most 16
     - at most 18

The rerouted and new nets are the stage's own, and the wiring of every other net is identical to the base's, so the router rewired no neighbour. The nets beyond the stage's list were deleted with their drivers. The stage writes its list from the nets of the ECO layout, so a net of the base that no longer exists gets no line.

.. list-table::
   :header-rows: 1

   * - Net
     - Grade
     - Connections in the base
     - Reason
   * - ``_047011_``
     - 900 MHz
     - ``eco__081146_`` Y, ``hold9365`` A
     - The AO21 that drove it was removed. Its load, the hold buffer in front of the arready flop, is now on ``eco_net9862`` behind the AND3 ``eco__081145_``.
   * - ``eco_net9856``
     - 900 MHz
     - ``eco10299`` Y, ``_081050_`` A1, ``_080982_`` A1
     - The inverter that drove it was removed. The two A1 inputs of the write readys' AO32 gates are now tied high through ``eco_net9868`` and ``eco_net9869``.
   * - ``eco_net9861``
     - 900 MHz
     - ``eco10300`` Y, ``eco__081146_`` A2
     - Its driver and its only load were both removed.
   * - ``_047100_``
     - 1 GHz
     - ``_081305_`` Y, ``hold13375`` A
     - The AO21 ``_081305_`` was removed. The hold buffer in front of the arready flop is now on ``_047099_`` behind the OA211 ``_081304_``.

The stage log's ``[WARNING GRT-1347] This repair removed the detailed wires of 7 net(s)`` (6 at 1 GHz) equals the rerouted and deleted nets together. Both counts stay within the targets, which were set from the netlist step's 8 and 9 and so did not count deleted nets. Sign-off's report gives no net names, so that it counts these same nets rests on the equal counts.

The first timing run stopped on ``no max path through eco13921``, a tie cell, and the paths list now leaves tie cells out (t1, t2).

Equivalence
-----------

With the flops under their released names, the project's equivalence proof found no relation between the layout's registers and the reference's and stopped without an answer after 663 s (q1, exit 2). The proof's copy of the netlist now renames the kept flops back from ``kept_names.tsv`` (``EQ_NAME_MAP``), and both ECO layouts prove equal to release 1.6's RTL in 13 s (q2). Sign-off's equiv and rtl checks pass on both (u1, v1).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - k1
     - 9c7b225 before the stitch's name step
     - ECO stages of both grades
     - stopped in the scan stitch on the renamed ready flops
   * - k2
     - 9c7b225
     - ECO stages with the released flop names kept
     - 900 MHz: 4 added, 3 removed, 0 resized, 0 moved, 4 nets rerouted and 4 new; 1 GHz: 4, 1, 0, 0, 5 and 4 (flow count)
   * - q1, q2
     - before and at 6084bb0
     - ``make equivalence-pu`` without and with the name list
     - no answer after 663 s; then proved in 13 s, and ``make equivalence-pu1g`` in 13 s
   * - t1, t2
     - 9c7b225, then c79ca71
     - ``make pu-timing``, ``make pu1g-timing``
     - stopped on a tie cell; then both pass in every mode and corner (New paths)
   * - u1
     - 9c7b225
     - Whole sign-off of the 900 MHz ECO with ``--record``
     - SIGNOFF PASS, 29 checks, goals 9 of 9, frozen 7 of 7, mutants 28 of 30 and 20 of 20; 18 figures recorded; 38 minutes with ``-j 5``
   * - v1
     - 9c7b225
     - Whole sign-off of the 1 GHz ECO with ``--record``, beside u1
     - SIGNOFF PASS, 29 checks, goals 9 of 9, frozen 7 of 7, mutants 28 of 30 and 20 of 20; 18 figures recorded; 48 minutes with ``-j 5``
   * - f1
     - c79ca71
     - ``make pu-reset-edge``, ``make pu-unit-tests`` on release 1.6's RTL
     - reset-edge check 480 of 480; the aes_unit, core (one unit), key_table and status unit testbenches pass in the simulator and in Verilator
   * - m1
     - 19c456a
     - ``make mutant-proofs``, ``make mutant-proofs-negative``
     - both proofs pass (25 s and 8 s); the four negative copies differ with a trace
   * - n1 to n3
     - 017e61e
     - reset check from random start states on release 1.6's RTL at one and two units, and on release 1.5's copy
     - 2,400 of 2,400 each, 8 to 10 s
   * - n4, n5, n6
     - 017e61e, a706e62
     - the same on release 1.3's RTL (``make power-up-reset-negative``), and on the final netlists of releases 1.3 and 1.4 (``make power-up-reset-netlist``)
     - 4, 32 and 24 of 2,400 fail, all ``axil_arready`` at E (Power-up reset outcome); n4 repeated at ab6f2b5 with the same cases
   * - n7
     - ab6f2b5
     - ``make power-up-reset-ports-negative``: the same on release 1.1's RTL, whose readys fall one edge after E
     - 790 of 2,400 fail, every one of the six readys among them (``host_req_ready`` 39, ``host_wdata_ready`` 58, ``media_rdata_ready`` 38, ``axil_awready`` 546, ``axil_wready`` 554, ``axil_arready`` 686 cases); on release 1.6's RTL the target fails, as it must
   * - o1, o2
     - c79ca71
     - ``make own-checks-pu``, ``make own-checks-pu1g``
     - every own check passed (Own checks)
   * - h1, h2
     - c79ca71
     - ``make handoff-pu``, ``make handoff-pu1g``
     - every view written and read back; each LEF and pin table equal to release 1.0's

The two survivors of the mutant draw in u1 and v1 are release 1.0's mutants 11 and 21, which ``make mutant-proofs`` proves equivalent at their units (design review rows 74 and 75).

Before and after
----------------

Release 1.3's figures are run x3's and release 1.4's run g2's, each from its recorded sign-off; release 1.6's are u1's and v1's. The flow's leakage and power come from ``make pu-power`` and ``make pu1g-power``, on the workload's port activity of each release's own RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Release 1.3 (x3)
     - Release 1.6, 900 MHz (u1)
     - Release 1.4 (g2)
     - Release 1.6, 1 GHz (v1)
   * - Cells added, removed, resized, moved; nets rerouted
     - at most 8, 3 (1), 0, 0; 16 (18)
     - against release 1.2
     - 4, 3, 0, 0; 11
     - laid out anew
     - 4, 1, 0, 0; 10
   * - Placed cells
     - at most 100,000
     - 55,356
     - 55,357
     - 56,778
     - 56,781
   * - Setup WNS at SS, TT, FF, func (ps)
     - 0 or more
     - +9.46, +183.91, +273.13
     - +9.46, +183.91, +273.13
     - +10.50, +141.26, +208.68
     - +10.50, +141.26, +208.68
   * - Setup WNS at SS, shift (ps)
     - 0 or more
     - +6,049.6
     - +6,049.5
     - +6,112.6
     - +6,112.6
   * - Hold WNS at FF, TT, SS, func and shift (ps)
     - 0 or more
     - +8.48, +15.27, +24.43
     - +8.48, +15.27, +24.43
     - +10.10, +18.05, +30.34
     - +10.10, +18.05, +30.34
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 29.3 ps
     - 29.3 ps
     - 51.8 ps
     - 51.8 ps
   * - Slowest register or SRAM clock pin at SS, TT, FF (own check)
     - none
     - 51.6, 45.2, 42.0 ps
     - 51.6, 45.2, 42.0 ps
     - 59.7, 51.9, 49.7 ps
     - 59.7, 51.9, 49.7 ps
   * - Leakage at the workload, SS (mW)
     - at most 0.88
     - 0.84062
     - 0.84061
     - 0.84735
     - 0.84735
   * - Power at the workload, SS (mW)
     - none
     - 35.282
     - 35.282
     - 38.717
     - 38.717
   * - Flow leakage at SS, TT, FF (mW)
     - none
     - 0.8523, 0.6642, 0.6569
     - 0.8523, 0.6642, 0.6569
     - 0.8579, 0.6647, 0.6572
     - 0.8579, 0.6647, 0.6572
   * - Static IR drop at SS, VDD and VSS
     - at most 3%
     - 1.07%, 1.47%
     - 1.07%, 1.47%
     - 1.29%, 1.63%
     - 1.29%, 1.63%
   * - SLVT, LVT, RVT standard cells, without tie cells (census)
     - SLVT at most 25%
     - 314, 2,503, 52,423 (0.57%)
     - 314, 2,503, 52,420 (0.57%)
     - 323, 3,239, 53,115 (0.57%)
     - 323, 3,239, 53,114 (0.57%)
   * - Wire length (um)
     - none
     - 554,623
     - 554,617
     - 543,970
     - 543,964

In the func mode setup and hold at every corner equal their bases' to 0.001 ps; shift setup at SS fell by 0.1 ps at 900 MHz (+6,049.6 to +6,049.5 ps), far from any limit and under the 1 ps that the release allows. The clock trees are the bases', with every sink kept, and the own measurement reads the same slowest clock pin at each corner as on the base; at 1 GHz that pin stays at 59.7 ps at SS and 51.9 ps at TT, under sign-off's 60 ps at TT. The ECO removed three gates and added four tie cells at 900 MHz, so the placed cells rose by one and the wire shrank by 6 um; at 1 GHz one gate went and four ties came.

New paths
---------

``make pu-timing`` and ``make pu1g-timing`` on OpenROAD's parasitics of each ECO layout (``build/power_up*/reports/timing_final_*``):

.. list-table::
   :header-rows: 1

   * - Path
     - 900 MHz setup at SS (ps)
     - 900 MHz hold at FF (ps)
     - 1 GHz setup at SS (ps)
     - 1 GHz hold at FF (ps)
   * - ``u_cfg_reset_sync.sync_stage[1]`` to ``axil_awready``, ``axil_wready``, ``axil_arready``
     - +1,896.0, +1,895.7, +1,933.8
     - +82.3, +82.6, +68.9
     - +1,675.8, +1,669.2, +1,713.6
     - +83.8, +88.0, +79.9
   * - ``axil_rready`` to ``axil_arready``
     - +946.7
     - +35.6
     - +760.8
     - +19.6

``make pu-timing`` fails when the ECO layout misses setup or hold in any session. With the layout's SPEF copied and every capacitance multiplied by four (``make pu-timing pu_FINAL=build/power_up/bad_timing -o build/power_up/extract/ruhr_ime.spef``) it read setup -1,307.7 ps and hold -76.6 ps at SS in func and stopped with "pu-timing: release 1.6 at 900 MHz misses setup or hold". Both grades run the same rule.

The tie cells start no path. The new paths are AXI4-Lite paths in the 2,222 ps (2,000 ps) ``cfg_clk`` cycle and were never near a limit, so no cell needed a faster flavour than RVT.

Power-up reset outcome
----------------------

``make power-up-reset-negative`` runs the reset check from random start states on release 1.3's RTL, seeds 1 to 100, 24 cases each (verification page, Release 1.6). Every failure is the same port at the same edge:

.. code-block:: text

   seed=51 reset=both start=power-up pattern=idle ports=axil_arready faults=axil_arready:high@E+0
   seed=51 reset=both start=running pattern=idle ports=axil_arready faults=axil_arready:high@E+0
   seed=51 reset=cfg_rst_n start=power-up pattern=idle ports=axil_arready faults=axil_arready:high@E+0
   seed=51 reset=cfg_rst_n start=running pattern=idle ports=axil_arready faults=axil_arready:high@E+0
   power-up-reset-negative: the check fails release 1.3 as it must (2396 passed, 4 failed)

.. list-table::
   :header-rows: 1

   * - Design
     - Failed of 2,400
     - Failing seeds, port
   * - Release 1.3's RTL (n4)
     - 4
     - 51, ``axil_arready`` at E
   * - Release 1.3's final netlist (n5)
     - 32
     - 17, 59, 62, 64, 65, 75, 80, 88, ``axil_arready`` at E
   * - Release 1.4's final netlist (n6)
     - 24
     - 38, 59, 62, 65, 88, 93, ``axil_arready`` at E
   * - Release 1.6's RTL at one and at two units, release 1.5's RTL (n1 to n3)
     - 0
     - none
   * - Release 1.6's final netlists, 900 MHz and 1 GHz (o1, o2)
     - 0
     - none
   * - Release 1.1's RTL (n7), readys one edge late by design
     - 790
     - every seed, all six readys

Every failing case has the idle pattern, with the input valids low. With the valids held high, the case that the release's work item named, no seed fails on release 1.3, because an AR handshake lowers arready (design review row 71). The failing seeds differ between the RTL and each netlist, which each have registers of their own to draw. No host or media ready and no write ready failed on releases 1.3 and 1.4, so no other port needed a change. That the check reaches those ports shows on release 1.1's RTL (n7), where each of the six readys fails.

Own checks
----------

On each ECO layout (o1, o2): scan shift through all 16 chains (42 passed), the four-state check on the RTL, the synthesized netlist and the layout's netlist (3 passed), the clock measurements at each mode and corner, the floorplan check, SLVT share 0.57% and utilization 60.02% (60.45% at 1 GHz), the pin table equal to release 1.0's, equivalence with release 1.6's RTL (exit 0 in 13 s), and the reset check from random start states on the final netlist (2,400 of 2,400 in 193 s and 189 s). The locked testbench with release 1.1's and 1.3's test patches passes in both sign-off runs (bench 16 of 16), release 1.3's reset-edge check passes 480 of 480 on release 1.6's RTL (``make pu-reset-edge``), and the aes_unit, core, key_table and status unit testbenches pass in its copy (``make pu-unit-tests``).

Hand-off
--------

``make handoff-pu`` and ``make handoff-pu1g`` write GDS, LEF, SS, TT and FF Liberty with the layout's leakage (0.8523, 0.6642 and 0.6569 mW at 900 MHz; 0.8579, 0.6647 and 0.6572 mW at 1 GHz), netlist, SPEF, func and shift SDC (``clk`` at 1111 and 1000 ps), the pin table and the pin-order files, and read each back in a fresh session. Each LEF equals release 1.0's byte for byte and each pin table matches.

.. image:: ../doc/images/layout_ruhr_ime_power_up.png
   :width: 480
   :alt: Release 1.6 at 900 MHz, the four added tie cells ringed near the AXI4-Lite port

The picture (``make picture-pu``; ``make picture-pu1g`` gives ``doc/images/layout_ruhr_ime_1ghz_power_up.png``) rings the four tie cells, at 75 to 77 um across and 138.5 to 139.1 um up beside the AXI4-Lite port west of the key table; at 1 GHz they lie at 69.0 to 69.6 um across and 139.6 to 140.4 um up.

Not checked
-----------

* Sign-off's equivalence and the project's proof compare each ECO netlist with release 1.6's RTL. That release 1.6 behaves as release 1.3 once both resets have acted was not proved: a trial proof of release 1.6's 900 MHz netlist against release 1.3's RTL from both resets ended without an answer twice (803 s and 773 s, with two ways of counting the reset's cycles over both clocks) and is not part of the release. It rested on the RTL argument in the interface specification and on the locked testbench, the reset-edge check and the unit testbenches passing unchanged. After the release, ``make axil-port-proof`` proved it at unit level: release 1.6's ``ime_axil_port``, the only module that the patch changes, is equal to release 1.3's at all 440 output bits at every edge after the first ``cfg_clk`` edge with ``cfg_rst`` high, from any power-up state (25 to 29 s; verification page, Release 1.7).
* The reset check from random start states covers the minimum reset length with ``scan_en`` low, in two states; the netlists run without cell delays.
* The tie cells hold two inputs of each write ready's AO32 gate; they are covered by the proofs and the netlist check, not by any timing path.

Release run (r34)
-----------------

Release 1.6 is commit ab6f2b5. Run r34 was ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_RUN_THREADS=7`` in a fresh clone of it beside the locked limits, with ``build/`` a new empty folder. It ran the mutant proofs and their negative copies, rebuilt the eight layouts, whose final DEFs equal the working build's byte for byte (the five earlier ones also r27's, the derivative's d14's and the two ECOs' k2's), then ran ``signoff run --release`` and the own checks on each configuration, two at a time, with the release checks of each. It ended with exit 0 after 207 minutes.

.. code-block:: text

   r34  SIGNOFF PASS ruhr_ime_two_units: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_power_up: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_1ghz_power_up: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_reset_edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r34  SIGNOFF PASS ruhr_ime_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first r34 at bb876f3 was stopped in its layouts, after the review found that the release jobs' ``DFT_BUILD`` would have overridden the power-up check's key-model folder (ab6f2b5 fixes it). CI (``bash .ci/run`` in a fresh clone with an empty HOME and the shell's PATH) passed 26 steps at ab6f2b5 in 1,135 s of steps, 18 min 59 s in all, with its first 12 minutes beside r34's last sign-off run (ci20). An earlier run at the same commit beside two of r34's sign-off runs passed in 1,292 s (ci19), over the 20 minutes under that load, and one at 51aea40 in 1,103 s (ci18).
