Release 1.1 ECO (e0 to e3)
==========================

Release 1.1 lets software clear the five event counters by a register write. It is built as a functional ECO on release 1.0's finished layout (commit 2dc5659, run r12), which ``make`` still rebuilds unchanged: the ECO runs in ``build/eco`` and reads 1.0's database, DEF and scan chain list from ``build/flow``. The RTL and testbench changes are the patches in ``eco/``, which ``make eco-source`` applies to a copy.

How the ECO is built
--------------------

``make eco-layout`` runs these stages, each only when the content of its inputs changes.

1. Synthesis of the patched RTL with release 1.0's synthesis script (``build/eco/synth``).
2. The patched netlist gets release 1.0's scan flops by the release 1.0 scan swap script, and is stitched into release 1.0's 16 chains in their released order. The seven flops that the patch adds join a chain of their own clock behind a flop of their own module, never at a chain's head or tail, so every scan buffer stays. The patched netlist's gates are renamed apart, since synthesis numbers gates afresh and reused names would pair unrelated cells.
3. The layout tool takes this netlist into 1.0's routed database and keeps every cell that still serves, so only the changed registers' fan-in cones come in (a command of the layout tool's own, named in ``tools/README.rst``). New loads on an input port's net move behind that port's released buffer. Every 1.0 cell is locked while the legalizer puts the new cells in free sites. Only the changed nets are routed; 1.0's cells are kept from sizing and removal during the routed repair. Then the layout is filled, checked, extracted and streamed to GDS.

The base has no spare cells, so this is an all-layer ECO: the new cells take free sites in the rows, and their nets are routed on any signal layer.

Targets
-------

The targets in ``signoff/ruhr_ime_eco.toml`` were set from the patch's size before the first sign-off run of the ECO, and were not changed afterwards. The patch's size is what the ECO stage's netlist step counted in the synthesized patch against 1.0's layout: 44 register inputs get another signal, 153 cells come (7 of them flops and 15 tie cells), 55 cells of the old cones go, and 320 nets get other pins. The first complete ECO stage (e0, by hand, no sign-off) had already run when the targets were written. Its own count (153 added, 55 removed, 293 nets rerouted) was not used for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 306
     - The patch's 153 cells, plus one repair buffer for each of them
   * - ``cells_removed``
     - at most 55
     - The gates of the old cones, and nothing else
   * - ``cells_moved``, ``cells_resized``
     - 0
     - No 1.0 cell may move or change size
   * - ``nets_rerouted``
     - at most 640
     - The patch's 320 nets, plus as many neighbours that the router may have to move

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - e0
     - before 022b2fe, by hand
     - First ECO stages. Legalization stopped on 8 cells that the patched netlist had reused names of (DPL-0033, site alignment); the gates are now renamed apart. The stage then gave 153 added, 55 removed, 0 moved, 293 nets rerouted, setup +18.1 ps at SS (flow).
     - ECO stage fixed
   * - e1
     - 022b2fe
     - Sign-off of the ECO layout without the bench checks, which needed the testbench patch. 21 checks passed.
     - FAIL: electrical, and power, ir and goals for want of the patched bench
   * - e2
     - 1bea263, testbench patch of 03:59
     - Whole sign-off of the fixed ECO layout
     - FAIL on record only (no row yet); 29 checks passed
   * - e3
     - 1bea263
     - Whole sign-off with ``--record``, on e2's layout and the final testbench patch
     - SIGNOFF PASS, 29 checks passed; figures written to ``runs/signoff.csv``

e1 failed the port-buffer item: ``axil_araddr[5]`` and ``axil_araddr[6]`` fed new gates directly, because the netlist step found the port's own net equal to its buffered copy. Those loads now move behind the released port buffers. The floorplan check on e1's layout found the seven new flops plain and off the chains (``FAIL u_axil_port.clear_req$_DFFE_PP_ is a plain flop``); they are now scan flops on the chains as described above. The clock measurement counted only scan flops and failed on the plain ones (``clk reaches 11645 of 11644 registers``); it now counts every flop. The floorplan check also failed on routed wires, which it had never been given (``Invalid method`` on a wire); it now reads them with the wire decoder.

e2's sign-off lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  bench        16 of 16 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 1230 s
   FAIL  record       ... runs/signoff.csv has no row for ruhr_ime_eco: run once with --record
   SIGNOFF FAIL ruhr_ime_eco (not signed off): 29 passed; failed: record

e3's sign-off lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 1158 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=26.62 bench_read_latency_cycles=44 synth_cells=46217
     cell_area_um2=9092.6 power_mw=35.513 setup_slack_ns=0.039073 hold_slack_ns=0.008467
   SIGNOFF PASS ruhr_ime_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

Release 1.0 is run r12; the ECO is run e2, whose layout e3 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (r12)
     - ECO (e2)
   * - Cells added, removed, resized, moved
     - at most 306, 55, 0, 0
     - none
     - 153, 55, 0, 0
   * - Nets rerouted
     - at most 640
     - none
     - 483
   * - Setup WNS at SS, TT, FF, func (ps)
     - 0 or more
     - +49.8, +207.4, +286.8
     - +39.1, +208.9, +286.8
   * - Hold WNS at SS, TT, FF, func and shift (ps)
     - 0 or more
     - +23.9, +15.7, +8.5
     - +24.0, +16.8, +8.5
   * - Static IR drop at SS, VDD and VSS
     - at most 3%
     - 1.08%, 1.47%
     - 1.08%, 1.47%
   * - Power at the workload, SS
     - none
     - 35.51 mW
     - 35.51 mW
   * - SLVT share, cells
     - at most 25%
     - 2.5% of 55,246
     - 2.5% of 55,344
   * - Placed cells, registers
     - about 50,000
     - 55,246, 12,129
     - 55,344, 12,136
   * - Wire length
     - none
     - 552,786 um
     - 554,339 um

The worst setup path at SS moved from the encrypt unit's round loop's neighbours to the ECO's own cone: ``u_write_buffer.u_start_queue.read_pointer[0]`` to ``u_status.invalid_slot_count[3]`` at +39.1 ps, through the patched clear gates (an OR3, an AO32 with 12 loads and an x1 inverter with 8), which the repair left alone since the path met its 10 ps margin in the flow (+16.5 ps there).

Worst paths by class
--------------------

Each line is the worst path of its class, with the startpoint, endpoint and slack as sign-off's reports (``setup.rpt``, ``hold.rpt``, ``sta.tsv``) give them. ``setup.rpt`` lists five paths a group and ``sta.tsv`` one path an endpoint, so the worst path out of an SRAM's outputs is in neither. That one line was found by a separate timing run in OpenROAD on sign-off's own netlist, parasitics and constraints, and is marked so; it is not a sign-off figure. SRAM paths rest on the typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Startpoint
     - Endpoint
     - 1.0 (r12, ps)
     - 1.1 (e2, ps)
     - What limits it
   * - Round loop, SS
     - ``g_round[0].u_enc_unit.round_state[79]$_DFF_P_``
     - ``g_round[0].u_enc_unit.half_state[46]$_DFF_P_``
     - +62.3
     - +62.3
     - Logic depth, 20 stages in 875 ps
   * - Other clk paths, SS
     - 1.0: ``u_key_table.u_loader.u_expand.round_key[123]$_DFFE_PP_``; 1.1: ``u_write_buffer.u_start_queue.read_pointer[0]$_DFFE_PP_``
     - 1.0: ``u_key_table.u_loader.u_expand.round_key[119]$_DFFE_PP_``; 1.1: ``u_status.invalid_slot_count[3]$_DFFE_PP_``
     - +49.8
     - +39.1
     - Key expansion depth in 1.0; in 1.1 the ECO cone's x1 gates with 8 to 12 loads
   * - SRAM outputs, SS (separate timing run)
     - ``u_read_tracker.u_tracker_ram.u_macro/rd_out[162]``
     - ``u_key_table.u_key_ram.u_macro/addr_in[5]``
     - +191.1
     - +190.9
     - Macro clock-to-output of 240 ps
   * - SRAM inputs, SS
     - ``u_axil_port.command_index[0]$_DFFE_PP_/QN``
     - ``u_key_table.u_key_ram.u_macro/addr_in[2]``
     - +66.6
     - +64.8
     - Clock skew: the key table is clocked 132 ps before the cfg_clk launch
   * - Input ports, SS
     - ``host_rdata_ready``
     - ``u_status.in_flight[14]$_DFF_P_/D``
     - +56.2
     - +56.3
     - Port budget of 500 ps, 14 stages
   * - Output ports, SS
     - ``u_media_port.media_wdata_data[113]$_DFF_P_/QN``
     - ``media_wdata_data[113]``
     - +216.2
     - +216.0
     - Port budget of 420 ps and two long nets to the pin
   * - cfg_clk, SS
     - ``u_axil_port.command_index[0]$_DFFE_PP_/QN``
     - ``u_key_table.u_key_ram.u_macro/addr_in[2]``
     - +66.6
     - +64.8
     - As SRAM inputs
   * - Hold, func, FF
     - ``media_rdata_data[212]``
     - ``u_media_port.u_rdata_buffer.beat0_data[212]$_DFF_P_``
     - +8.5
     - +8.5
     - Hold padding against a 0 ps input delay
   * - Hold, shift, FF
     - ``media_rdata_data[212]``
     - ``u_media_port.u_rdata_buffer.beat0_data[212]$_DFF_P_``
     - +8.5
     - +8.5
     - As in func: shift mode keeps the port's hold budget

Flow timing against sign-off on the ECO layout
----------------------------------------------

The flow times the ECO layout with its own extraction in two ways: the ECO stage itself loads SS and FF together with the scan enable free, and ``scripts/layout_timing.tcl`` loads one mode and one corner a session, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO stage (SS and FF loaded)
     - Flow, one mode and corner
     - Sign-off (e2)
   * - Setup WNS, func SS (ps)
     - +16.5
     - +16.5
     - +39.1
   * - Setup WNS, shift SS (ps)
     - not timed apart
     - +6,085.6
     - +6,101.7
   * - Hold WNS, func FF (ps)
     - +7.9
     - -0.0
     - +8.5
   * - Hold WNS, shift FF (ps)
     - not timed apart
     - -0.0
     - +8.5

Setup reads 22.6 ps worse in the flow than in sign-off on the same path. The flow's worst hold path with one corner loaded is ``scan_in[6]`` to the SI pin of ``u_write_buffer.u_encrypt.line_key[80]$_DFF_P_``, at -0.0 ps in both modes (-0.1 ps on release 1.0's layout); sign-off gives that endpoint +9.2 ps in both modes. The ECO stage, which loads both corners, reads its worst hold at +7.9 ps; why the one-corner session reads 7.9 ps less was not traced. The flow is therefore pessimistic against sign-off on both checks, by 9 ps on hold and 23 ps on setup at the worst paths, and its repair margins (10 ps setup, 5 ps hold) hold with sign-off. The one-corner session is a report only; the flow's repair does not use it.

Own checks on the ECO layout
----------------------------

``make own-checks-eco`` on e2's layout: scan shift through all 16 chains with the new flops on chains 5 and 15 (42 passed, 0 failed), the four-state reset check on the patched RTL and the ECO's netlists (3 passed), clock measurement at SS, TT and FF in both modes (all passed), the floorplan check (all passed), SLVT share 2.5% and utilization 60.0%, the pin table against the committed table (matches), and equivalence of the ECO layout's netlist with the patched RTL (EQUIVALENT, exit 0).

``make handoff-eco`` wrote release 1.1's views and read each back; ``cmp`` found the ECO's LEF equal to release 1.0's, and the pin table of the ECO's DEF equal to the committed one.

Not checked
-----------

The ECO's SRAM paths rest on typical-only views, as release 1.0's do. The both-resets sweep of the testbench only checks that a clear's answer is legal and the counters are 0, and no broken RTL copy failed it. The review's case of an AXI4-Lite handshake at the edge where the synchronized reset first acts is not tested at the top level.
