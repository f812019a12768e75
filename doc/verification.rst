Verification
============

The slice is verified against the interface specification by a self-checking top-level testbench, written from the specification alone, and against the Python reference model, which computes every line bit for bit. Unit testbenches check the round units, the key table and the core on their own, and the project's own scripts check scan, reset and the layout figures that the sign-off command does not measure.

Reference model
---------------

``model/ruhr_ime_model.py`` holds AES-128 and XTS-AES-128 in plain Python and a line-level model of the slice's key table, ranges, media and registers. ``model/test_model.py`` checks it against the FIPS-197 and IEEE 1619 vectors and against an installed AES library on 40 random lines. ``model/gen_vectors.py`` writes the known-answer lines in ``tests/cases/xts_vectors.hex``, which the testbench's ``vectors`` run replays through the slice.

Top-level testbench
-------------------

The testbench (``tests/ruhr_ime_tb.sv``) carries its own AES and XTS model, bus models for the six buses with random back-pressure and out-of-order media returns, and an AXI4-Lite master. It checks every host read beat and every media write beat bit for bit, the port rules, the ordering rules and the register map, and stops on a watchdog.

Every run reads FEATURES after reset and takes the unit count N from it, never from a constant. The read-return bound of 25 + 20 x max(0, 2 - N) cycles, the testbench's quiet window for an uncontended read (24 + 20 x max(0, 2 - N) cycles) and the throughput bound of 16 x 2 / N cycles per line all follow that count, so the same runs judge a slice of any size. With the slice as built (N = 1) these are 45, 44 and 32 cycles.

The testbench times a read as uncontended when no other media read data beat was accepted in the 43 edges before its first beat (at N = 1), so a beat exactly 44 cycles ahead lies outside its window. The interface specification's rule (Read latency) also counts the lines before that window. There a read is uncontended only when, for every n from 1 up, fewer than n other returns had their last media beat accepted less than n x (24 + 20 x max(0, 2 - N)) cycles before its first beat. The testbench's single window is in effect that rule at n = 1 alone. It calls more reads uncontended than the specification does and holds all of them to the bound, so it is the stricter check.

The workload run counts ``cycles_per_line`` in steady state. The front end takes lines faster than the one decrypt unit can return them until the media tags are full, which takes about 900 lines. The count therefore starts once 60 of the 64 tags are in use on the media bus, or at line 1,500 if they never fill, and runs over the next 1,500 lines. Reads whose tweak is still being encrypted hold the other tags out of sight of the media bus. The run prints the line it started from and the number of lines measured.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - The sustained 2:1 mix, measured over 1,500 lines once the media tags are full, with ``round_units``, ``cycles_per_line`` and ``read_latency_cycles``, and the activity for power
   * - latency
     - Isolated reads with a zero-latency media model, a quiet window apart. Then a partial write and a read to another line, whose media returns are held and released so that the read's first beat comes 25, 43, 44, 45 or 48 cycles after the partial write's last beat. Reads at 44 cycles and beyond must be timed and meet the bound, and those at 25 and 43 must not be timed
   * - partial
     - Partial writes of varied strobes, back to back on one line
   * - hazard
     - Same-line read after write, write after read with media requests held off, partial after partial, a full hazard queue, and the four cases that the Murphi models found
   * - reload
     - Key and range reloads in mid-traffic, each line checked under the keys of its acceptance
   * - errors
     - Unknown-tag returns, unmapped addresses, invalid slots, hosts never loaded, every register and response rule (FEATURES and the framing counters included), each way a line leaves ahead of a command, rejected reads with read data held, and misframed lines. Host write lines with ``last`` set on beat 0, clear on beat 1 or both, on full, partial and rejected writes, each followed by a framed line, and media returns with each pattern to reads, partial writes and unknown tags, alone and in mid-traffic. It checks the data on media and at the host, ``host_rdata_error`` on each beat, both framing counters exactly, and STATUS bits 2 and 3 through ``cfg_rst_n`` and after ``rst_n``
   * - backpressure
     - Random throttling on all buses and AXI4-Lite, write data 40 cycles late, bursts with many tweaks and write pairs in flight
   * - reset_core, reset_cfg, reset_both
     - Each reset alone and both together at minimum length, in mid-traffic and in each cycle of a command's transfer, from a random start, with an access in the first cycle after each reset
   * - vectors
     - The known-answer lines of the reference model
   * - key_liveness
     - LOAD_KEYS and LOAD_RANGES beside three mixes that keep the host request queue full (mapped reads and writes, reads alone, and mostly rejected requests). Reads of the command's slot or host are taken alone around the command, and the last of them that returns data and the first that is rejected place step 1 at the ports. Each write response must come within 13 ``cfg_clk`` cycles of the last line taken before step 1 leaving

At one unit the workload run measures 26.62 cycles per line over lines 915 to 2,415, the decrypt unit's rate of two reads of 40 cycles every three lines. Counted from line 150, before the tags filled, the same run gave 24.12. The directed reads after a partial write took 58 cycles at a gap of 25 and 44 cycles at every other gap.

The twelve runs take about 5.6 s of simulation together in Verilator, 1.2 s of it in the workload run. They cover 99.3% of the RTL's lines and 99.0% of its branches. Sign-off's mutant check on the one-unit RTL caught 28 of 30 mutants and 20 of 20 in control logic. The two survivors are listed under Known gaps.

