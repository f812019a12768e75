Release 1.0 (r12 to r14)
========================

Release 1.0 is commit 2dc5659, with the RTL frozen at 7e7bd1d and ``ROUND_UNITS = 1``.

Recorded figures (r12)
----------------------

Run r12 was the whole sign-off of the frozen RTL's layout (the layout of r11, with the testbench of commit ff48cdb), run with ``--record``. It gave SIGNOFF PASS with 28 checks passed, the lock included, and wrote ``runs/signoff.csv``.

Clean checkout (r13)
--------------------

Run r13 was ``make signoff`` in a fresh clone of 2dc5659 with an empty build folder. It rebuilt the layout from synthesis to GDS, views and clock measurements, ran the whole sign-off and then the project's own checks, and ended with exit status 0 after 1,777 s (29.6 minutes).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 918 s
   PASS  sdc          21 of 21 items passed, 1538 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ruhr_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clock_report func SS: all passed
   ...
   clock_report shift FF: all passed
   42 passed, 0 failed        (scan shift simulation of the final netlist)
   3 passed, 0 failed         (four-state reset check)
   check_floorplan: all passed

Release run (r14)
-----------------

Run r14 was ``signoff run signoff/ruhr_ime.toml --release`` on r13's build, in the same clone. It gave SIGNOFF PASS with 28 checks passed, exit status 0, after 1,640 s (27.3 minutes). ``make handoff`` then wrote the views of that build and read each back in 12 s.

.. code-block:: text

   figures: bench_round_units=1 bench_cycles_per_line=26.62 bench_read_latency_cycles=44 synth_cells=46243
     die_area_um2=27430 core_area_um2=26003 cell_area_um2=9083.2 power_mw=35.507 period_ns=1.111
     setup_slack_ns=0.049776 hold_slack_ns=0.00845 cycles_per_line_at_two_units=13.31
     read_latency_less_single_unit_allowance=24
   SIGNOFF PASS ruhr_ime: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Comparison with the README
--------------------------

Both runs rebuilt the layout of r11 exactly, so every figure of the README's table, taken from r12, came out the same: setup +49.8 ps at SS (round-unit loops +62.3 ps), hold +8.5 ps at FF, static drop 1.07% on VDD and 1.47% on VSS, 26.62 cycles per line, 44 cycles of read latency, 35.5 mW, 55,246 cells at an SLVT share of 2.5%, and a die of 27,429.8 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (README)
     - r13
     - r14
   * - Setup WNS at SS (ps)
     - +49.8
     - +49.8
     - +49.8
   * - Hold WNS at FF (ps)
     - +8.5
     - +8.5
     - +8.5
   * - Cycles per line
     - 26.62
     - 26.62
     - 26.62
   * - Read latency (cycles)
     - 44
     - 44
     - 44
   * - Power (mW)
     - 35.5
     - 35.5
     - 35.5
   * - Checks passed
     - 28
     - 28
     - 28

Not checked
-----------

The clone stood outside the project's workspace, so neither r13 nor r14 could compare the locked limits with their source, and the lock check was not applicable there. r12, in the project's own checkout, passed it. r14 emptied r13's sign-off folder, so r13's report lines above come from its log. DRC judged 60 of the die's 300 windows, and the kit has no LVS deck.
