Release 1.3 reset edge
======================

Release 1.3 closes the last rule of the specification that releases 1.0 to 1.2 miss: no port may accept a transfer at the edge E at which its synchronized reset acts. The readys of ``host_req``, ``host_wdata``, ``media_rdata`` and the AXI4-Lite AW, W and AR channels are registered, and they fell one edge after E, so a transfer offered at E was accepted and then lost with the logic that had taken it. Each reset synchronizer now also gives the reset's next value from its last stage, and those readys load it, so they are low in the cycle before E (implementation plan, Resets). The change is an ECO on release 1.2's routed layout, in ``build/reset_edge``, and releases 1.0 to 1.2 build as they were signed off.

The patch
---------

``eco/reset_edge_rtl.patch`` applies on top of release 1.1's two patches and touches three files: ``ime_reset_sync`` gains the output ``rst_next`` (its second stage, inverted), the top ANDs it into the host and media ports' accept enable with CORE_READY, and ``ime_axil_port`` ANDs it into its three ready registers. VERSION reads 0x0001_0003. No flop is added, nothing reads a first stage, the readys stay registered, and no new path reaches the round units. ``eco/reset_edge_tests.patch`` changes the testbench's expected VERSION, connects the new output in the key table's unit testbench, and adds a monitor of the input readys and handshakes from E on, with transfers offered across each reset.

The ECO stage's netlist step counted the patch against release 1.2's layout: of 50,474 inputs of registers, blocks and ports 6 get another signal, 13 gates of the new netlist come in, 22 cells come and 10 go (with the inverters that the stage adds), 4 pins of kept cells change nets, and 57 nets get other pins.

Targets
-------

The targets in ``signoff/ruhr_ime_reset_edge.toml`` were set from that count before the first sign-off run of the configuration, and were not changed after it. The first ECO stage without repair (s1) had run when they were written, with its own count of 22 added, 10 removed and 39 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 44
     - The patch's 22 cells, plus one repair buffer for each
   * - ``cells_removed``
     - at most 10
     - The gates of the old cones, and nothing else
   * - ``cells_resized``, ``cells_moved``
     - 0
     - No cell of release 1.2 may change flavour, size or place
   * - ``nets_rerouted``
     - at most 114
     - The patch's 57 nets, plus as many neighbours that the router may have to move
   * - ``leakage_power_mw``
     - at most 0.88
     - Release 1.2's target, which the ECO must keep