At one unit, no mix keeps the key table port busy long enough to make a loader word wait, because the front end takes at most one request every four cycles. LOAD_KEYS answered 8 or 9 ``cfg_clk`` cycles and LOAD_RANGES 2 or 3 after the last line left, in six seeds in Verilator and one in the simulator. These are the times of the specification's derivation with no wait for the port. The loader of the earlier RTL, which waited for an idle port, passes key_liveness as well. The run therefore checks the bound but cannot show the bounded wait at work.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Fails on
   * - Scan shift through all 16 chains, SRAM chip enables held low, no key word in any chain after traffic
     - ``make scan-sim``
     - a netlist with one flop bypassed in a chain
   * - No control output unknown after both resets, from an all-unknown start, on the RTL and both netlists
     - ``make xprop``
     - RTL with the reset of ``host_rdata_last`` removed
   * - Clock insertion, skew between the trees at the crossing registers, port-register skew, clock-pin slew, each mode and corner
     - ``make clock-report``
     - a copy with a 5 ps limit between the trees (12.8 ps measured at SS)
   * - SLVT share and utilization
     - ``make cells-report``
     - an SLVT limit below the share
   * - Floorplan and scan targets of the placed design
     - ``make check-floorplan``
     - a layout with the key table turned
   * - Murphi models of the ordering rules
     - ``make model``
     - the models with a rule switched off
   * - Every hand-off view read back in a fresh session, and the pin table against the layout
     - ``make handoff`` (each release's), ``make handoff-check``, ``make pin-table-check``
     - the damaged copies listed below
   * - Cells added after placement, by class
     - ``make added-cells``
     - a clock-tree database given as the placed one

Before a hand-off target (``make handoff``, ``handoff-eco``, ``handoff-base``) replaces its folder, it reads every view back in a fresh session, and you can run the same read-backs on any folder with ``make handoff-check HANDOFF_DIR=FOLDER``. Each read-back was seen to fail on a damaged copy. A LEF cut off after 4,904 lines stopped with a parse error. A slow-corner Liberty without its cell was read as empty. A netlist in which one hold buffer names a missing master did not link, so the SPEF and SDC read-backs, which link it, failed too. A SPEF without one net read in, but the net stayed unannotated and the check failed. An SDC with a misspelt port stopped at the unmatched name. A GDS cut off at 50 MB did not read, and a folder without the TT Liberty failed as incomplete. The SDC text check failed on ``constraints/func.sdc``, which sources the installed helper, and the pin-table check failed when one south pin was moved by 48 nm. The Liberty read-back allows the two constant response bits as untimed outputs by their count, not their names, and the SPEF read-back passes over drivers with no load (full-adder CON outputs and unused SRAM read bits).

Release 1.1
-----------

Release 1.1's testbench is release 1.0's with the patch ``eco/counter_clear_tests.patch``, which ``make eco-source`` applies in ``build/eco/src``. It was written from the interface specification (Clearing the counters). It keeps the twelve runs and adds these checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - errors
     - VERSION reads 0x0001_0001. Each counter is cleared in mid-traffic while the others count: the answer is OKAY, the clear lands three ``clk`` cycles after the later of address and data and ``axil_bvalid`` one cycle later, the counter then holds exactly the later events, and the STATUS bit follows. A misframed write is counted one edge before, at, one and two edges after the clear's edge, for mapped and rejected writes, with a read at the ``axil_bvalid`` edge or one ``cfg_clk`` edge before it. A partial-strobe write to each counter is answered SLVERR and changes nothing.
   * - reset_core
     - A counter write while ``rst_n`` is held and in the first cycle after it rises is answered SLVERR. ``rst_n`` falls at 12 offsets around a clear: the answer is SLVERR or an OKAY on time, and the counters read 0 afterwards.
   * - reset_cfg
     - With traffic running, a counter write while ``cfg_rst_n`` is held is not taken and the counter goes on counting, a clear in the first cycle after the release works, and with ``cfg_rst_n`` falling at 10 offsets around a clear the counter is either cleared at the clear's edge or untouched.
   * - reset_both
     - The same writes while both resets are held and after, and both resets falling at 6 offsets around a clear.

The status unit's testbench (``tests/unit/ime_status_tb.sv``, run by ``make eco-unit-tests``) drives the unit directly against a reference model, 187 checks in each simulator: an event one edge before, at and after a clear for each counter, clears at and into saturation, a request held for several cycles that clears once, the acknowledge handshake at the port's rate, random events and clears, and a reset at the clear's edge. An assertion checks that a new request never rises while the last acknowledge is high. The key table's unit testbench follows the 1.1 ports and treats a counter write as a clear.

Every added check failed on release 1.0's RTL or on a broken copy of the patched RTL (clear winning over an event at its edge, a clear applied twice or a cycle late, a clear of the wrong counter, a partial strobe that clears, an answer in reset or two cycles late, a clear replayed after ``cfg_rst_n``, readys not reset, a sticky STATUS bit, and a late or missing acknowledge in the unit). Three guards of the bench itself and the both-resets sweep were never seen failing, because no change of the RTL reaches them; the sweep checks only that a clear's answer is legal and the counters are 0. The ``cfg_rst_n`` sweep never met the dropped handshake at the edge where the synchronized reset first acts (design review, row 26).

The reset-edge test (``tests/directed/reset_edge_tb.sv``, run in record mode by ``make reset-edge-eco`` and in CI) stands outside the locked testbench and simulates release 1.1's RTL. For each reset alone it offers one transfer on each of the six buses and each AXI4-Lite channel at two, one and zero edges before the edge where the synchronized reset first acts and one and two edges after it, at two phases of the reset against the clock: 240 cases. A case fails if the reset acts at another edge than planned, if a bus of the reset's domain completes a transfer after that edge, if the other domain's transfer does not complete, or if a configuration transfer gets no or more than one response where one is due, or a response where the reset drops it. Where the slice accepts a transfer at the acting edge and drops it, or completes one at that edge, the case passes with an observation: 34 such cases, listed in design review row 26, which stays open. The test failed on three broken copies of the RTL (host ready falling one edge late, the read address channel beating ``cfg_rst_n``, the beat-pair buffer's ready not reset), and passed on the RTL in about 1 s.

