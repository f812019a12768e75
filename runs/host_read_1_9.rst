Release 1.9 host read repair
============================

Release 1.9 presents a read line's host beat 0 only once the line's last block has been loaded, so that a line still waiting for its last media beat holds back no other reply (plan, Release 1.9). The RTL patch is ``eco/host_read_rtl.patch`` and the test patch ``eco/host_read_tests.patch``. The repair is a metal-only ECO on release 1.8's spares at 900 MHz (``ruhr_ime_host_read``, ``build/host_read``) and a functional ECO on release 1.6 at 1 GHz (``ruhr_ime_1ghz_host_read``, ``build/host_read_1ghz``) and on release 1.5 at two units (``ruhr_ime_two_units_host_read``, ``build/host_read_two_units``). The build folder was empty at the start, on a new machine: release 1.7's final DEF came out byte-identical to the recorded one of run z3 (sha256 08092ad2...).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Outcome
   * - i1
     - 44544d5
     - Flow timing of release 1.8's final layout at SS, with the paths through the cells of beat 0's readiness
     - setup slack through the AND3 that forms beat 0's readiness (``_050152_``) 32.5 ps, through the AND3 of ``load_entry_beat0`` 10.3 ps (its worst path comes through ``host_rdata_ready``); the AND3's input from the head entry's allocated term comes from registers, its other two from the decrypt unit's results
   * - tb
     - before db2d5fc
     - The new errors case on the sources of releases 1.8, 1.6 and 1.5 and on each with the RTL patch, seed 1, in Verilator and in the simulator; the other eleven tests in Verilator on the patched 900 MHz and two-unit copies
     - fails on every unpatched copy (8 of 8 rejected reads unanswered after 200 cycles, the last read not accepted, host read data hung after 3,000 cycles); passes on every patched copy, at 44 and 24 cycles of latency; seeds 2 to 4 give the same split in the simulator at 900 MHz; every other test passes
   * - i2
     - before eae1411
     - Functional ECOs from synthesis of a first RTL patch, which gated ``load_entry_beat0`` and ``load_error_beat0`` with the open mark, at 1 GHz on release 1.6 and at two units on release 1.5 (flow)
     - 1 GHz: 8 cells added, 3 removed, 29 nets rerouted, setup -100.1 ps at SS into ``host_rdata_data``; two units: 8 added, 1 removed, 15 rerouted, setup -30.0 ps; synthesis rebuilt beat 0's readiness with the gate on the late path
   * - i3
     - before eae1411
     - As i2 with the RTL patch that gates the allocated term of beat 0's readiness (the committed one)
     - 1 GHz: 4 added, 0 removed, 8 rerouted, setup +2.5 ps at SS (release 1.6 +10.0), its worst path from the state register through the inverter that the ECO loaded; two units: 4 added, 1 removed (the AO33 of beat 0's readiness, replaced by an OA331 on the late path), 107 rerouted, setup -21.2 ps
   * - i4
     - before eae1411
     - i3's two-unit ECO with timing repair in the stage
     - 690 cells added, 625 moved, 2,781 nets rerouted; not pursued
   * - i5
     - before eae1411
     - The two-unit patch mapped by hand (``eco/host_read_two_units_patch.tsv``, state from its register's buffer), given to the stage as a target netlist
     - 4 added, 0 removed; setup -13.9 ps at SS: the stage's netlist command tied the patch's NOR2 to the state register's QN instead of its buffer, and QN starts the critical path (9.2 fF, 137 ps)
   * - i6
     - eae1411
     - The same patch applied by the stage as it stands (``flow/hand_patch.tcl``)
     - 4 added, 0 removed, resized or moved, 16 nets rerouted (the patch's 8 taps and 8 neighbours that the router moved) and 4 new nets; setup +10.0 ps at SS, hold +9.4 ps at FF, as release 1.5 (flow)
   * - i7
     - before eae1411
     - The 1 GHz patch mapped by hand with the registers' QN tapped
     - setup -25.6 ps at SS, from the state register
   * - i8
     - before eae1411
     - As i7 with one inverter beside the state register
     - setup -20.3 ps at SS, now from the head pointer register's QN, which the patch's XOR2 loaded
   * - i9
     - eae1411
     - As i8 with an inverter beside the head pointer register too, and the entry and line kind from their registers' inverters (the committed ``eco/host_read_1ghz_patch.tsv``)
     - 6 added, 0 removed, resized or moved, 4 nets rerouted and 6 new nets; setup +10.0 ps at SS, hold +10.1 ps at FF, as release 1.6 at 1 GHz (flow)
   * - i10
     - before eae1411
     - The 900 MHz map with the state and ``to_merge`` registers' QN tapped, on release 1.8's layout; flow timing; equivalence with the RTL
     - 4 spares of g09 and g04, 0 violations; setup +9.9 ps at SS, hold +7.8 ps at FF; the final netlist is equivalent to release 1.9's RTL (15 s); QN of ``to_merge`` had wire on M5, and its branch came out with M6 and M7 wire
   * - i11
     - eae1411
     - The committed 900 MHz map (``eco/host_read_spare_map.tsv``), the state and line kind from their registers' inverters; ``make hr-layout`` and ``make hr-timing``
     - 5 nets routed anew, 4 taps held to M2 to M4, none with wire above M4, 4 tie nets freed, 0 violations and 0 wiring faults; setup +9.8 ps at SS (release 1.8 +9.9), hold +7.8 ps at FF (+9.0), the hold change from the clk port budgets' reference register, which moved: the worst hold path, from ``host_wdata_data[102]``, keeps its delays and starts 1.2 ps earlier
   * - i12
     - db2d5fc
     - ``make hr-function``, ``make hr1g-function`` and ``make hrtu-function`` side by side
     - each 16 of 16 bench items, 99.47% of lines, 99.06% of branches, 29 of 30 mutants and 20 of 20 in control logic; survivors mutant 11 at one unit (mutant 21 set aside by the check's rule) and mutant 13 at two units; 350, 339 and 334 s
   * - i13
     - 7b05876
     - ``make signoff-release-1.9 SIGNOFF_RELEASE=--record SIGNOFF_RUN_THREADS=4``: the whole sign-off of ``ruhr_ime_host_read`` with ``--record``, the own checks, the reset-edge check, the unit testbenches and the reset check from random start states on the RTL
     - SIGNOFF PASS, 29 checks, 18 figures written; frozen 17 of 17 against release 1.8, goals 9 of 9 (13 nets rerouted); setup +8.0 ps at SS, hold +7.3 ps at FF; every own check passed, equivalence proved, spare check 8 items with both maps and its three faulty copies, changed masks M1 to M4 and their vias against release 1.8, 13 rerouted nets listed; 480 of 480, 2,400 of 2,400 on RTL and netlist; exit 0
   * - i14
     - 7b05876
     - ``make signoff-release-1.9-two-units`` with ``--record``, beside i13
     - SIGNOFF PASS, 29 checks, 19 figures written; frozen 6 of 6, goals 10 of 10 (4 cells added, 20 nets rerouted); setup +10.4 ps at SS, hold +9.4 ps at FF; every own check passed; 480 of 480, 2,400 of 2,400 on RTL and netlist at two units; 62 minutes, exit 0
   * - i15
     - 7b05876
     - ``make signoff-release-1.9-1ghz`` with ``--record``, started beside the last part of i13 and i14 with its out-of-memory score raised
     - SIGNOFF PASS, 29 checks, 18 figures written; frozen 6 of 6, goals 9 of 9 (6 cells added, 11 nets rerouted); setup +10.7 ps at SS, hold +10.1 ps at FF; every own check passed, 480 of 480, 2,400 of 2,400 on the netlist, unit testbenches passed; the machine kept at least 13.8 GB free; 63 minutes, exit 0
   * - ci23
     - 7b05876
     - ``bash.ci/run`` in a fresh clone with an empty HOME, beside i13 and i14
     - 29 passed, 0 failed, 26 min 13 s in all (1,564 s of steps, the two release 1.9 function checks 378 and 341 s)
   * - ci24
     - c343a00
     - ``bash.ci/run`` in a fresh clone with an empty HOME, beside i15
     - 29 passed, 0 failed, 23 min 34 s in all (1,410 s of steps, the two function checks 330 and about 340 s)
   * - f2
     - c343a00
     - ``make hr-function SIGNOFF_THREADS=8``, beside the end of i15
     - the same verdicts as i12 in 255 s, against 330 to 378 s on four threads
   * - r37
     - f054ede
     - ``make signoff-current SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` in a fresh clone beside the locked limits, with an empty build folder
     - stopped after 6 minutes, exit 2: no rule made ``build/power_up_1ghz/scan_chains.txt``, which release 1.6's stitch stage writes beside its database and which the hand-mapped ECO at 1 GHz listed as a prerequisite; fixed in 42b3013
   * - ci25
     - f054ede
     - ``bash.ci/run`` in a fresh clone with an empty HOME, beside r37 and the layouts of r38
     - 29 passed, 0 failed, 20 min 39 s in all (1,234 s of steps, the two function checks 228 and 241 s one after the other)
   * - f3
     - f054ede
     - ``make -j 2 hr-function hrtu-function SIGNOFF_THREADS=8``, beside r38's layouts
     - both pass, 301 s together
   * - r38
     - 42b3013
     - As r37, in a new clone with an empty build folder
     - the layouts of releases 1.7, 1.8, 1.4, 1.6 at 1 GHz, 1.5 and release 1.9's three ECOs rebuilt in 27 minutes, with release 1.9's final DEFs byte-identical to the working build's (sha256 d576cdf7..., 0ebdf9eb... and f7a6828c...); the job count came out at one run at a time, since CI's function checks held memory when it was taken (37.1 GiB available), and the run was stopped 4 minutes into its first sign-off run
   * - ci26
     - 97a631c
     - ``bash.ci/run`` in a fresh clone with an empty HOME, beside the end of r38 and the start of r39
     - 26 passed, 0 failed, 16 min 53 s in all (1,009 s of steps, the two function checks 293 s in one step)
   * - r39
     - 42b3013, in r38's build
     - ``make signoff-current SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4 SIGNOFF_JOBS=2``: ``signoff run --release``, the own checks and the release checks of release 1.9's three configurations, two at a time
     - 900 MHz and two units SIGNOFF PASS, 30 checks each, record 20 of 20 and 21 of 21, the same figures as i13 and i14; every own check and release check passed; 1 GHz SIGNOFF PASS, 30 checks, record 20 of 20, every own check and release check passed; exit 0 after 156 minutes

Findings
--------

The repair itself is small, and its cost was in the ECOs. The first RTL patch gated ``load_entry_beat0`` and ``load_error_beat0``, which synthesis then rebuilt with the gate after the late input from the decrypt units (i2). The committed patch puts the open mark on the head entry's allocated term instead, which comes from registers, and the hand-mapped patches take exactly that term at the cell that forms beat 0's readiness. Two traps showed on the way. The stage's netlist command matches a target netlist by function, so it tied a gate to the state register's QN rather than to the buffer that the patch named, and QN starts the derivative's critical path (i5); the stage now applies a hand-mapped patch as it stands. At 1 GHz the state and head pointer registers both start critical paths, so the patch loads each with one inverter placed beside it, and the flow's setup figure came back to release 1.6's (i7 to i9). At 900 MHz the map took ``to_merge`` from its register's inverter, since its QN wire reaches M5 and the router branched it on M6 and M7 (i10), which the metal-only frozen check forbids.

Sign-off's hold at FF at 900 MHz is 1.5 ps below release 1.8's on a path from ``host_wdata_data[102]``, whose cells and wires are unchanged. The clk port budgets take their reference register from the mean clock arrival, and the ECO's loads moved that choice, so the input's launch moved by 1.2 ps in the flow (i11), as it did for release 1.8's setup figure.

CI now runs the function checks of release 1.9 at 900 MHz and at two units. Beside sign-off runs it took 26 and 23.5 minutes (ci23, ci24), over the 20 minutes. Its sign-off steps run on eight threads since, which took one function check from about 330 s to 255 s (f2).

Release run
-----------

Release 1.9 is commit 42b3013. Run r38 was ``make signoff-current SIGNOFF_RELEASE=--release SIGNOFF_RUN_THREADS=4`` in a fresh clone of it beside the locked limits, with ``build/`` a new empty folder. It built release 1.7's layout from synthesis, release 1.8's ECO on it, release 1.4's and release 1.6's layouts at 1 GHz, release 1.5's, and release 1.9's three ECOs in 27 minutes, with release 1.9's final DEFs byte-identical to the working build's. The job count is taken from the memory available when the sign-off runs start, and CI's function checks, which ran beside it, left 37.1 GiB, so it came out at one run at a time; r38 was stopped 4 minutes into its first sign-off run. ``make signoff-current`` was started again in the same build with ``SIGNOFF_JOBS=2`` (r39), which rebuilt nothing, ran ``signoff run --release`` and the own checks on the three configurations, two at a time. It gave SIGNOFF PASS under the release bars at 900 MHz (30 checks, record 20 of 20) and at two units (30 checks, record 21 of 21), with every own check, the spare check with both maps, the changed-mask list, the reset-edge check, the unit testbenches and the reset check from random start states passing, and at 1 GHz (30 checks, record 20 of 20), with every own check and release check passing there too. It ended with exit 0 after 156 minutes. The first start, r37 at f054ede, had stopped after 6 minutes on ``build/power_up_1ghz/scan_chains.txt``, which no rule names and which only the working build held (design review row 102). Releases 1.0 to 1.8 were not signed off again; their stage scripts changed for release 1.9, and release 1.8's and release 1.6's final DEFs at 1 GHz were rebuilt byte-identical in the working build.
