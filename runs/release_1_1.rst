Release 1.1 (r15 to r17)
========================

Release 1.1 is commit 6fadc78. It holds release 1.0's RTL in ``rtl/`` unchanged, the counter clear as the patches in ``eco/``, and the ECO stage that builds release 1.1's layout on release 1.0's. The commits after it change documents, ``make help`` and the tools table only.

The three release runs were made in a fresh clone of 6fadc78 beside the locked limits, so sign-off's lock check ran in each, with a build folder that started empty.

Clean checkout (r15)
--------------------

Run r15 was ``make signoff``. It rebuilt release 1.0 from synthesis to GDS, views and clock measurements, built the patched sources, their synthesis and the ECO on that layout, and then ran the whole sign-off and the project's own checks on each release. It ended with exit status 0 after 3,647 s (60.8 minutes). Release 1.0's final DEF came out byte-identical to r12's, and the ECO's final DEF and GDS byte-identical to e2's.

.. code-block:: text

   Sign-off of release 1.0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   42 passed, 0 failed        (scan shift simulation of the final netlist)
   3 passed, 0 failed         (four-state reset check)
   check_floorplan: all passed
   Sign-off of release 1.1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 243 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   42 passed, 0 failed        (scan shift through the ECO's 16 chains)
   3 passed, 0 failed         (four-state reset check, patched RTL)
   check_floorplan: all passed
   pins/ruhr_ime_pin_table.csv matches the pins of build/eco/final/ruhr_ime.def
   equivalence: PASS          (ECO netlist against the patched RTL; the checker's own line is named in tools/README.rst)

The clock measurements passed at SS, TT and FF in both modes on both layouts, and the cell report gave 55,344 cells with an SLVT share of 2.5% and a utilization of 60.0% on the ECO layout.

Release runs (r16, r17)
-----------------------

Run r16 was ``signoff run signoff/ruhr_ime.toml --release`` on r15's build. It gave SIGNOFF PASS with 29 checks passed, exit status 0, after 1,861 s. Run r17 was ``signoff run signoff/ruhr_ime_eco.toml --release`` on the same build. It gave SIGNOFF PASS with 30 checks passed, the lock, frozen, goals and record checks among them, exit status 0, after 1,526 s.

``make handoff handoff-eco`` then wrote both releases' views and read each back in 44 s. The LEF and the pin table of release 1.1 are equal to release 1.0's (``cmp``; the LEF's SHA-256 begins ad28b0c874cf15a4 in both).

Comparison with the README
--------------------------

Each figure of the README's table came out as the README gives it, from e3 for release 1.1 and from r12 for release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, release 1.1 (e3)
     - r15, release 1.1
     - r17
     - README, release 1.0 (r12)
     - r15, release 1.0
     - r16
   * - Setup WNS at SS (ps)
     - +39.1
     - +39.1
     - +39.1
     - +49.8
     - +49.8
     - +49.8
   * - Hold WNS at FF (ps)
     - +8.5
     - +8.5
     - +8.5
     - +8.5
     - +8.5
     - +8.5
   * - Cycles per line, read latency
     - 26.62, 44
     - 26.62, 44
     - 26.62, 44
     - 26.62, 44
     - 26.62, 44
     - 26.62, 44
   * - Power at the workload, SS (mW)
     - 35.5
     - 35.5
     - 35.5
     - 35.5
     - 35.5
     - 35.5
   * - Cells added, removed, moved; nets rerouted
     - 153, 55, 0; 483
     - 153, 55, 0; 483
     - 153, 55, 0; 483
     - none
     - none
     - none
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (record compared)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (lock compared)
     - SIGNOFF PASS, 29 checks

The check counts differ from the README's because the lock check applies only beside the locked limits (not in r13 and r14) and the record check compares only once a row exists (not in e3, which wrote it).

r17's last lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 173 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_line=26.62 bench_read_latency_cycles=44 synth_cells=46217
     cell_area_um2=9092.6 power_mw=35.513 setup_slack_ns=0.039073 hold_slack_ns=0.008467
   SIGNOFF PASS ruhr_ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``bash .ci/run``) passed in a fresh clone with an empty HOME at commit ab6f02d, which differs from the release commit in documents and ``make help`` only: 15 steps passed, 0 failed, in 1,142 s, release 1.1's function checks and unit testbenches included.