On the patched RTL the twelve runs cover 99.47% of the lines and 99.06% of the branches (run e2). The one new branch not covered is the AXI4-Lite port waiting in its clear state with CORE_READY high and no acknowledge, which the status unit never leaves unanswered. Sign-off's mutant check caught 28 of 30 and 20 of 20, and the two survivors are release 1.0's (Known gaps); no drawn mutant fell on the new lines, which the broken copies above cover. Same-edge behaviour of the four counters other than HOST_FRAMING_COUNT is checked in the unit testbench only, since the specification gives an idle-slice counting edge for that counter alone. The unchanged unit testbenches of the round units and the core also pass on the patched copy, by hand (``bash build/eco/src/tests/unit/run_core.sh`` and ``run_aes_unit.sh``); CI runs only the unit testbenches that the patches add or change.

Release 1.2
-----------

Release 1.2 changes no function and no test: its netlist is release 1.1's with other threshold flavours of the same cells. Sign-off's equiv and rtl checks prove the swapped layout's netlist equal to the synthesized and the patched RTL, the project's equivalence step proves it equal to the patched RTL (``make equivalence-leakage``), and the testbench, gate simulation, coverage and mutant checks run on it in sign-off as on release 1.1. The scan shift and four-state checks run on the swapped netlist (run l2: 42 and 3 passed).

Release 1.3
-----------

Release 1.3's testbench is release 1.1's with the patch ``eco/reset_edge_tests.patch``, which ``make edge-source`` applies in ``build/reset_edge/src`` after release 1.1's. The locked testbench had to change for two reasons. It checks the VERSION register, which release 1.3 raises to 0x0001_0003. And sign-off's mutation run on release 1.3's RTL with only that change left alive a mutant that switches the new rule off for the host and media ports (``u_reset_sync.sync_stage[1]`` stuck at 1 in ``core_ready & ~rst_next``, run f1), because no test offered a transfer across a reset. The patch adds a monitor that is active in every run. It finds each reset's first sampling edge S and acting edge E from the port it drives, and fails the run if an input ready of that reset's domain is high at the sample at E or any handshake on those inputs completes from E until the readys may rise again. reset_core and reset_cfg gain a last phase that offers a host write, its data and a media return across ``rst_n``, and an AXI4-Lite write and read across ``cfg_rst_n``. With the monitor, in the simulator, reset_core and reset_both failed on a copy of the RTL with the host and media gate removed, and reset_core, reset_cfg and reset_both failed on a copy with the AXI4-Lite gate removed; the testbench before the patch passed both copies. The key table's unit testbench connects the new synchronizer output and expects the new VERSION (755 passed, ``make edge-unit-tests``).

On release 1.3's patched RTL the twelve runs pass, cover 99.47% of the lines and 99.06% of the branches, the same uncovered branch as release 1.1, and sign-off's mutant check catches 28 of 30 and 20 of 20. The two survivors are release 1.0's (run x2).

The reset-edge test gained a check mode for release 1.3's rule (``make reset-edge``, in CI). It runs every case of the record mode, each reset alone, and the same cases with both resets falling at one instant, each channel judged against its own domain's E: 480 cases. A case fails on an input handshake at or after E until the readys rise, an input ready high at the sample at E, an output handshake after E, a wrong beat, request, response or register value completed at E, or AXI4-Lite readys that are not low at the third ``cfg_clk`` edge after the release and high at the fourth. Transfers lost in flight and outputs completing at E are kept as observations. On release 1.3 it passes 480 of 480 with 112 observations. On release 1.1 it fails 360 of 480 (``make reset-edge-negative``, in CI), each at E, and it failed three broken copies of release 1.3's RTL (host request ready held high one cycle longer, ``axil_arready`` one edge early, one edge late). Record mode on release 1.1 gives the same case, summary and closing lines as before the check mode was added.

The check has weaknesses. Under ``rst_n`` the rise of the readys is checked only as a bound of 256 cycles after the release, since CORE_READY's edge is not seen at the ports. After ``cfg_rst_n`` it reads the staging register K1, which reads 0 at the port whatever it holds, so that read shows only that the port answers; the key table's unit testbench checks that ``cfg_rst`` clears the staging registers. The second beats of ``host_rdata`` and ``media_wdata`` at E are checked for their tag and order, not their data. The ports around scan entry and exit and reset pulses shorter than the minimum are not simulated (design review, rows 30 and 31).

