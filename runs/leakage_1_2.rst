Release 1.2 leakage recovery
============================

Release 1.2 cuts the leakage of release 1.1's routed layout by swapping cells that have slack to a slower, higher-threshold flavour of the same cell: SLVT to LVT and LVT to RVT. In ASAP7 the flavours of a cell share one footprint and one set of pin shapes, so the swap moves no cell and changes no wire; it changes only the masters, and with them the netlist, the views and the GDS. The function is release 1.1's. ``make`` still rebuilds releases 1.0 and 1.1 unchanged: the swap runs in ``build/leakage`` and reads release 1.1's final database from ``build/eco/final``.

How the swap is built
---------------------

``make leakage-layout`` runs these stages, each only when the content of its inputs changes.

1. OpenROAD extracts release 1.1's final DEF with the platform's extraction rules (``flow/extract.tcl``). The layout tool's own extraction reads more capacitance than sign-off's, which cost the flow 17 ps of setup on release 1.1 (see Flow against sign-off below), and the swap decides by slack; OpenROAD's SPEF of the same DEF gave the same slacks as sign-off's SPEF in every trace session.
2. The swap stage (``flow/vt_swap.tcl``, in the layout tool) loads the routed database at SS and FF with that SPEF, reads the SPEF before the SDC as sign-off does, and leaves the scan enable free so that shift paths are timed too. It finds the cells by query and sorts them into classes: clock tree (every buffer, inverter and clock gate reached from ``clk`` and ``cfg_clk``), scan flops, port buffers, hold buffers and logic. The clock tree is never touched. Every other cell with a slower flavour is a candidate.
3. In batches, at falling thresholds of setup slack (400, 250, 160, 110, 80, 60, 45, 35, 28, 22, 18, 15 and 12 ps), every candidate whose worst setup slack at SS exceeds the threshold steps one flavour slower. After each batch the stage re-times, and while setup at SS is under the flow's 10 ps margin, hold at FF under the 5 ps margin, or a slew, capacitance or fanout limit is broken more often than in release 1.1, it sends back, on each failing path, the batch's cell with the longest delay, and the drivers of pins that break a limit. A cell sent back stays where it is for the rest of the stage. A cell can step twice, in two batches.
4. The stage lists every change against the released database and stops if a cell was added, removed or moved. It writes the database, DEF, netlist and the layout views; OpenROAD extracts the new layout, and the GDS is merged from it as for release 1.1.

Measurement on release 1.1's layout
-----------------------------------

All figures in this section were taken before the first swap run, on release 1.1's layout as ``make eco-layout`` rebuilt it (``ECO changes: 153 added, 55 removed, 0 resized, 0 moved, 293 rerouted``, as in run e2).

Sign-off's power
~~~~~~~~~~~~~~~~

Runs p10 and p11 are ``signoff run --only power`` on release 1.0's layout (``signoff/ruhr_ime.toml``) and on release 1.1's (``signoff/ruhr_ime_eco.toml``). Each report's total item reads the corner itself:

.. code-block:: text

   p10  total  35.51 mW on the run test=workload, mode func, corner SS
   p11  total  35.51 mW on the run test=workload, mode func, corner SS

The power script of both runs reads the standard cells' SS Liberty files (``asap7sc7p5t_*_SS_*``), whose ``default_operating_conditions`` is ``PVT_0P63V_100C`` (``nom_voltage : 0.63``, ``nom_temperature : 100``), and the macros' Liberty, which exists at one typical point only (``nom_voltage : 0.7``, ``nom_temperature : 25.000``). Sign-off's power analysis therefore runs at SS, 0.63 V and 100 °C for the standard cells, with the macros at their single typical view.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.0 (p10)
     - Release 1.1 (p11)
   * - ``power_mw``
     - 35.507
     - 35.513
   * - ``leakage_power_mw``
     - 0.9788
     - 0.9791
   * - ``internal_power_mw``
     - 18.676
     - 18.680
   * - ``switching_power_mw``
     - 4.152
     - 4.154
   * - ``clock_power_mw``
     - 2.324
     - 2.326
   * - ``macro_power_mw``
     - 24.553
     - 24.554

