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

Candidates are the SLVT and LVT cells outside the clock tree: 1,407 SLVT and 4,005 LVT cells, 5,412 in all. Their worst setup slack at SS in the flow (layout tool, OpenROAD's parasitics), with the library leakage at SS that one step would save, is below. A register's slack includes its data inputs. The census taken before the first swap run counted output pins only, and differed in three bins by at most six registers; the swap's fix of run l1 changed it, and the table is the census as ``make leakage-census`` now gives it.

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
     - 191
     - 226
     - 16.37
   * - 60 to 110 ps
     - 573
     - 2,288
     - 77.32
   * - 110 to 250 ps
     - 455
     - 1,097
     - 66.51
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

2. Extraction, 3.3 ps (b to c), as for setup. The named path then reads +9.25 ps in c and +9.22 ps in f (func), sign-off's +9.2 ps. The worst hold path of c, at +7.6 ps, is another endpoint. In shift mode OpenROAD's timer on the netlist (e, f) reports no path from ``scan_in[6]`` to that pin ("No paths found"), while the layout tool and sign-off time it. The cause was traced for release 1.3 (next paragraph).

The missing shift path is the clock gate trap of ASAP7's ICG. The flop ``u_write_buffer.u_encrypt.line_key[80]`` is clocked through ``clkbuf_leaf_4__013135_`` and ``clkbuf_0__013135_`` from the clock gate ``u_write_buffer.u_encrypt.u_key_gate.u_cell`` (ICGx1_ASAP7_75t_R), whose SE pin the shift SDC holds at 1 through ``scan_en``. OpenROAD's timer passes no rising edge through an ICG whose enable or SE is held at 1, so in that session every flop behind a clock gate has no clock. With ``-unconstrained`` the path is there, and its endpoint reads "(rising edge-triggered flip-flop)" with no clock, where session c reads "clocked by clk" and +9.25 ps. The same cause explains the 2.1 ps of shift hold above: sign-off's reference pin ``u_write_buffer.u_encrypt.g_entry[1].held_tweak[84]`` sits behind the clock gate ``g_entry[1].u_word_gate.u_cell``, so OpenROAD's session could not choose it. The layout tool and sign-off time gated flops in shift mode, so no figure of the flow's timing reports, clock measurements, views or own checks is touched: they run in the layout tool, and OpenROAD only extracts. The only figures touched are sessions e and f in shift mode in the table above (+10.6 ps and the like), which leave out every flop behind a clock gate and read too well.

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
     - ae52c5e with the census scripts of b7f8ba8
     - ``signoff run --only power`` on releases 1.0 and 1.1
     - PASS; figures above
   * - t11
     - as p10
     - ``signoff run --only timing`` on release 1.1, for the trace
     - PASS, 8 checks; see Flow against sign-off
   * - l1
     - b7f8ba8
     - First swap stage (flow only, no sign-off)
     - 3,650 cells resized; batches 6 and 8 to 13 were undone whole
   * - l2
     - d54bb67
     - Swap stage with the fixes below, whole sign-off of its layout
     - SIGNOFF FAIL on record only (no row yet), 29 checks passed
   * - l3
     - d54bb67
     - Whole sign-off of l2's layout with ``--record``
     - SIGNOFF PASS, 29 checks passed; 18 figures written to ``runs/signoff.csv``

In l1 batches 6 and 8 to 13 missed the setup floor with, as the stage saw it, no cell of the batch on the failing path, and were undone whole:

.. code-block:: text

   Batch 6, round 11: setup WNS 8.4 ps and TNS 0.0 ps at SS, hold WNS 7.5 ps at FF, ...
   Batch 6: limits missed with no cell of the batch on a failing path; undoing the batch

The failing path ended on ``u_key_table.u_loader.u_expand.round_key[104]``, which the batch had stepped from LVT to RVT. Its library setup time rose from 16.19 to 31.57 ps, and the stage looked only at the cells' delays along the path. It also could not have found the register: the timer names it ``...round_key[104]$_DFFE_PP_`` and the database ``...round_key\[104\]$_DFFE_PP_``, and the stage keyed its batch by the database's names, so no register on a bus or generate name ever matched. The fix (d54bb67) keys every lookup by the database's name, counts a register's data inputs in its slack, sends a batch's capturing register back first, and else the batch's cell with the longest delay on the path, or else the batch's cells that load the path's nets or share its registers' clock leaves. In l2 no batch was undone whole:

.. code-block:: text

   batch  threshold_ps  tried  undone  kept  setup_wns_ps  hold_wns_ps
   1      400            110      0     110     33.4          7.6
   4      110           1249     16    1233     12.1          7.5
   5       80           1609    248    1361     10.2          7.5
   6       60            497     90     407     10.2          7.5
   9       28            169     73      96     10.1          7.5
   13      12            317    314       3     10.0          7.5
   Swap changes: 0 added, 0 removed, 4129 resized, 0 moved

l2's sign-off lines:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 404 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ruhr_ime_leakage: run once with --record, and commit it
   SIGNOFF FAIL ruhr_ime_leakage (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

   goals leakage_power_mw pass 0.8406 (at most 0.88)
   goals cells_resized pass 4129 (at most 5412)
   power total pass 35.28 mW on the run test=workload, mode func, corner SS

l3 repeated l2's figures exactly and wrote the configuration's row:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9092.6 wire_length_um=5.5434e+05 power_mw=35.282 period_ns=1.111
     setup_slack_ns=0.01006 hold_slack_ns=0.00835 ...
   SIGNOFF PASS ruhr_ime_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

Release 1.1 is runs p11 and t11 (with e3 for the drop); release 1.2 is run l2. Leakage at TT and FF is the flow's power report with the workload's port activity (``make leakage-power``), marked (flow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2 (l2)
   * - Leakage at SS (mW)
     - at most 0.88
     - 0.9791
     - 0.8406
   * - Leakage at TT, FF (mW, flow)
     - none
     - 0.685, 0.670
     - 0.664, 0.657
   * - Standard cells' leakage at SS (mW)
     - none
     - 0.3346
     - 0.1961
   * - Power at the workload, SS (mW)
     - none
     - 35.513
     - 35.282
   * - Cells resized
     - at most 5,412
     - none
     - 4,129
   * - Cells added, removed, moved; nets rerouted
     - 0
     - none
     - 0, 0, 0; 0
   * - SLVT, LVT, RVT standard cells
     - SLVT at most 25%
     - 1,407, 5,152, 48,669 (SLVT 2.55%)
     - 314, 2,503, 52,411 (SLVT 0.57%)
   * - Setup WNS at SS, TT, FF, func (ps)
     - 0 or more
     - +39.1, +208.9, +286.8
     - +10.1, +183.9, +273.0
   * - Setup WNS at SS, TT, FF, shift (ps)
     - 0 or more
     - +6,101.7, +6,395.7, +6,557.1
     - +6,049.7, +6,356.9, +6,523.5
   * - Hold WNS at SS, TT, FF, func and shift (ps)
     - 0 or more
     - +24.0, +16.8, +8.5
     - +24.0, +15.3, +8.4
   * - Static IR drop at SS, VDD and VSS
     - at most 3%
     - 1.08%, 1.47%
     - 1.07%, 1.47%

The swap stepped these cells, by class (``build/leakage/reports/vt_changes.tsv``):

.. list-table::
   :header-rows: 1

   * - Step
     - Logic
     - Port buffers
     - Scan flops
     - Sign-off leakage after, by class (mW)
   * - SLVT to LVT
     - 339
     - 1
     - 47
     -
   * - SLVT to RVT (two steps)
     - 698
     - 4
     - 4
     -
   * - LVT to RVT
     - 2,949
     - 10
     - 77
     -
   * - After the swap, SLVT, LVT, RVT
     - 231, 1,183, 36,129
     - 0, 1, 1,295
     - 83, 172, 11,881
     - logic 0.0169, 0.0124, 0.0502; scan flops 0.0125, 0.0043, 0.0436

Leakage fell by 0.139 mW, 14.1% of the block's and 41% of the standard cells'. It beat the safe-set estimate (0.8796 mW) because the stage re-times after each batch and steps 706 cells twice, but stayed above the one-step figure of all candidates (0.817 mW), since the round units and the key expansion, whose paths set the clock, keep most of their SLVT and LVT cells (picture ``doc/images/layout_flavours.png``). What remains reachable is small: the SLVT and LVT cells outside the clock tree now leak 0.046 mW, while the clock tree's LVT buffers (0.050 mW), which stay as released, and the SRAMs (0.645 mW) make up most of the rest.

Setup at SS fell from +39.1 to +10.1 ps, to the flow's 10 ps margin, as the swap intends; sign-off's worst path is now ``u_key_table.u_loader.state[3]`` to the key table's ``addr_in[0]``.

Flow against sign-off on release 1.2
------------------------------------

``make leakage-timing`` on l2's layout (OpenROAD's parasitics, SPEF first, one session a mode and corner), against l2's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Swap stage (SS and FF loaded)
     - Flow, one mode and corner
     - Sign-off (l2)
   * - Setup WNS, func SS (ps)
     - +10.0
     - +9.8
     - +10.1
   * - Hold WNS, func FF (ps)
     - +7.5
     - +7.5
     - +8.4
   * - Hold WNS, shift FF (ps)
     - timed with the scan enable free
     - +7.5
     - +8.4

The remaining gap is within 0.9 ps. On sign-off's worst path (to ``addr_in[0]``) the flow reads +10.09 ps and sign-off +10.06 ps, 0.03 ps less; on the flow's worst (``host_rdata_ready`` to ``u_host_port.host_rdata_data[3]``) the flow reads +9.80 ps and sign-off +10.64 ps. The layout tool's timer, 5.6 ps pessimistic on release 1.1's worst path, is therefore not pessimistic everywhere; the stage's 10 ps floor covered it here, but a future swap to a smaller floor should be judged by sign-off's timer.

Own checks on release 1.2
-------------------------

``make own-checks-leakage`` on l2's layout: scan shift through all 16 chains (42 passed, 0 failed), the four-state reset check on the patched RTL and the swapped netlist (3 passed, 0 failed), clock measurements at SS, TT and FF in both modes (all passed), the floorplan check (all passed), the cell report (SLVT share 0.57%, utilization 60.0%), the pin table against the committed table (matches), and equivalence of the swapped layout's netlist with the patched RTL (PASS, 12 s).

Hand-off
--------

``make handoff`` now builds the current release's views, release 1.2's, from l2's layout, and reads each back (``make handoff-base`` builds release 1.0's, ``make handoff-eco`` release 1.1's). Its lines on l2's layout:

.. code-block:: text

   Leakage at SS: 0.8523 mW, written to the model
   Leakage at TT: 0.6642 mW, written to the model
   Leakage at FF: 0.6569 mW, written to the model
   pins/ruhr_ime_pin_table.csv matches the pins of build/leakage/final/ruhr_ime.def
   The swapped layout's LEF equals release 1.0's (build/flow/views/ruhr_ime.lef)
   Liberty SS: library ruhr_ime_SS, cell ruhr_ime, 1322 pins
   GDS: top cell ruhr_ime, 207 cells, extent 191.322 x 143.370 um from (0.000, 0.000)
   Every view in build/leakage/handoff.new reads back

The LEF is compared byte for byte with release 1.0's, and the pin table with the committed one, which release 1.0's layout gave. Each Liberty view carries ``cell_leakage_power`` in pW (852,329,695.3 at SS, 664,174,903.7 at TT, 656,870,273.8 at FF), the flow's figure with the workload's port activity.

The project's new checks were each seen to fail on a bad input: the trace target on a sign-off folder without parasitics (``leakage-trace: no /nonexistent/parasitics/SS.spef``), the timing report on a path file with an unparsed line (``unparsed line in /tmp/badpaths.txt: max a b c``), the power report without its dump (``missing /tmp/none.vcd``), and the reset-edge test on three broken copies of the RTL (verification page, Release 1.1). The swap stage's stop on an added, removed or moved cell was not seen to fail, since no swap run moved one.

Release runs (r18 to r21)
-------------------------

Release 1.2 is commit a2d2404. Run r18 was ``make signoff`` in a fresh clone of it, beside the locked limits, with an empty build folder. It rebuilt the three layouts, ran the whole sign-off on each configuration and the own checks on each layout, and ended with exit 0 after 5,638 s. Each layout's DEF, and the GDS of releases 1.1 and 1.2, had the same SHA-256 as those of this session's working build, on which l2 and l3 ran.

.. code-block:: text

   SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   42 passed, 0 failed        (scan shift, on each of the three layouts)
   3 passed, 0 failed         (four-state reset check, on each of the three)
   check_floorplan: all passed (on each of the three)
   pins/ruhr_ime_pin_table.csv matches the pins of build/leakage/final/ruhr_ime.def
   equivalence: PASS          (swapped netlist against the patched RTL; the checker's own line is named in tools/README.rst)
   slvt_share 0.0057, utilization 0.6002 (release 1.2)
   make signoff exit 0 after 5638 s

Runs r19, r20 and r21 were ``signoff run --release`` on r18's build, one for each configuration (``signoff/ruhr_ime.toml`` with ``-D build=build/flow``, ``signoff/ruhr_ime_eco.toml`` and ``signoff/ruhr_ime_leakage.toml``). r19 and r20 ran side by side while r18 signed off release 1.1, and r21 after them; each took 32 to 36 minutes and ended with exit 0.

.. code-block:: text

   r19  SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   r20  SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   r21  PASS  lock         2 of 2 items passed, 0 s
        PASS  frozen       26 of 26 items passed, 186 s
        PASS  goals        9 of 9 items passed, 0 s
        PASS  record       20 of 20 items passed, 0 s
        SIGNOFF PASS ruhr_ime_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the README's tables repeated exactly: release 1.2 leakage 0.8406 mW, 4,129 cells resized, 0 added and 0 rerouted, setup +10.06 ps, hold +8.35 ps, drop 1.47%, power 35.282 mW; release 1.1 0.9791 mW, setup +39.07 ps, hold +8.47 ps; release 1.0 0.9788 mW, setup +49.78 ps, hold +8.45 ps. CI (``bash .ci/run`` in a fresh clone of a2d2404, empty HOME) passed 16 steps, 0 failed, in 1,014 s.

Not checked
-----------

The leakage at TT and FF rests on the flow's power report and the SRAMs' typical-only view; sign-off analyses power at SS only. The flow's power report propagates activity from the ports, so its internal and switching figures are too high and are not used. Why the layout tool's timer gave one AO32x1 stage of release 1.1 4.2 ps more delay than OpenROAD's, with the same load and input slew, was not traced. The swap steps a cell at most one flavour a batch and never tries a held cell again; a finer search, or one that weighs leakage saved against delay added, might recover part of the remaining 0.046 mW.