The frozen table (``signoff/ruhr_ime_reset_edge_frozen.toml``, written by ``make edge-frozen`` from the stage's change list) starts from release 1.2's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. Its only exception is the 10 removed gates of the old cones. The patch adds no flop, so the clock trees keep every sink.
``make edge-frozen-check``, which ``make signoff-edge`` runs first, compares the committed table with the stage's change list. With a copy of the table that lacks ``rebuffer2112`` it printed the missing line and failed.

How the ECO is built
--------------------

``make edge-layout`` synthesizes the patched RTL, gives its netlist release 1.1's scan flops and chains (release 1.2 kept them), and runs ``flow/eco_layout.tcl`` on release 1.2's final database. The stage reads OpenROAD's parasitics of release 1.2 before the SDC, the order that release 1.2's trace found to match sign-off, and times the base with them (setup +10.0 ps at SS, hold +7.5 ps at FF). It takes the patched netlist in, gives the new gates the RVT flavour, places them in free sites with every released cell locked, and routes. OpenROAD then extracts the ECO's DEF, and ``make edge-timing`` times releases 1.2 and 1.3 in one session a mode and corner, with the new paths and the worst path through each new cell, and fails on a miss.

The first stage (s0) also ran the layout tool's routed repair, as release 1.1's ECO did. On its own extraction the layout tool read release 1.2's worst path at -16.9 ps, where OpenROAD's parasitics read +10.0 ps: the same extraction gap that release 1.2's trace measured. The repair then worked on 324 endpoints that meet, and the stage ended with 1,157 cells added, 84 resized and 299 released cells moved. That breaks the frozen placement and would have spent leakage on paths that meet. With ``ECO_REPAIR=0`` the stage now only finishes the routes, and the new paths are judged on OpenROAD's parasitics after it (s1 onwards). None needed repair.

The 22 new cells are all RVT. They lie in two groups: 12 between 75 and 85 um across and 105 and 141 um up, beside the AXI4-Lite port west of the key table, and 10 between 129 and 149 um across and 21 and 81 um up, near the host and media ports.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - s0
     - before 5e65375, by hand
     - ECO stage with the layout tool's routed repair
     - stopped: 1,157 added, 10 removed, 84 resized, 299 moved, setup -16.9 ps on the layout tool's extraction
   * - s1
     - 5e65375
     - ECO stage without repair; flow timing on OpenROAD's parasitics
     - 22 added, 10 removed, 0 resized, 0 moved, 39 nets rerouted, 17 new; setup +9.5 ps at SS, hold +7.4 ps at FF (flow)
   * - f1
     - before b104d04
     - ``make edge-function`` with the testbench patch that only changed VERSION
     - bench 12 of 12, coverage passed; mutants 28 of 30 and 19 of 20. Survivor 102 (``u_reset_sync.sync_stage[1]`` stuck at 1 in ``core_ready & ~rst_next``) switches the rule off for the host and media ports. The testbench gained the reset monitor (design review, row 35).
   * - x1
     - before b104d04
     - Whole sign-off, with the same testbench
     - stopped after 13 minutes with 19 checks passed, since the testbench patch had changed
   * - x2
     - b104d04
     - Whole sign-off of the ECO layout
     - SIGNOFF FAIL on record alone (no row yet): 29 checks passed, goals 9 of 9, mutants 28 of 30 and 20 of 20
   * - x3
     - b104d04
     - Whole sign-off with ``--record``
     - SIGNOFF PASS, 29 checks passed, figures written to ``runs/signoff.csv``; every figure equal to x2's
   * - r22
     - 8df7ae2 (release 1.3)
     - ``make signoff`` from a clean checkout
     - SIGNOFF PASS on all four releases, every own check passed (Release runs below)
   * - r23 to r26
     - 8df7ae2
     - ``signoff run --release`` on each configuration, on r22's build
     - SIGNOFF PASS on each

Before and after
----------------

Release 1.2's figures are run l3's, release 1.3's run x2's, and the cell counts ``make edge-census``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Release 1.2 (l3)
     - Release 1.3 (x2)
   * - Cells added, removed, resized, moved; nets rerouted
     - at most 44, 10, 0, 0; 114
     - none
     - 22, 10, 0, 0; 64
   * - SLVT, LVT, RVT standard cells
     - SLVT at most 25%
     - 314, 2,503, 52,411 (SLVT 0.57%)
     - 314, 2,503, 52,423 (SLVT 0.57%)
   * - Logic, clock tree, hold buffers, port buffers, scan flops
     - none
     - 37,543, 1,244, 3,009, 1,296, 12,136
     - 37,555, 1,244, 3,009, 1,296, 12,136
   * - Leakage at the workload, SS (mW)
     - at most 0.88
     - 0.84060
     - 0.84062
   * - Power at the workload, SS (mW)
     - none
     - 35.282
     - 35.282
   * - Setup WNS at SS, TT, FF, func (ps)
     - 0 or more
     - +10.1, +183.9, +273.0
     - +9.5, +183.9, +273.1
   * - Setup WNS at SS, TT, FF, shift (ps)
     - 0 or more
     - +6,049.7, +6,356.9, +6,523.5
     - +6,049.6, +6,356.8, +6,523.5
   * - Hold WNS at SS, TT, FF, func and shift (ps)
     - 0 or more
     - +24.0, +15.3, +8.4
     - +24.4, +15.3, +8.5
   * - Static IR drop at SS, VDD and VSS
     - at most 3%
     - 1.07%, 1.47%
     - 1.07%, 1.47%

Setup at SS fell by 0.6 ps, from +10.06 to +9.46 ps, on the same worst path as release 1.2's (``u_key_table.u_loader.state[3]`` to the key table's ``addr_in[0]``). The NOR2 ``_047741_`` on that path has a second input, net ``_018299_``, which the ECO rerouted: it used to drive the inverter ``rebuffer2112``, now removed, and drives the new ``eco__081171_`` instead. Its slew at that input rose, and the timer takes the NOR2's output slew as the worse of its two arcs, so the next stage on the path is 0.7 ps slower. The flow reads the same loss (+9.8 to +9.5 ps). The limit is 0 ps. The flow's 10 ps is the repair margin of release 1.2's swap and no limit, so the ECO was not repaired for it.

New paths
---------