Sign-off's equiv and rtl checks prove release 1.3's layout netlist equal to its synthesized netlist and its patched RTL, and the project's equivalence step proves it equal to the patched RTL (``make equivalence-edge``). The scan shift and four-state checks pass on its netlists (42 and 3 passed).

Release 1.4
-----------

The 1 GHz grade has release 1.3's RTL and testbench, so it adds no test. Sign-off runs the locked testbench with release 1.3's patch through the grade's own configuration (``design_1ghz.json``), whose clocks are 1.0 and 2.0 ns, so every run toggles ``clk`` at 1000 ps. There the twelve runs pass, cover 99.47% of the lines and 99.06% of the branches, and the mutant check catches 28 of 30 and 20 of 20, the same as release 1.3 (run g1). The gate simulation runs on the grade's own netlist (24 items passed). The reset-edge check is not repeated for the grade, because its RTL is release 1.3's, on which ``make reset-edge`` passes in CI.

On the grade's layout the scan shift check traced and shifted all 16 chains (42 passed), the four-state check passed on the RTL, the synthesized netlist and the layout's netlist (3 passed), and the equivalence check proved the final netlist equal to release 1.3's patched RTL (``make equivalence-grade``, exit 0). The floorplan check runs on both the placed and the final layout, and the pin-table check against the committed table, which is release 1.0's.

Release 1.5
-----------

The two-unit derivative runs the locked testbench through its own configuration (``design_two_units.json``), on its patched copy in ``build/two_units/src`` at 1.111 and 2.222 ns. The testbench reads FEATURES and holds the slice to the bounds of the unit count that it reports, 16 cycles per line and 25 cycles of latency at two units. There the twelve runs pass, with 14.14 cycles per line and 24 cycles, cover 99.47% of the lines and 99.06% of the branches, and the mutant check catches 29 of 30 and 20 of 20 (runs d10 and d17). The gate simulation of the synthesized and final netlists passed all 24 items in d17, from seeds 1 to 3 and an all-ones start. In d5, before the AXI4-Lite ready patch, seed 1 failed 11 of the 12 tests on the final netlist with ``axil_arready`` high at the acting edge of ``cfg_rst_n`` (design review row 69).

The reset-edge check passed 480 of 480 cases at two units (``make tu-reset-edge``), and the unit testbenches passed in the derivative's copy (``make tu-unit-tests``): the core at two units in the simulator and in Verilator, at 13.91 cycles per line against 16, the round unit, the key table and the status unit.

On the derivative's final layout the scan shift check traced and shifted all 16 chains (42 passed), the four-state check passed on the RTL and both netlists (3 passed), the clock measurement held the register and SRAM clock pins to the plan's 48 ps at every corner and mode (39.3 ps at SS), and the equivalence check proved the final netlist equal to the derivative's RTL (``make equivalence-two-units``, exit 0). The floorplan check runs on both the placed and the final layout and compares each edge's pin order with release 1.0's files, and the pin-table and feed-point checks compare the committed files with the layout.

Release 1.6
-----------

Release 1.6's RTL is release 1.3's with the derivative's AXI4-Lite ready patch, in ``build/power_up_src/src`` (``make pu-source``). Its tests are release 1.3's, unchanged: the locked testbench with release 1.1's and 1.3's test patches passes through both ECO configurations, the reset-edge check passes 480 of 480 (``make pu-reset-edge``), and the aes_unit, core, key_table and status unit testbenches pass in its copy (``make pu-unit-tests``).

The requirements ask for each reset to be tested from a random start state, and the reset-edge check starts every case from a reset state. The reset check from random start states (``tests/power_up``) closes that gap. For each seed the simulator draws every register, SRAM array and output, latch and reset synchronizer of the slice at random in two states, and the testbench redraws the start for each of the seed's 24 cases: ``rst_n`` alone, ``cfg_rst_n`` alone and both falling at one instant, held for exactly 8 periods of their own clocks, from power-up (the reset low from the start) and after 4 to 63 cycles of free running, with four traffic patterns.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Input valids
     - Output readys
   * - hold
     - high through the reset
     - low
   * - flow
     - high
     - high
   * - idle
     - low
     - low
   * - random
     - random, within the handshake rules
     - random each cycle

S and E are found at the ports, so the same testbench runs on the RTL and on a netlist. The AXI4-Lite readys must be low at every ``cfg_clk`` edge from E to the third edge after the first that samples ``cfg_rst_n`` high, and all high at the fourth. The host and media readys must be low at every ``clk`` edge from E until 259 edges after the release, since the wipe takes 256 cycles, and ``host_req_ready`` and ``media_rdata_ready`` must be high by 267. Seeds 1 to 100 (``tests/power_up/seeds.txt``) give 2,400 cases, which run in about 8 s on four jobs on the RTL and about 3 minutes on a netlist. Each run also repeats one case from the simulator's own start and compares the output trace, so a redraw that does nothing fails.