Cells by class and flavour
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make leakage-census`` (``build/leakage/reports/census_base.rpt``), which loads the layout in the layout tool with OpenROAD's parasitics, and with p11's per-instance table for the leakage by class.

.. list-table::
   :header-rows: 1

   * - Class
     - SLVT
     - LVT
     - RVT
     - All
     - Leakage SLVT, LVT, RVT (mW, p11)
   * - Logic
     - 1,268
     - 3,793
     - 32,482
     - 37,543
     - 0.1244, 0.0410, 0.0434
   * - Clock tree
     - 0
     - 1,147
     - 97
     - 1,244
     - 0, 0.0502, 0.0004
   * - Hold buffers
     - 0
     - 0
     - 3,009
     - 3,009
     - 0, 0, 0.0042
   * - Port buffers
     - 5
     - 10
     - 1,281
     - 1,296
     - 0.0006, 0.0001, 0.0015
   * - Scan flops
     - 134
     - 202
     - 11,800
     - 12,136
     - 0.0206, 0.0050, 0.0433
   * - All standard cells
     - 1,407
     - 5,152
     - 48,669
     - 55,228
     - 0.1456, 0.0963, 0.0928
   * - Macros
     -
     -
     -
     - 5
     - 0.6445

The SLVT share is 2.55% of 55,228 cells. The per-instance leakage adds up to p11's 0.9791 mW.

Leakage of each flavour in the library
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The census sums each instance's state-free ``cell_leakage_power`` from the Liberty files at each corner (µW):

.. list-table::
   :header-rows: 1

   * - Corner
     - SLVT cells
     - LVT cells
     - RVT cells
     - All
     - Ratio SLVT/LVT, LVT/RVT
   * - SS
     - 155.09
     - 114.06
     - 115.89
     - 385.05
     - 6.37, 6.83
   * - TT
     - 25.59
     - 11.81
     - 8.45
     - 45.84
     - 10.14, 9.66
   * - FF
     - 16.46
     - 6.43
     - 5.56
     - 28.45
     - 11.98, 7.99

The ratios are over this design's masters (for example ``INVx1`` at SS: 30,699, 4,832 and 707 pW; ``SDFHx1``: 161,624, 25,336 and 3,713 pW). In the middle of their rise tables the slower flavour is 1.224 times as slow from SLVT to LVT and 1.300 times from LVT to RVT at SS. Sign-off's state-dependent figure for the standard cells (0.335 mW) is lower than the state-free sum (0.385 mW).

