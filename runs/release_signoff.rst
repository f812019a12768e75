Sign-off from a clean checkout (r5)
===================================

Run r5 was ``make signoff`` in a fresh clone of commit c9b0a79 (the testbench with the checks for the surviving mutants), with an empty build folder. It rebuilt the layout from synthesis to GDS, views and clock measurements, ran the whole sign-off and then the project's own checks, in 37 minutes, and ended with exit status 0.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  clocks       16 of 16 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ruhr_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_report func SS: all passed
   ...
   clock_report shift FF: all passed
   42 passed, 0 failed        (scan shift simulation of the final netlist)
   3 passed, 0 failed         (four-state reset check)

The layout came out identical to r4's: the same setup slack (+21.7 ps at SS), hold slack (+15.8 ps at FF), static drop (1.31%), 71,245 placed cells and SLVT share (7.0%), so the record check found every figure within its 2% of ``runs/signoff.csv``. With the added testbench checks the mutant draw caught 29 of 30 and 20 of 20. The one survivor is mutant 13, which cannot change an output (see the run record of r4). Coverage stayed at 99.3% of lines and 99.0% of branches.