.. list-table::
   :header-rows: 1

   * - Design
     - Cases
     - Failed
   * - Release 1.6, one unit and two units (``make power-up-reset``)
     - 2,400 each
     - 0
   * - Release 1.5's copy at two units
     - 2,400
     - 0
   * - Release 1.3's RTL (``make power-up-reset-negative``)
     - 2,400
     - 4, seed 51, ``axil_arready`` high at E with idle traffic
   * - Release 1.3's final netlist
     - 2,400
     - 32, seeds 17, 59, 62, 64, 65, 75, 80 and 88, ``axil_arready`` high at E with idle traffic
   * - Release 1.4's final netlist
     - 2,400
     - 24, seeds 38, 59, 62, 65, 88 and 93, ``axil_arready`` high at E with idle traffic
   * - Release 1.6's final netlists (own checks)
     - 2,400 each
     - 0
   * - Release 1.1's RTL, whose readys fall one edge after E (``make power-up-reset-ports-negative``)
     - 2,400
     - 790, with each of the six readys among them

With the valids held high, the case that the release's work item named, release 1.3 cannot fail, because an AR handshake lowers arready (design review row 71). The failing state needs a read response waiting with ``axil_arvalid`` and ``axil_rready`` low, which 1, 8 and 6 of the 100 seeds reached on release 1.3's RTL, its final netlist and release 1.4's final netlist. The check also failed, with exit 2, on a missing RTL folder, no layout named, the simulator off PATH, the redraw define removed and the redraw replaced by a task that does nothing. Its weaknesses: the redraw is a simulator feature that only the one repeated case guards; the negative result rests on the simulator's draws staying as they are; it runs at the minimum reset length only, with ``scan_en`` low, in two states, and netlists without cell delays on RVT models; and the end of the host and media window comes from the wipe's length, not from CORE_READY.

``make mutant-proofs`` proves the three surviving mutants of sign-off's draws equivalent to the RTL at the level of their units (``tests/formal``, design review rows 74 and 75). Each mutation is written into a copy of its unit, the copy is synthesized, and the equivalence checker proves the netlist equal to the changed RTL and to the original RTL from the first reset, with both designs free at power-up. The encrypt unit with bit 2 of ``round_tag`` inverted (release 1.0's mutant 11, release 1.5's mutant 13) is compared at ``load_ready``, ``load_slot``, ``slot_busy`` and ``done_valid`` at every edge and at ``done_tag`` and ``done_block`` while ``done_valid`` is high; it is proved in about 25 s. The mutant's ``done_tag`` does differ while ``done_valid`` is low, so the proof counts as equivalence at the slice only because ``ime_write_encrypt`` and ``ime_tweak_path`` read the tag with ``done_valid`` alone, which was read from their RTL and is not itself proved. The read return with bit 1 of ``loaded_next`` forced in its last-load compare (release 1.0's mutant 21) is compared at every output and proved in about 8 s, with no assumption on load order, since the unit offers block 3 only once ``loaded[1]`` is set. ``make mutant-proofs-negative`` passes only if four copies differ with a trace: the inversion on ``done_tag``, on the tag load, mutant 13 without the ``done_valid`` view, and bit 2 forced instead of bit 1. A budget of 2 s and the checker off PATH each made the proofs fail. The proofs cover the units from the first reset on, not before it.

Release 1.7
-----------

Release 1.7's function is release 1.6's at 900 MHz, so its RTL checks are release 1.6's, and its own checks are those of a new layout. Its final netlist holds 704 spare cells and their 704 tie cells beside the function. The equivalence step proves it equal to release 1.6's RTL with ``scan_en`` low (``make equivalence-spares``), since the spares' outputs reach only scan inputs, the scan shift check shifts through all 16 chains with the 88 spare flip-flops in them, and the reset check from random start states passes 2,400 of 2,400 cases on the final netlist.

The spare check (``make spare-check``, ``scripts/check_spares.py``) reads the final DEF beside the spare stage's record and the chain file, and fails if any of six items fails or cannot be evaluated:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Share
     - every cell of the groups, tie cells included, is 1% to 3% of the placed standard cells without fill and taps
   * - Type counts
     - every group holds the spare set's count of each type, each spare with one tie cell of its level
   * - Distance
     - every logic cell lies within 25 um (Manhattan, cell centres) of a group, measured to the group's farthest type
   * - Tied inputs
     - every spare input is on a net that the spare's own tie cell alone drives and that reaches nothing else
   * - Flip-flops
     - each spare flip-flop's clock traces through buffers and inverter pairs, through no clock gate, to its port, its scan enable reaches ``scan_en``, at least two groups have a ``cfg_clk`` flip-flop, each group keeps a ``clk`` one, each flip-flop is linked in one chain, and the chains of one clock differ by at most one flip-flop
   * - Record
     - every spare of the stage's record stands in the final layout with the same cell, place and orientation, fixed, and no other cell has a spare's name

``make spare-check-negative`` runs the check on two copies of the final DEF and passes only when the copy without group g07 fails the type counts and the copy with ``spare_g07_nand2_1/B`` taken off its tie net fails the tied inputs. While the check was written, it also failed on a missing DEF or chain file, a DEF cut off inside its nets, an unreadable record line and a record newer than the DEF (runs by hand, not kept). ``make spare-table-check`` derives the spare table from the final layout again and compares it with ``doc/spare_table.csv``, and failed on a copy with one orientation changed.

``make axil-port-proof`` proves release 1.6's AXI4-Lite port equal to release 1.3's at unit level once a reset has acted. It synthesizes release 1.6's ``ime_axil_port`` and proves the netlist equal to the RTL of both releases, as sequential equivalence after one ``cfg_clk`` edge with ``cfg_rst`` high, which is the edge E of the first ``cfg_rst_n``. Both ports may power up in any state, and every input is free after that edge, ``cfg_rst``, ``cfg_rst_next`` and ``scan_en`` included. All 440 output bits agree at every later edge. The ready patch changes this file alone, so release 1.6's RTL behaves as release 1.3's from E on, and the two releases differ only up to and including E. The proof took 25 to 29 s (25 s in run m2). ``make axil-port-proof-negative`` runs it on two changed copies of release 1.6's port, one in which ``axil_arready`` rises while a read response waits and one in which ``axil_awready`` rises at the edge that takes a held write, and passes only when both differ (each within 4 s). While it was written, a budget of 1 s, a missing source, the checker off PATH and the same copy given twice each made the proof fail (runs by hand, not kept). ``make signoff`` runs both after the mutant proofs.

Release 1.8
-----------

Release 1.8's testbench is release 1.6's with the patch ``eco/tag_status_tests.patch``, which ``make ts-source`` applies in ``build/tag_status_src`` after the earlier patches. It was written from the interface specification (Registers, Clearing the counters) and keeps the twelve runs. VERSION is expected at 0x0001_0004 everywhere. Every STATUS read now checks bits 2, 3 and 4 against the expected counts of their counters, and bits 31:5 at 0. The errors run makes one unknown-tag return from a cleared counter and reads bit 4 set through traffic and 0 after a clear with no new return, and it measures the counting delay of an unknown-tag return (one cycle on release 1.8) and then sweeps the return from four cycles before the clear's edge to five after, expecting a count of 1 and bit 4 set from the clear's edge on. The reset runs make an unknown-tag return before ``rst_n`` and expect bits 2 to 4 clear in reset, during the wipe while CORE_READY is low, and in the first cycle after it. The key table's unit testbench expects the new VERSION and STATUS bit 4 after its unknown-tag pulses. On release 1.8's RTL all 36 runs of the twelve tests at three seeds pass; on release 1.7's RTL (release 1.6's) 33 of 36 fail, every failure on VERSION or STATUS bit 4, and the three that pass are the vectors runs, which read neither. Broken copies of release 1.8's RTL failed as well: a clear winning over a return at its edge, bit 4 forced high while CORE_READY is low, and a counter that adds 2. The bench takes the counting delay as measured and assumes it constant; a varying delay fails the measurement.