``make edge-timing`` on OpenROAD's parasitics of s1's layout, which x2 signed off (``build/reset_edge/reports/timing_final_*``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_reset_sync.sync_stage[1]`` to the three host and media ready registers
     - +509.2 or more
     - +114.2 or more
   * - ``u_cfg_reset_sync.sync_stage[1]`` to the three AXI4-Lite ready registers
     - +1,894.2 or more
     - +80.9 or more
   * - Worst path through any of the 22 new cells
     - +47.3 (through ``eco10294``)
     - +31.8 (through ``eco10300``)

The new synchronizer paths cross the die from the north edge to the south-east ports and still have half a cycle to spare. No new cell needed a faster flavour than RVT.

``make edge-timing`` fails when release 1.3 misses setup or hold in any session. It was seen failing once on a bad input: with the ECO layout's SPEF copied and every capacitance multiplied by four (``make edge-timing EDGE_FINAL=build/reset_edge/bad_timing -o build/reset_edge/extract/ruhr_ime.spef``) it read setup -1,307.7 ps and hold -76.6 ps at SS in func and stopped with "edge-timing: release 1.3 misses setup or hold".

Reset-edge outcome
------------------

``make reset-edge`` runs the directed test in check mode on release 1.3: each reset alone and both together, both reset phases, offsets from two edges before E to two after, on every bus and AXI4-Lite channel. A handshake on an input at or after E until the readys rise, an input ready high at the sample at E, an output handshake after E, a wrong beat or response at E, or AXI4-Lite readys not rising exactly at the third ``cfg_clk`` edge after the release fail a case.

.. code-block:: text

   run_reset_edge: PASS in 2 s
   480 passed, 0 failed

The same check on release 1.1's function, which release 1.2 keeps (``make reset-edge-negative``), fails 360 of 480 cases. Every failure lies at E: an input ready high at the sample at E in each of the 360 cases, and in 31 of them also a handshake at E on ``host_req``, ``host_wdata``, ``media_rdata``, AW, W, AR or AW and W together (14 with one reset, 17 with both). In record mode release 1.1 gives its 34 observations as before. Six of them are the acceptances at E under ``rst_n``, which the check fails. The other 28 are outputs completing at E and transfers accepted before E and lost in flight, which the rule allows. The eight AW, W and AW-with-W acceptances at E under ``cfg_rst_n`` were passes in record mode, as the stated behaviour of releases 1.0 to 1.2, and fail in check mode.

The check also failed three broken copies of release 1.3's RTL: the host request ready high one cycle longer (5 cases), and ``axil_arready`` rising one ``cfg_clk`` edge early or late after the release (180 cases each). Row 26 of the design review is closed for release 1.3.

Review findings on release 1.2
------------------------------

1. The swap stage's stop on an added, removed or moved cell had never been seen failing. ``make swap-stop-check`` runs release 1.2's swap stage once more, in ``build/reset_edge/swap_negative``, with its hook and a fault (``tests/flow/vt_swap_move_one.tcl``) that moves one cell by its own width after the stage has noted the released cells. The stage stopped as it must:

   .. code-block:: text

      Moved _047081_ by 0.162 um
      Swap changes: 0 added, 0 removed, 4129 resized, 1 moved
      Error: vt_swap.tcl, 208 the swap added, removed or moved cells
      swap-stop-check: the swap stage stopped on the moved cell

   The target runs in ``make signoff`` after release 1.2's sign-off. It covers the moved cell only; an added or removed cell goes through the same count and stop, but was not planted.

2. OpenROAD's shift-mode session on the netlist found no path from ``scan_in[6]`` to ``u_write_buffer.u_encrypt.line_key[80]/SI``. That flop is clocked from the clock gate ``u_write_buffer.u_encrypt.u_key_gate.u_cell`` (ICGx1) through two clock buffers, and the shift SDC holds the gate's SE at 1 through ``scan_en``. OpenROAD's timer passes no rising edge through an ICG whose enable or SE is held at 1, so every flop behind a clock gate is unclocked in that session. With ``-unconstrained`` the path shows, and its endpoint reads "(rising edge-triggered flip-flop)" with no clock. The same cause explains the 2.1 ps of shift-mode hold by which that session read better than sign-off: sign-off's reference pin, ``u_write_buffer.u_encrypt.g_entry[1].held_tweak[84]``, sits behind the clock gate ``g_entry[1].u_word_gate.u_cell``, so OpenROAD's session chose another. The flow's timing reports, clock measurements, views and own checks run in the layout tool, which times gated flops in shift mode, and OpenROAD only extracts. So no figure that the flow or the own checks report is touched. Only the trace's shift-mode figures of sessions e and f in the run record Release 1.2 leakage recovery are, and that record now says so.

Own checks
----------

``make own-checks-edge`` on s1's layout: scan shift through all 16 chains (42 passed, 0 failed), the four-state reset check on the patched RTL and the ECO's netlists (3 passed, 0 failed), clock measurements at SS, TT and FF in both modes (all passed), the floorplan check (all passed), the cell report (SLVT share 0.57%, utilization 60.0%), the pin table against the committed table (matches), equivalence of the ECO layout's netlist with the patched RTL (PASS), and the reset-edge check (480 passed, 0 failed). The unit testbench that the patch changes (key table) gave 755 passed, 0 failed (``make edge-unit-tests``).

Hand-off
--------

``make handoff`` now builds release 1.3's views from its layout and reads each back:

.. code-block:: text

   Leakage at SS: 0.8523 mW, written to the model
   Leakage at TT: 0.6642 mW, written to the model
   Leakage at FF: 0.6569 mW, written to the model
   pins/ruhr_ime_pin_table.csv matches the pins of build/reset_edge/final/ruhr_ime.def
   Release 1.3's LEF equals release 1.0's (build/flow/views/ruhr_ime.lef)

Flow leakage on the workload's port activity of release 1.3's own RTL (``make edge-power``) equals release 1.2's to the fourth digit at each corner.

Release runs (r22 to r26)
-------------------------

Release 1.3 is commit 8df7ae2. Run r22 was ``make signoff`` in a fresh clone of it beside the locked limits, with ``build/`` a new empty folder. It rebuilt the four releases' layouts, whose DEFs equal the working build's byte for byte (the GDS of releases 1.1 to 1.3 too), then ran the whole sign-off and the own checks of each release in turn, the reset-edge record of release 1.1, the swap stage's stop check, and release 1.3's reset-edge check and its negative run. Runs r23 to r26 were ``signoff run --release`` on r22's build, one for each configuration (``signoff/ruhr_ime.toml`` with ``-D build=build/flow``, then ``ruhr_ime_eco``, ``ruhr_ime_leakage`` and ``ruhr_ime_reset_edge``), two at a time beside r22 with ``-j 4``; each took 36 to 42 minutes and ended with exit 0.

.. code-block:: text

   r22  SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   r22  SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r22  SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r22  SIGNOFF PASS ruhr_ime_reset_edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r23  SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   r24  SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r25  SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r26  SIGNOFF PASS ruhr_ime_reset_edge: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run passed lock, goals and record (20 of 20 figures against ``runs/signoff.csv``), and the frozen check where the configuration has one (7, 7 and 26 items). Every figure of the README's tables repeated: release 1.3 setup +9.458 ps, hold +8.476 ps, leakage 0.84062 mW, power 35.282 mW, 22 cells added, 10 removed, 64 nets rerouted; release 1.2 setup +10.06 ps, hold +8.35 ps, leakage 0.8406 mW, 4,129 resized; release 1.1 setup +39.07 ps, hold +8.47 ps; release 1.0 setup +49.78 ps, hold +8.45 ps.

r22 ended with exit 0 after 125 minutes. Its own checks passed on every layout: scan shift 42 passed and the four-state check 3 passed on each release, the clock measurements and the floorplan check on each, the SLVT share (2.54% on releases 1.0 and 1.1, 0.57% on 1.2 and 1.3) and utilization (60.0%), the pin table and equivalence on releases 1.1 to 1.3, release 1.1's reset-edge record (240 passed), the swap stage's stop check, release 1.3's reset-edge check (480 passed, 0 failed) and its negative run on release 1.1 (120 passed, 360 failed, as it must).

CI (``bash .ci/run`` in another fresh clone of 8df7ae2, with an empty HOME and the shell's PATH) passed 20 steps, 0 failed, in 1,024 s, release 1.3's function checks (246 s), the reset-edge check and its negative run included.

Not checked
-----------

* Ports around scan entry and exit (design review, row 30): no netlist simulation drives the ports there. The rule binds the integrator.
* Reset pulses shorter than the minimum (row 31) are outside the specification and are not simulated.
* Under ``rst_n`` the readys' rise is checked only as a bound of 256 cycles, because the edge at which CORE_READY rises is not seen at the ports (row 32).
* The staging read after ``cfg_rst_n`` in the reset-edge check cannot see a staging register that was not cleared, since K1 reads 0 at the port; the key table's unit testbench checks the clearing.
* The swap stage's stop was planted with a moved cell only.