Setup slack of the candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are the SLVT and LVT cells outside the clock tree: 1,407 SLVT and 4,005 LVT cells, 5,412 in all. Their worst setup slack at SS in the flow (layout tool, OpenROAD's parasitics), with the library leakage at SS that one step would save:

.. list-table::
   :header-rows: 1

   * - Setup slack
     - SLVT
     - LVT
     - Saved by one step (µW, library)
   * - under 20 ps
     - 0
     - 0
     - 0
   * - 20 to 35 ps
     - 12
     - 7
     - 0.84
   * - 35 to 60 ps
     - 185
     - 226
     - 15.55
   * - 60 to 110 ps
     - 579
     - 2,286
     - 78.09
   * - 110 to 250 ps
     - 455
     - 1,099
     - 66.55
   * - 250 ps and over
     - 176
     - 385
     - 22.74
   * - unconstrained
     - 0
     - 2
     - 0.02

Derivation of the targets
-------------------------

The macros hold 0.6445 mW of p11's 0.9791 mW (66%), and no swap reaches them. Of the standard cells' 0.3346 mW, the clock tree (0.0506 mW) stays as it is, and the RVT cells (0.0928 mW) have no slower flavour. What a swap can reach is the SLVT and LVT cells outside the clock tree: 0.1917 mW. Even if all of them became RVT, which the library's ratios put at 0.0101 mW, leakage would fall by 0.182 mW to 0.798 mW, 18.5%. The half that a swap by slack has saved on other ASAP7 blocks is out of reach here, because two thirds of the leakage is in macros and 88% of the standard cells are RVT already.

The census then takes the worst setup path to every endpoint at SS (38,687 endpoints) and each cell's delay on it, and makes the delay of a stepped cell 1.224 or 1.300 times as long:

* 2,218 candidates are on no endpoint's worst path.
* 1,979 candidates can all step once together with every endpoint's worst path still at 10 ps or more: that saves 0.0995 mW of p11's per-instance leakage, to 0.8796 mW.
* 3,194 candidates would keep 10 ps if each stepped alone: 0.1235 mW, to 0.856 mW.
* All 5,412 stepping once would save 0.1621 mW, to 0.817 mW, at the cost of setup.

The first set is the one that the flow's setup margin certainly allows, so the leakage target is its figure, rounded up to 0.88 mW: a cut of 10.1% of the block's leakage and 30% of the standard cells'. The swap re-times between batches and may find more, but the estimate ignores second steps, slews and the paths that are not an endpoint's worst, so no lower ceiling is derived. A cell counts once in ``cells_resized`` however many steps it takes, so that ceiling is the number of candidates. The swap may not add, remove or move a cell, or touch a wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``leakage_power_mw``
     - at most 0.88
     - The set of candidates that can all step once and keep the flow's 10 ps setup margin on every endpoint's worst path (0.8796 mW)
   * - ``cells_resized``
     - at most 5,412
     - Every SLVT and LVT cell outside the clock tree, each counted once
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted``
     - 0
     - A swap between flavours needs no new cell, no move and no new wire

These targets stand in ``signoff/ruhr_ime_leakage.toml`` from the commit that adds this record, before any sign-off run of release 1.2, and are not to be loosened after one.

Flow against sign-off
---------------------

On release 1.1 the flow read setup 22.6 ps worse than sign-off on the same path, and its one-corner session read hold -0.0 ps on ``scan_in[6]`` where sign-off read +9.2 ps. ``make leakage-trace TRACE_SIGNOFF=build/signoff/t11`` retimes release 1.1's layout in one session per mode and corner, changing one thing at a time. Run t11 is ``signoff run signoff/ruhr_ime_eco.toml --only timing`` on the same layout, for its parasitics.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Parasitics
     - Order
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Hold, shift FF (ps)
   * - a, release 1.1's report
     - layout tool
     - layout tool's
     - SDC, then SPEF
     - +16.5
     - -0.0
     - -0.0
   * - b
     - layout tool
     - layout tool's
     - SPEF, then SDC
     - +16.5
     - +6.0
     - +6.0
   * - c
     - layout tool
     - OpenROAD's
     - SPEF, then SDC
     - +33.4
     - +7.6
     - +7.6
   * - d
     - layout tool
     - sign-off's (t11)
     - SPEF, then SDC
     - +33.4
     - +7.6
     - +7.6
   * - e
     - OpenROAD, on the netlist
     - OpenROAD's
     - SPEF, then SDC
     - +39.1
     - +8.5
     - +10.6
   * - f
     - OpenROAD, on the netlist
     - sign-off's (t11)
     - SPEF, then SDC
     - +39.1
     - +8.5
     - +10.6
   * - sign-off, t11
     - sign-off
     - sign-off's
     - as sign-off
     - +39.1
     - +8.5
     - +8.5

Sessions c and d, and e and f, agree to the last digit, so OpenROAD's extraction of the DEF gives sign-off's parasitics. Session f reproduces sign-off's worst setup path and slack (+39.07 ps on ``u_write_buffer.u_start_queue.read_pointer[0]`` to ``u_status.invalid_slot_count[3]``). In func it also reproduces sign-off's hold. In shift at FF it reads 2.1 ps more hold than sign-off, because the SDC helper picked another reference pin there (``u_write_buffer.u_merge.beat_enable[2]``), while t11's shift SDC (``timing/shift/FF/sta.tsv``) names ``u_write_buffer.u_encrypt.g_entry[1].held_tweak[84]``, as in func.

Setup: the 22.6 ps have two causes.

1. Extraction, 16.9 ps (b to c). The layout tool's extraction reads more capacitance on each net of the path than OpenROAD's with the same rules and DEF, and the arrival at the endpoint falls from 1347.70 to 1330.85 ps. Lines of the path in b and c:

   .. code-block:: text

        Cap    Slew   Delay    Time   Description
      b 10.27  111.64   58.91  509.03 ^ _049901_/Y (OR3x1_ASAP7_75t_SL)
      c  9.86  107.44   57.05  506.68 ^ _049901_/Y (OR3x1_ASAP7_75t_SL)
      b 25.45   75.66   30.22  982.16 v rebuffer4182/Y (INVx3_ASAP7_75t_SL)
      c 24.58   73.38   29.08  974.06 v rebuffer4182/Y (INVx3_ASAP7_75t_SL)
      b  6.77  111.59   77.80 1195.54 ^ eco10237/Y (INVx1_ASAP7_75t_R)
      c  6.44  106.41   74.54 1181.52 ^ eco10237/Y (INVx1_ASAP7_75t_R)

2. The timer, 5.6 ps (c to e). On the same SPEF the layout tool's timer gives the path 5.6 ps more arrival than OpenROAD's; 4.2 ps of it is the last stage:

   .. code-block:: text

      c  0.63   18.42   52.55 1330.83 v eco__059666_/Y (AO32x1_ASAP7_75t_R)
      e  0.63   18.27   48.35 1325.23 v eco__059666_/Y (AO32x1_ASAP7_75t_R)

   Both give the stage the same load and input slew. Why the layout tool's delay is longer was not traced further. The required times agree (1364.27 and 1364.32 ps).

Hold on ``scan_in[6]``: the -0.0 ps has two causes.

1. Reading order, 6.0 ps (a to b). The SDC sets the port budgets against the clock arrival of the register nearest the mean arrival (sign-off's SDC helper ``at_mean_arrival``), which it picks when the SDC is read. Release 1.1's report read the SDC before the SPEF, so the pick saw no wire parasitics:

   .. code-block:: text

      a  layout_timing clk port budget reference: -clock clk -reference_pin {u_write_buffer.u_merge.g_block[0].held_block[24]$_DFFE_PP_/CLK}
      b  layout_timing clk port budget reference: -clock clk -reference_pin {u_write_buffer.u_encrypt.g_entry[1].held_tweak[127]$_DFF_P_/CLK}
      f  layout_timing clk port budget reference: -clock clk -reference_pin {u_write_buffer.u_encrypt.g_entry[1].held_tweak[84]$_DFF_P_/CLK}

2. Extraction, 3.3 ps (b to c), as for setup. The named path then reads +9.25 ps in c and +9.22 ps in f, sign-off's +9.2 ps. The worst hold path of c, at +7.6 ps, is another endpoint.

The swap and the timing report take both fixes: OpenROAD's parasitics, read before the SDC. The swap stage loads SS and FF in one session, which picks one reference pin for both; its hold at FF on release 1.1 was +7.6 ps, as in the one-corner session c. The remaining gap is the layout tool's timer: on release 1.1, 5.7 ps of setup at SS and 0.9 ps of hold at FF in func (3.0 ps in shift), each on the pessimistic side. The gap on release 1.2 is in Before and after. Releases 1.0 and 1.1 build as before: their stages and their repair margins were not changed, and only the report script (``scripts/layout_timing.tcl``) reads the SPEF first now.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - p10, p11
     - ae52c5e with the census scripts of this record
     - ``signoff run --only power`` on releases 1.0 and 1.1
     - PASS; figures above
   * - t11
     - as p10
     - ``signoff run --only timing`` on release 1.1, for the trace
     - see Flow against sign-off