``make tag-status-port-proof`` proves release 1.8's ``ime_axil_port`` equal to release 1.6's at all 440 output bits at every ``cfg_clk`` edge after the first edge with ``cfg_rst`` high, as the AXI4-Lite port proof does, with bits 0 to 2 of ``axil_rdata`` masked while they hold a VERSION read and bit 4 while it holds a STATUS read. A second proof fills the masked bits with the values that the register map gives (VERSION bits 2:0 at 100, STATUS bit 4 at ``unknown_tag_count != 0`` sampled at the handshake) and proves release 1.8's port equal to that. Each takes about 8 s. ``make tag-status-port-proof-negative`` passes only when eight changed copies differ, among them STATUS bit 5 set from the counter, VERSION bit 3 changed, SLVERR on a STATUS read, bit 4 of FEATURES and a wrong counter in bit 4. Both are in ``make signoff``.

The ECO's netlist is proved equal to release 1.8's RTL by the equivalence step (``make equivalence-ts``) and by sign-off's equiv and rtl checks, which is what shows that every tap of the patch is the signal that the RTL means. Release 1.7's own checks run on the ECO layout (``make own-checks-ts``): scan shift through all 16 chains, the four-state check, the clock measurements, the floorplan check, the threshold share, the pin table, the reset check from random start states on the final netlist, and the spare check with the spare map. With ``--used-map`` the spare check adds two items to release 1.7's six and checks the tied inputs of the free spares only:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Used spares
     - every spare of the map is used as the map says (instance, type, group, place), each input on the net that the map names and its output alone driving its ``eco18_`` net, and no other spare is used
   * - Freed ties
     - each used spare's tie cell stands unchanged and drives nothing

The share and reach of the free spares are reported and not judged, since every ECO uses some. ``make ts-spare-check-negative`` passes only when three copies of the ECO layout fail their item: a used input put back on its tie net, a freed tie cell driving a net, and a free spare wired to a net of its own. ``make ts-map-check`` writes the spare map again from the patch and release 1.7's layout and compares it with the committed one. ``make ts-masks`` compares the two releases' GDS files layer by layer and fails if a layer below M1 differs; ``make ts-masks-negative`` passes only when a copy of release 1.7's GDS with one spare moved by a site fails on its base layers. ``make ts-rerouted`` lists the nets whose routing differs from release 1.7's.

Release 1.9
-----------

Release 1.9's testbench is its base's with the patch ``eco/host_read_tests.patch``, which ``make hr-source``, ``make hr1g-source`` and ``make hrtu-source`` apply after the earlier patches of release 1.8, release 1.6 and release 1.5. It was written from the interface specification (Host request, Host read data, Media read data, Data format) by someone other than the RTL's author, and keeps the twelve runs. The errors run adds the hang case: after both resets it holds the returns of four reads of host 3, sends one lone media beat with ``last`` set and a free tag, then lets the four returns go back to back. A model of the slice's position count in the media monitor gives each read the frame and the spliced ciphertext that the count gives it, and the existing beat checks then judge data and error flags. 200 cycles later eight reads of host 12, whose ranges were never loaded, and one more read of host 3 are offered. Each rejected read must get its two zero beats within 200 cycles, the host 3 read must be accepted within the same time, and the run stops as hung if no host read beat comes for 3,000 cycles while a reply is owed. Once that read's return has gone, a second lone beat completes the line that the count leaves waiting, and four framed reads must read back clean. UNMAPPED_COUNT must read 8 and MEDIA_FRAMING_COUNT 6, and UNKNOWN_TAG_COUNT 1 or 2, since the specification does not say whose tag a line built from two returns carries.

With seed 1 the errors run fails on releases 1.8, 1.6 and 1.5 (8 of 8 rejected reads unanswered after 200 cycles, the host 3 read not accepted, host read data hung) and passes on release 1.9 at 900 MHz, at 1 GHz and at two units, in Verilator and in the simulator, with seeds 2 to 4 giving the same split in the simulator at 900 MHz. Removing the spliced ciphertext from the model made all five affected reads fail on data. The case adds about 1,300 cycles to the errors run. Through release 1.9's three configurations the locked testbench with every patch passes 16 of 16 bench items, covers 99.47% of the lines and 99.06% of the branches, and the mutant check catches 29 of 30 mutants and 20 of 20 in control logic at each size (run i12). At one unit the draw left mutant 11 alive and set mutant 21 aside by its rule, and at two units mutant 13 survives, the same encrypt-unit tag bit as before (Known gaps).

Each ECO's final netlist is proved equal to release 1.9's RTL of its base by the equivalence step (``make equivalence-hr``, ``make equivalence-hr1g``, ``make equivalence-hrtu``) and by sign-off's equiv and rtl checks, which shows that every hand-mapped tap is the signal that the RTL means. At 900 MHz the own checks of release 1.8 run on the ECO layout, the spare check with the maps of both releases 1.8 and 1.9 (``--used-map`` once for each, each with its net prefix), its three faulty copies, the map check, the changed-mask list against release 1.8's GDS and the rerouted nets. At 1 GHz and at two units the own checks of release 1.6's ECOs run on each layout, with the derivative's pin table at two units. The reset check from random start states runs on release 1.9's RTL at one and at two units and on each final netlist.

Where each check runs
---------------------

CI has 20 minutes, so it runs the function checks of the current release, release 1.9, at 900 MHz and at two units, and the quick directed checks, and ``make signoff`` runs the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - CI (``make ci``)
     - ``make signoff``
   * - Release 1.0's testbench, coverage and mutants
     - no, since release 1.4 (``make function`` by hand)
     - yes, in release 1.0's sign-off run
   * - Release 1.1's testbench, coverage and mutants on the patched copy
     - no, since release 1.3
     - yes, in release 1.1's and release 1.2's sign-off runs
   * - Release 1.3's testbench, coverage and mutants on the patched copy
     - no, since release 1.4 (``make edge-function`` by hand)
     - yes, in release 1.3's sign-off run
   * - The 1 GHz grade's testbench, coverage and mutants (release 1.3's copy at 1.0 ns)
     - no, since release 1.5 (``make grade-function`` by hand)
     - yes, in the grade's sign-off run
   * - Release 1.5's testbench, coverage and mutants (the derivative's copy at two units)
     - no, since release 1.9 (``make tu-function`` by hand)
     - yes, in release 1.5's sign-off run
   * - The derivative's flow through placement, early sign-off, floorplan check, feed points and pin table
     - yes (``make tu-place``, ``make tu-early``, ``make tu-check-floorplan``, ``make tu-power-sources-check``)
     - the whole layout, in the derivative's sign-off run and own checks
   * - The derivative's reset-edge check and unit testbenches
     - no
     - yes (``make tu-reset-edge``, ``make tu-unit-tests``)
   * - The 1 GHz grade's flow through placement, early sign-off and pin table
     - no, since release 1.5 (``make grade-early`` by hand)
     - the whole layout, in the grade's sign-off run and own checks
   * - Unit testbenches that release 1.1's or release 1.3's patches change
     - yes (``make eco-unit-tests``, ``make edge-unit-tests``)
     - no
   * - Release 1.0's unit testbenches
     - yes, the core at one unit since release 1.5
     - the core at two units, in the derivative's copy (``make tu-unit-tests``)
   * - Reset-edge record of release 1.1
     - no, since release 1.4
     - yes (``make reset-edge-eco``)
   * - Reset-edge check of release 1.3, and on release 1.1 where it must fail
     - the check (``make reset-edge``); the negative run no, since release 1.4
     - yes (``reset-edge`` also in ``make own-checks-edge``, ``make reset-edge-negative``)
   * - Swap stage's stop on a moved cell
     - no
     - yes (``make swap-stop-check``)
   * - Release 1.6's testbench, coverage and mutants on its copy
     - no (``make pu-function`` by hand)
     - yes, in both release 1.6 sign-off runs
   * - Reset check from random start states
     - seeds 1, 2, 3 and 51 on release 1.6 at one unit (``make power-up-reset-ci``)
     - seeds 1 to 100 on release 1.6 at one and two units, on release 1.3 where it must fail, on release 1.1 where every ready must fail, and on each release 1.6 final netlist
   * - Release 1.3's reset-edge check on release 1.6, and its unit testbenches
     - the reset-edge check (``make pu-reset-edge``)
     - yes, with the unit testbenches (``make pu-unit-tests``)
   * - Proofs of the surviving mutants, and the copies that must differ
     - no
     - yes (``make mutant-proofs``, ``make mutant-proofs-negative``)
   * - Release 1.7's flow through placement and its early sign-off
     - no (``make sp-place``, ``make sp-early`` by hand)
     - the whole layout, in release 1.7's sign-off run and own checks, and ``make sp-early``
   * - Spare check and its faulty copies, spare table read-back
     - no
     - yes (``make spare-check``, ``make spare-check-negative``, ``make spare-table-check``)
   * - Release 1.7's metal-only rehearsal, congestion, census, power and hand-off
     - no
     - no (``make sp-eco-trial``, ``make sp-congestion``, ``make sp-census``, ``make sp-power``, ``make handoff-spares`` by hand; runs w1, c1, hs1)
   * - Release 1.6's AXI4-Lite port proof against release 1.3's, and its changed copies
     - no
     - yes (``make axil-port-proof``, ``make axil-port-proof-negative``)
   * - Release 1.8's testbench, coverage and mutants on its copy, its reset-edge check and unit testbenches
     - no (``make ts-function`` by hand)
     - yes, in release 1.8's sign-off run, with ``make ts-reset-edge`` and ``make ts-unit-tests``
   * - Release 1.8's port proof against release 1.6's, and its changed copies
     - no
     - yes (``make tag-status-port-proof``, ``make tag-status-port-proof-negative``)
   * - Release 1.8's spare check and faulty copies, spare map, changed-mask list and its negative copy, rerouted nets
     - no
     - yes, in ``make own-checks-ts``
   * - Release 1.9's testbench, coverage and mutants at 900 MHz and at two units, on their copies
     - yes (``make hr-function``, ``make hrtu-function``)
     - yes, in release 1.9's sign-off runs at 900 MHz and at two units
   * - Release 1.9's testbench, coverage and mutants at 1 GHz, its reset-edge checks and unit testbenches
     - no (``make hr1g-function`` by hand)
     - yes, in release 1.9's sign-off run at 1 GHz, with ``make hr-reset-edge``, ``make hr1g-reset-edge``, ``make hrtu-reset-edge`` and the unit testbenches of each copy
   * - Release 1.9's spare check with both spare maps and its faulty copies, spare map, changed-mask list and rerouted nets
     - no
     - yes, in ``make own-checks-hr``
   * - Scan shift, four-state, clock, floorplan, threshold, pin-table and equivalence checks of each layout
     - the flow through placement only
     - yes, on each release's final layout

Known gaps
----------

* At two round units one mutant of sign-off's draw survives, mutant 13: bit 2 of encrypt unit 0's round tag register inverted, which is release 1.0's mutant 11 in unit 0. At one unit two survive up to release 1.8, mutant 11 and mutant 21 (bit 1 of the read return's load mask forced in its last-load compare). In release 1.9's draw at one unit mutant 11 survives and mutant 21 is set aside by sign-off's rule (run i12). No test at the ports can catch them, and sign-off's prover decides none in time. ``make mutant-proofs`` proves each equivalent at its unit from the first reset (Release 1.6); for 11 and 13 the proof compares ``done_tag`` only while ``done_valid`` is high, and that its readers look at it only then rests on reading their RTL.
* Releases 1.3 and 1.4 keep the AXI4-Lite hold branch that leaves ``axil_arready`` high at the acting edge of the first ``cfg_rst_n`` from some power-up states (release 1.3's RTL and netlist fail the reset check from random start states). The integration notes give the rule for them; release 1.6 replaces them.
* At ROUND_UNITS = 3 the core testbench measures 11.84 cycles per line in steady state against the scaled bound of 10.67, because the front end and the write buffer then set the rate. ``ROUND_UNITS=3 bash tests/unit/run_core.sh`` fails on it and runs outside CI. The slice is built with one unit, and sizes 1 and 2 pass.
* The top-level testbench does not reach a counter's saturation at 0xFFFF, because it needs 65,535 events. In release 1.1 the status unit's testbench counts into saturation and clears there.
* At one unit the top-level traffic never makes the key loader wait for the port, so the bounded wait is shown by the key table unit test and by the core testbench, which forces the loader's claim. The read return's second tracker read, which guards against a write encryption reading the tracker in the cycle of a refusal, met that case 0 to 3 times a run and is not checked on its own.
* After traffic, T0 values (K2 applied to line indices) remain in the tweak path's registers, where scan can read them. They are not keys, and the architecture asks only that keys leave the flip-flops.
* A key that is staged but never loaded stays in the staging registers until ``cfg_rst_n``. The rule to apply both resets before scan covers it.
* The equivalence proof of the placed netlist takes 15 to 20 s. A planted fault deep in the logic took 579 s to end without an answer, which counts as a failure, so the time budget of 900 s leaves little margin for such a case.
* Sign-off's DRC judges a sample of the die's windows (60 of 300 in the release run), and no LVS deck exists for the kit: LVS traces metal and vias to the cells' pins.
* The kit has no layout for the SRAM macros, so DRC and LVS take them as black boxes with their LEF pins.
* Timing, power and IR drop through the SRAMs rest on typical-only models with a 10% derate, so those figures are estimates.
