Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases 12 to 15. Rows 27 to 35 come from release 1.3's change and from a fresh review of it, which was given the reset sections of both specifications, the reset-edge test and the patch, and tried each reset alone and both together, the reset falling at each phase and in each cycle of a transfer, the wipe, and scan entry and exit. Rows 36 to 53 come from a fresh review of the plan's section on the 1 GHz grade before its first flow run. Rows 54 to 68 come from a fresh review of the plan's section on the two-unit derivative before its first flow run. The reviewer was given that section, the requirements and the derivative's limits, read the derivative's synthesis reports, the RTL at two units and the earlier layouts' logs, and ran no flow. Row 69 comes from the derivative's first sign-off run. The reviewer was given that section, the requirements and the grade's limits, read the 900 MHz layouts' reports and sign-off tables, and tried each path class at SS and FF in both modes, the crossings between ``clk`` and ``cfg_clk``, the port budgets, IR and leakage. It ran no flow. Where a row's run is a sign-off run of the grade, its status comes from run g1 (``build/signoff/g1``) and the grade's flow reports. Rows 70 to 75 come from release 1.6's own runs, not from a review: the reset check from random start states, its two ECOs and the proofs of the surviving mutants; their runs are named in the run record Release 1.6 power-up readys. Rows 76 to 82 come from a fresh review of the plan's section on release 1.7's spare cells, after the first trial layout and before the spare check was written. The review was given that section, the requirements and release 1.6's layout, with the flow scripts and the trial layout (j2) to read and small scripts but no flow to run; its findings are in the order of the commonest faults. Row 83 comes from release 1.7's first sign-off run. Their runs are named in the run record Release 1.7 spare-cell base. Rows 84 and 91 come from release 1.8's first sign-off run and its clean release run, and rows 85 to 90 from a fresh review of the plan's section on release 1.8, given that section, the requirements, the interface specification, release 1.7's and release 1.8's layouts, netlists and timing reports and the sign-off configuration, with small scripts of its own (it proved each tap's function and the read data of all 32 bits equal to release 1.7's outside VERSION and STATUS reads) and no flow to run; its findings came in the order of the commonest faults, and it found no fault in the taps, the other words of each read-data bit, the clock relation, the ties, the congestion or the held layers. Their runs are named in the run record Release 1.8 STATUS bit 4. Rows 92 to 97 come from a fresh review of the plan's section on release 1.9, given that section, the rest of the plan, the requirements and the interface specification and nothing else, which worked cases through by hand; it found no fault in the count of rerouted nets, the latency with back-to-back beats, the return order, the open mark against a flag per entry, partial writes, rejected reads while a line waits, resets or the spares taken. Rows 98 to 101 come from release 1.9's own runs and row 102 from its clean release run, named in the run record Release 1.9 host read repair. Each row gives the failing case, its severity, the fix now in the plan and the test or run that covers it. A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise. The status column gives the latest result of that test on the current RTL, in Verilator unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 14 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A slot is reloaded while a read or write of that slot is in flight. The write takes its tweak under the old K2 and its data under the new K1, or a read's T0 is under the old K2 and its K10 is new, and wrong data returns with no error.
     - high
     - A key or range command clears the valid bit, waits until every line accepted before it has left (epoch counters), loads, derives K10, clears staging, and only then responds.
     - reload
     - passed, seeds 1 to 3
   * - 2
     - Two close writes at ROUND_UNITS = 2. The first write's pairs reserve three free slots before its tweak ends, the second write's pairs reserve all four, its tweak never starts, and the slice hangs.
     - high
     - A write pair reserves its unit only once its own T0 is stored. Tweaks take free slots in arrival order.
     - workload, backpressure (watchdog)
     - passed, seeds 1 to 3
   * - 3
     - A media return arrives before its read's T0 is stored. Holding it per tag breaks the latency bound, and holding media read data stops every read.
     - high
     - The media read is issued only once T0 is in the tracker.
     - latency (zero-latency media)
     - passed, 24 cycles
   * - 4
     - ``rst_n`` alone with reads outstanding. The first read after reset reuses tag 0 and an old return for tag 0 is decrypted as the new line. A reset between two media write beats shifts every later write by a beat.
     - high
     - ``rst_n`` also resets the switch's and scheduler's slice-facing ports. The integration notes state it, and the bus models reset with ``rst_n``.
     - reset_core, reset_both
     - passed, seeds 1 to 3
   * - 5
     - A reset arrives while a clock gate is closed. The gated flip-flops see no edge, a stale line is presented after reset, and at power-up those flip-flops stay unknown.
     - high
     - The clock-gate wrapper forces its enable on during reset, valid and ready flip-flops run on free clocks, and the minimum reset length counts one gated edge.
     - reset_both from a random start; four-state simulation after reset
     - passed; four-state check 3 of 3
   * - 6
     - At 2:1, a one-cycle ``clk`` event at an even edge is never seen by ``cfg_clk``, a one-cycle ``cfg_clk`` command is seen twice by ``clk``, and two separate trees make the crossing paths miss hold.
     - medium
     - Events stay in ``clk`` and cross as levels, commands act once on their edge, and the ``cfg_clk`` tree is built to ``clk``'s insertion delay.
     - errors (counters over AXI4-Lite), reset_cfg; hold at FF and the skew measurement after the clock tree
     - passed; 7.9 ps between the trees, hold +14.7 ps at FF (first sign-off)
   * - 7
     - Scan shift reads the key registers and staging registers, and random chip enables write the SRAMs during shift.
     - medium
     - Key registers cleared when their block leaves, staging cleared after a load, SRAM chip enables held low while ``scan_en`` is high.
     - scan shift simulation after traffic
     - passed, 42 of 42 on the placed netlist
   * - 8
     - A read of a line just written waits for the write's media request, and because acceptance is in order every other host waits too.
     - medium
     - A four-entry hazard queue holds matching requests while other lines go on.
     - hazard, workload
     - passed
   * - 9
     - The front end cannot tell a partial write from a full one until beat 1, so it stalls every later request while write data lags.
     - medium
     - Every write gets its buffer line at acceptance, and the write buffer starts the partial's media read.
     - backpressure (write data 40 cycles late)
     - passed
   * - 10
     - At ROUND_UNITS = 3 a rotating pair rule sends odd pairs to the west unit across the die, and an added register would break the latency bound.
     - medium
     - Unit 0 serves even pairs and unit 1 odd pairs. A third unit takes whichever pair finds its own unit busy.
     - trial synthesis at the chosen size; latency run
     - core unit test at ROUND_UNITS = 3: 24 cycles; not run on the top-level testbench
   * - 11
     - The first plan allowed 5,000 cells for layout, but SRAM input hold, scan hold, port buffers and the tree need about 10,000.
     - medium
     - Budget corrected to about 46,000 synthesized and 56,000 placed cells, SRAMs clocked from the register tree.
     - cell counts of the first synthesis and placement (runs/)
     - open: 50,967 placed and 55,246 routed cells at ROUND_UNITS = 1 (r12), 2% and 10% over the estimate
   * - 12
     - A read of line A is accepted, then a full write of A. The write is checked only against the write buffer and the hazard queue, so it does not wait. With media request back-pressure, the write's media request can be taken before the read's, and the read returns the new data.
     - high
     - A write also matches older reads of its line that are not yet accepted on media request, and waits in the hazard queue until they are.
     - hazard (media request held off)
     - passed, seeds 1 to 10
   * - 13
     - Range valid bits live in SRAM, which powers up at random. An unconfigured host's range word can read valid with another host's slot, and that host then reads the other's plaintext.
     - high
     - A range-loaded flip-flop per host, cleared by ``rst_n`` and set by LOAD_RANGES. While it is clear the host matches no range.
     - errors (host never loaded); gate simulation from random SRAM contents
     - passed; gate simulation from random starts 22 of 22
   * - 14
     - Both resets are applied before scan, as required, but the key table keeps its keys. A shifted-in state that reads key word 0 and loads a round unit, with two capture clocks, shifts K1 out.
     - high
     - After every ``rst_n`` the key loader writes zero to all key table words before any port is ready. The integration notes require the controller to hold scan entry until that wipe is done.
     - reset_core (keys gone after reset), key table unit test (wipe)
     - passed; scan-entry rule in the integration notes
   * - 15
     - A key load waits for a drain. ``cfg_rst_n`` alone clears the AXI4-Lite port, software issues a load of another slot, and the old loader completes with the new staging into the old slot and acknowledges the new command.
     - high
     - ``cfg_rst_n`` abandons the loader's command and leaves its slot invalid. After that reset the AXI4-Lite port takes no command until the loader is idle, and ignores a late acknowledge.
     - reset_cfg (in mid-command), key table unit test
     - passed, 24 reset positions and the unit test

Budgets that recomputed cleanly: macro area 6,434 um2, outline 187 x 140 um at 53% with the estimated cell area, 1,179 south and 143 north pins, 140 and 160 of 192 slot-cycles in the 2:1 mix, read latency 24 cycles (44 with one unit per direction), the tracker-to-key-table path at about 450 of 760 ps, and the loop stage at about 900 ps available against about 650 ps of S-box and ShiftRows wiring in LVT. These are the plan's estimates, and the run records replace them with measured figures.

Review at one round unit
------------------------

Building the slice with one round unit per direction changed the architecture, so the plan was reviewed again in the same way, with cases chosen to break the single encrypt and decrypt units: the read-return margin (44 cycles against 45), a write against a steady stream of tweaks, partial writes through the one decrypt unit, and the wires from both byte-lane halves to the units on the centre line.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 14 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 16
     - A partial write's return holds the single decrypt unit 43 cycles after its last beat. A read whose first beat comes 25 cycles after that return counted as uncontended under the 24-cycle quiet window, and took 58 cycles against 45 (53 and 52 in the hazard and backpressure runs). A block cannot be taken out of the round loop, so the design cannot return it sooner.
     - high
     - The quiet window before an uncontended read grows with the latency bound: 24 + 20 x max(0, 2 - ROUND_UNITS) cycles, 44 at one unit (interface specification, Read latency). The microarchitecture notes no longer claim that a partial line never delays a later read.
     - latency (directed read 44 cycles after a partial write's return), hazard, backpressure
     - passed; 58 cycles at a gap of 25 counted as contended, 44 at gaps of 44 to 48 (run r12)
   * - 17
     - Throughput was recorded as acceptance over the first 300 lines, which the tags and queues absorb, so the figure read 23.3 cycles per line against 26.7 in steady state, and the core testbench made no throughput check at one unit.
     - low
     - The core testbench measures lines 1,500 to 2,900 of a long 2:1 run and checks 16 x 2 / ROUND_UNITS at every size.
     - core unit test at ROUND_UNITS 1 and 2
     - passed; 26.66 and 13.9 cycles per line at one and two units, 26.62 in the top-level workload run (r12)
   * - 18
     - At ROUND_UNITS = 3 the slice carries 11.8 cycles per line in steady state against the scaled 10.67, because the front end and the write buffer, not the round units, then set the rate.
     - low
     - None at the built size. The plan states the rate at three units, and the miss is listed in the verification page.
     - ``ROUND_UNITS=3 bash tests/unit/run_core.sh`` (outside CI)
     - listed miss; 11.84 against 10.67 cycles per line
   * - 19
     - The plan and three other documents still described two units, the old outline and a turned key table.
     - low
     - The plan, integration notes, verification page and microarchitecture notes describe the design as built.
     - reading
     - fixed
   * - 20
     - The die-area goal leaves 1.4% of margin (27,422 against 27,800 um2 at the trial), which any addition before freeze draws on.
     - low
     - The outline was fixed at RTL freeze at 27,429.8 um2.
     - sign-off goals (die_area_um2)
     - met; 27,429.8 um2 (r12)
   * - 21
     - The bounded key-table wait lets the loader take the port while a read return is in its key step. A return that assumed it was always granted would decrypt with whatever the port gave.
     - high
     - The read return waits in its key step for its grant and reads its tracker word again meanwhile.
     - key table unit test; core unit test (loader forced to claim the port during reads)
     - passed; 24 forced claims refused port 0 at each size with no data error

The cases that held: an isolated read reaches at most 44 cycles with beat 1 delayed by 0 to 30 cycles, and the block order through the unit (0, 2, 1, 3) adds nothing. A tweak is never missing when read data arrives, since the media read is issued in the cycle its T0 is stored. No request waits without bound: a tweak waits only behind writes already queued for the encrypt unit (at most about 380 cycles, 176 measured), a write block at most 35 cycles, and a read no longer than its tweak. Partial writes mixed with reads kept their data, order and tag reuse over 900 mixed requests. From either end of the south edge to a unit on the centre line is about 112 um, some 115 to 130 ps of wire at the slow corner, and every bus beat lands in a port register first, so no path runs from a port through a lane multiplexer into a unit in one cycle (run r7's placed lane paths have 131 ps or more).

Release 1.1: clearing the counters
----------------------------------

The change of release 1.1 was reviewed the same way, from the requirements, the interface specification and the RTL patch alone, by working clears through the patch cycle by cycle against events, both resets, commands and the crossing, with directed and random simulations of the patched RTL. No fault was found in the logic. The rows below are the faults found in the specification's text and one older behaviour that the new text first described wrongly. A is the ``cfg_clk`` edge at which the later of a write's address and data is accepted.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 14 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 22
     - Read, log and clear loses events. HOST_FRAMING_COUNT is 5, a clear is accepted at A, a read at A+2 returns 5, a misframed write is counted at A+2 and the clear at A+3 wipes it: six events, five logged.
     - medium
     - None in the design: the change asked for is a clear, and a clear wipes what came before its edge. The specification now states the window (from the read's edge to the clear's edge, at least one ``clk`` edge) and gives the clear for acknowledging errors, and reads without clearing for exact counts.
     - errors (clear in mid-traffic: a cleared counter holds exactly the events counted from the clear's edge on)
     - passed, seeds 1 to 3 (each counter cleared in mid-traffic)
   * - 23
     - The text gave the count seen by reads accepted at or after the ``axil_bvalid`` edge only, and said a framing STATUS bit "stays set" where it can become set.
     - low
     - A read returns the count as it stood just before its edge; the STATUS bit becomes or stays set.
     - errors (reads around the write response)
     - passed; a read at the ``axil_bvalid`` edge and one ``cfg_clk`` edge earlier in 8 cases
   * - 24
     - The clear's edge was stated through ``axil_bvalid`` and "with no wait on the write channel", and the ``cfg_rst_n`` case referred to an edge that an abandoned clear never reaches.
     - low
     - The clear's edge is A+3 ``clk`` cycles, with ``axil_bvalid`` one cycle later, and the reset cases refer to it.
     - errors (event swept across the clear's edge)
     - passed; event one edge before, at, one and two edges after the clear, mapped and rejected writes
   * - 25
     - After ``cfg_rst_n`` abandons a clear, a read cannot tell a cleared counter with later events from an untouched one.
     - low
     - The specification tells software to write the counter again once the port is back.
     - reset_cfg (clears around ``cfg_rst_n``)
     - passed; ``cfg_rst_n`` falling at 10 offsets, counter cleared or untouched
   * - 26
     - Release 1.0 behaviour: the AXI4-Lite readys are registered, so a write handshake can complete at the edge at which the synchronized ``cfg_rst`` first acts. The transfer is then dropped without a response, which the new text ("the port accepts no write") did not allow for. The host and media ports behave alike under ``rst_n``: ``host_req``, ``host_wdata`` and ``media_rdata`` accept a transfer at the acting edge (and at the two edges before it) and drop it with the lines in flight, and ``host_rdata``, ``media_req`` and ``media_wdata`` can complete a handshake at the acting edge, after which the rest of the line is lost.
     - low
     - No RTL change, since the function is locked in releases 1.1 and 1.2. The specification (interface specification, Reset behaviour) states every case. A port that accepts and then drops a transfer stays open for a later functional release.
     - reset-edge in record mode (``make reset-edge-eco``, a directed simulation outside the locked testbench): each reset alone, an offer at two, one and zero edges before the acting edge and one and two after, at two reset phases, on each of the six buses and each AXI4-Lite channel
     - open for releases 1.0 to 1.2 (240 cases, 0 failed, 34 observations of the behaviour above); closed in release 1.3, see row 27
   * - 27
     - Release 1.3 change. No port may accept a transfer at the edge E at which its synchronized reset acts. The readys of ``host_req``, ``host_wdata``, ``media_rdata``, AW, W and AR are registered and fell one edge after E.
     - medium
     - The readys load the synchronized reset's next value from the synchronizer's last stage, so they are low in the cycle before E (implementation plan, Resets). The interface specification states the last handshake on each input and output and what happens to transfers in flight.
     - reset-edge in check mode (``make reset-edge``) on release 1.3: each reset alone and both together, two phases, offsets -2 to +2, every bus and channel; ``make reset-edge-negative`` runs the same check on release 1.1
     - passed; 480 cases, 0 failed, 112 observations of what the rule allows. On release 1.1 the check fails 360 of 480.
   * - 28
     - Fresh review of the change. The directed test passed release 1.1 although release 1.1 accepts transfers at E: an input taken at E and dropped was an observation, and the ready levels were checked only from five edges after the fall.
     - high
     - The test gained a check mode for release 1.3's rule: any input handshake at or after E until the readys rise, any output handshake after E, input readys high at the sample at E, and beat contents at E fail it. Record mode keeps the stated behaviour of releases 1.0 to 1.2.
     - reset-edge-negative (the check must fail release 1.1); reset-edge on a copy with the host request ready held high one cycle longer, and with ``axil_arready`` one edge early and one late
     - passed; release 1.1 fails 360 cases, the three broken copies 5, 180 and 180
   * - 29
     - Fresh review. The text called the two clocks unrelated when both resets act, though ``cfg_clk`` rises on every second ``clk`` edge.
     - low
     - Each port follows its own reset, with S and E counted in its own clock. The edges follow from the two resets' fall times.
     - reset-edge, both resets falling at one instant (240 cases), each channel judged against its own domain's E
     - passed
   * - 30
     - Fresh review. Around scan, the synchronizers shift with the chains, so a reset counts only at edges with ``scan_en`` low, and shift data on the readys and valids can complete handshakes until the reset after scan acts.
     - medium
     - The interface specification and the integration notes (Scan) tell you to hold the valids into the slice low and ignore its outputs from scan entry until the readys rise after the reset that follows scan, and to lower ``scan_en`` with both resets held low.
     - none: the RTL has no chains, and no netlist simulation drives the ports around scan. The rule binds the integrator.
     - not tested
   * - 31
     - Fresh review. The specification did not say what a reset pulse shorter than the minimum does.
     - low
     - A pulse that no edge samples low has no effect, and a shorter pulse is outside the specification.
     - none, since the case is outside the specification
     - not tested
   * - 32
     - Fresh review. When the readys rise again was stated only as "the first cycle after ``cfg_rst_n`` rises".
     - low
     - The AXI4-Lite readys rise at the third ``cfg_clk`` edge after the first that samples ``cfg_rst_n`` high, and the host and media readys one ``clk`` edge after CORE_READY rises.
     - reset-edge check mode: the AXI4-Lite readys low at that third edge and high at the fourth. Under ``rst_n`` only a lower bound of 256 cycles is checked, since CORE_READY's edge is not seen at the ports.
     - passed for ``cfg_rst_n``; ``rst_n`` checked as a bound only
   * - 33
     - Fresh review. The counter-clear text and the reset text both named an edge A, for two different edges.
     - low
     - The reset's acting edge is now E.
     - none (text)
     - closed
   * - 34
     - Fresh review. The text said a staging write was undone only if unanswered, while the reset clears every staging register.
     - low
     - Every staging register reads 0 after the reset, whether or not its write was answered.
     - the key-table unit testbench (``cfg_rst`` clears the staging registers). The reset-edge check reads K1 word 0 after each ``cfg_rst_n`` case, but K1 always reads 0 at the port, so that read cannot see the clearing.
     - passed (unit testbench)
   * - 35
     - Sign-off's mutation run on release 1.3's RTL left alive a mutant that switches the rule off for the host and media ports (``u_reset_sync.sync_stage[1]`` stuck at 1 in ``core_ready & ~rst_next``). The locked testbench did not check the ports at E.
     - medium
     - Release 1.3's testbench patch adds a monitor of the input readys and handshakes from E until the readys rise, in every test.
     - mutants (sign-off), reset_core, reset_cfg, reset_both
     - passed; the mutant is killed and sign-off's control mutants are 20 of 20 (runs x2, x3). In the simulator reset_core and reset_both fail with the host and media gate removed, and all three fail with the AXI4-Lite gate removed.
   * - 36
     - 1 GHz review. Moved to 1000 ps with the same cells, 469 of release 1.0's 26,454 setup endpoints miss and 614 lie under the flow's 10 ps margin, in about 25 groups. The plan's table named five classes.
     - high
     - The plan's budget table now holds every group, with the clear cone, the front end's free-list paths, the tweak queue to the key table and the queue counters, and the synthesis for 1000 ps that all of them rely on.
     - sign-off ``setup/func/SS`` of the grade, and ``scripts/path_classes.py`` on its timing table, worst path by class
     - passed in g1: setup at SS +10.5 ps, no endpoint under 10 ps in any class
   * - 37
     - 1 GHz review. 249 of the 250 failing input-port endpoints start at ``host_rdata_ready``, whose pin stands at x = 178 um while its 231 data registers run along 175 um of the south edge. Sizing the in-flight counter does not reach them.
     - high
     - The plan names the fan-out as its own class, to be closed by a buffer tree from the port buffer and sizing, and rules out a registered ready, which would change the port's cycles.
     - sign-off ``setup/func/SS``, class ``host_rdata_ready`` of ``scripts/path_classes.py``
     - passed in g1: +10.5 ps over 303 endpoints (the grade's worst path)
   * - 38
     - 1 GHz review. Five clock-gate enables miss or come near it at 1000 ps (-44.9 to +9.3 ps with the same cells), because a gate is clocked up to 180 ps ahead of its registers.
     - medium
     - The plan adds the class; the flow repairs the enables after the tree like register paths.
     - sign-off gating and setup items, class ``clock-gate enables``
     - passed in g1: +11.8 ps over 97 enables
   * - 39
     - 1 GHz review. The gains were stated in sign-off terms, while the flow repairs on its own timing, which read 15 to 17 ps worse, so the flow needs about 75 ps on the loop and 86 ps on the key expansion.
     - medium
     - The plan states each gain in the flow's terms and gives a gate of -10 ps on the global routes for detailed routing.
     - the grade's stage timing reports against its sign-off run
     - passed: flow -51.7 ps at placement, +24.7 ps after the tree, +24.1 ps on the global routes, +23.8 ps routed (+30.4 ps on OpenROAD's parasitics), sign-off +10.5 ps after the swap
   * - 40
     - 1 GHz review. The SLVT argument counted register bits. The round units are 21% of the cells and with the key table's logic 26%, over the 25% cap.
     - medium
     - The plan derives the expectation from the paths that miss and relies on the placement stage's stop above 25%; the share is read by unit at each stage.
     - the grade's cell reports and ``make grade-units``
     - passed: 3.3% SLVT at placement, 3.7% before the swap (2,122 of 56,677), 0.57% after it (323)
   * - 41
     - 1 GHz review. The key expansion's worst paths are already 40% SLVT and carry hold buffers at the shared D pins, so it has less room than the loop.
     - medium
     - The plan says so and asks hold repair to pad the short fan-in.
     - sign-off ``setup/func/SS``, class ``key expansion``
     - passed in g1: +11.1 ps over 280 endpoints
   * - 42
     - 1 GHz review. The key table's smaller lead had no number, the tree stage reads 64 ps where the timed path shows 132 ps, and the stage only moves a lead earlier.
     - medium
     - The grade aims the key table's clock at the registers' mean (lead 0) and lets hold repair buffer its inputs. The tree stage takes a lead per SRAM.
     - the tree stage's log, sign-off ``setup/func/SS`` and ``hold/func/FF`` at ``u_key_ram`` pins
     - passed: the key table's clock arrives 19.4 ps after the mean at the tree stage; key table inputs +17.8 ps at SS in g1 (release 1.3: +9.5 ps at 1111 ps)
   * - 43
     - 1 GHz review. The SDC and settings edits rebuild all four 900 MHz releases, and ``CLK_PERIOD_PS`` from the shell would reach their sessions, where sign-off's period check (at most 1.111 ns) would not notice a 1.0 ns build.
     - medium
     - Make keeps both variables from the shell out of every build, and the 900 MHz sign-off configurations set 1111. Releases 1.0 to 1.3 were rebuilt after the edits.
     - ``make layout eco-layout leakage-layout edge-layout`` with the DEFs compared byte for byte; the clean checkout's ``make signoff``
     - passed: all four final DEFs byte-identical in the working build
   * - 44
     - 1 GHz review. The plan said the ``cfg_clk`` tree ends within 7.5 ps of ``clk``'s at SS; it ended 8.6 to 15.7 ps behind, and the crossing skew read 25.5 of 30 ps.
     - low
     - The plan now states what the stage does (delay buffers while more than 7.5 ps ahead) and that the crossing margin is small.
     - own clock measurement of the grade at every corner
     - passed: ``cfg_clk`` 14.2 ps behind at SS; crossing skew 22.2, 14.1 and 10.8 ps at SS, TT and FF
   * - 45
     - 1 GHz review. Paths that start and end on ``cfg_clk`` lose 222 ps, not 111 ps.
     - low
     - The plan adds the row; all of them keep room.
     - sign-off ``setup/func/SS``, class ``AXI4-Lite port registers``
     - passed in g1: +90.4 ps
   * - 46
     - 1 GHz review. The reset inputs' bound leaves the wire about 137 ps (``cfg_rst_n``) and 150 ps (``rst_n``), not 500 ps, and binds ``cfg_rst_n`` by a ``clk`` period.
     - low
     - The plan states the effective budget and that the ``clk`` period binds both on purpose.
     - sign-off ``setup/func/SS``, group ``path delay``
     - passed in g1: +77.3 ps (``cfg_rst_n``) and +89.9 ps (``rst_n``)
   * - 47
     - 1 GHz review. The flow leaves ``scan_en`` free and so times it at 1000 ps, which sign-off never does, and may spend repair on it.
     - low
     - The plan says so; its paths are read in the flow's reports.
     - the grade's ``cts_paths.rpt`` and final flow reports
     - held in run a1: the worst ``scan_en`` paths after the tree end on ``cfg_clk`` staging registers at +146.9 ps, far from the repair margin, so no exception was added
   * - 48
     - 1 GHz review. The port-skew and clock-slew figures were quoted at TT, where SS binds.
     - low
     - The plan quotes the worst corner.
     - own clock measurement and sign-off ``clocks``
     - passed: port-register skew at most 18.4 ps (``clk``, SS) of 50 ps; sink slew 59.7 ps at SS and 51.9 ps at TT in the own measurement
   * - 49
     - 1 GHz review. The plan's leakage estimate mixed the census's state-free basis with sign-off's figure.
     - low
     - The plan states the basis and gives the grade's leakage on sign-off's basis, with the census before and after the swap.
     - sign-off ``leakage_power_mw`` and ``make grade-census``
     - done in g1: 0.8473 mW at SS on sign-off's basis (release 1.3: 0.8406 mW); 1.0875 mW before the swap and 0.8579 mW after it on the flow's
   * - 50
     - 1 GHz review. The round-unit regions grow downward with the units' area and could reach the port-register band.
     - low
     - The regions are sized from the grade's own synthesis, and the floorplan check reads the result.
     - the floorplan check on the grade's placement and final layout; the picture
     - passed: floorplan check clean on both
   * - 51
     - 1 GHz review. The swap leaves a wall of endpoints just above 10 ps and gives later ECOs no slack.
     - low
     - The plan says so, and the layout before the swap is kept beside the swapped one.
     - the swap's report and sign-off ``setup/func/SS``
     - observed: on OpenROAD's parasitics no register read under 25 ps of setup before the swap and 347 read under 15 ps after it (``make grade-census``); sign-off g1 has 75 endpoints under 15 ps at SS (release 1.3's x3: 50)
   * - 52
     - 1 GHz review. The attempt rule had no numeric gate and did not name the layout that a missed grade hands off.
     - low
     - The plan gives the gate (-10 ps on the global routes, no overflow) and the layout to hand off.
     - the runs table
     - closed: the first attempt met the gate
   * - 53
     - 1 GHz review. The budgets stay in nanoseconds, and the review read that as the line switch keeping 111 ps less of each cycle at 1 GHz, with nobody on the switch side having accepted it.
     - low
     - None needed: the budgets are the time that the outside takes at the pins (500 ps host, 420 ps media), so the switch and the media scheduler keep exactly that at 1 GHz, and the 111 ps come out of the slice's own share, which the grade meets. The plan and the integration notes say so. That the neighbours meet the same budgets at their own 1 GHz clock is their owners' matter, as at 900 MHz.
     - the grade's port classes in sign-off (``host_rdata_ready`` +10.5 ps, other inputs +14.5 ps, outputs +86.8 ps in g1)
     - closed: the finding misread the budgets
   * - 54
     - Two-unit review. 48 um west regions left 1.4 um of rows in front of the read tracker's pins and the key table's read data pins, and non-members stay out of the regions, so the cells serving those pins, their hold buffers and the SRAM clock buffers would have had to go around them.
     - high
     - The regions are 36 um wide, which leaves 7.4 um of rows beyond each halo; the region script stops if less than 7 um remains (``unit_region_clearance``).
     - the placement log's Unit region lines, the picture and the global-route congestion, sign-off at the tracker's and key table's pins
     - passed in d17: 36 um regions with 7.4 um of rows beside each halo, no global-route overflow; other SRAM inputs +12.6 ps and key table inputs +16.2 ps at SS
   * - 55
     - Two-unit review. The clock slew targets had no basis: both earlier trees missed the tree builder's own aim, and nothing failed above the plan's figure. 48 ps at SS and 40 ps at TT also disagreed.
     - high
     - The bound is 48 ps at SS at every register and SRAM clock pin in the own clock measurement, which now fails above it at every corner and mode; the leaves are bounded to 20 sinks within 40 um (release 1.0 averaged 13.9, the grade 18.2). The TT figure follows from SS.
     - the own clock measurement (``make tu-clock-report``, ``CLOCK_SINK_SLEW_LIMIT_PS``), sign-off's clock slew at TT
     - passed in a3: 39.3 ps at SS at the slowest SRAM clock pin, 30.7 ps at TT in sign-off d17. a2 read 51.7 ps there and failed the check; the SRAM clock buffers now stand near their pins (run record)
   * - 56
     - Two-unit review. The key table's read data enters both decrypt units unregistered in a read's first load cycle, not through staging registers, and the east unit is 22 to 140 um away. Registering it would use the one spare latency cycle.
     - medium
     - The decrypt units lie beside the key table and the encrypt units below; the budget table holds the path as an SRAM output class.
     - the flow's worst path out of the key table into each decrypt unit (run record), sign-off ``setup/func/SS``
     - passed: the flow's worst path from the key table into decrypt_0 +326.3 ps and into decrypt_1 +358.3 ps at SS (``make tu-sram-paths``)
   * - 57
     - Two-unit review. The lane-path report stopped placement when a unit had no input from one half, which a unit that serves one half may lack, and it did not give each unit's loop.
     - medium
     - A unit in one half reports no path from the other without stopping; each unit's own loop is reported too.
     - the placement log's Lane path and Loop lines
     - passed: the placement log gives both halves and the loop of each unit (loops +45.0 to +79.7 ps at placement in a3)
   * - 58
     - Two-unit review. The derivative's power sources file was a copy of release 1.0's 15 pads, while the plan counts 20.
     - medium
     - The file is written from the derivative's grid by ``make tu-power-sources``, and CI and the own checks compare it with the grid.
     - ``make tu-power-sources-check``; sign-off IR
     - passed: 20 pads, 60 feed points for each rail; the check failed with release 1.0's file in place
   * - 59
     - Two-unit review. The budget table left out the lowest non-loop classes at one unit (other ``clk`` groups, +39.1 ps), synthesis's worst estimate (``line_complete``, one INVx1 on 32 loads) and the shared registers that now feed two units.
     - medium
     - The table holds all three.
     - ``scripts/path_classes.py`` on the derivative's sign-off timing table; the lane-path report
     - passed in d17: no class under +10.4 ps; other clk registers +11.3 ps, input ports +14.2 ps
   * - 60
     - Two-unit review. The plan cited a run record for 14.14 cycles per line and 24 cycles of latency that did not exist, under a run name already taken.
     - medium
     - The function run is d1, recorded in the runs table and the derivative's record.
     - run d1 (``make tu-function``)
     - closed: d1 recorded
   * - 61
     - Two-unit review. The key table keeps the common 70 ps lead, which r12 timed as 132 ps from the ``cfg_clk`` launch, and the crossing skew read 25.5 of 30 ps in release 1.3.
     - medium
     - The lead stays: at 900 MHz the key table's inputs met with it in releases 1.0 to 1.3, and its outputs now feed the decrypt units. The crossing skew is held to 30 ps by the clock measurement at every corner.
     - the tree stage's SRAM lead lines, the own clock measurement's crossing skew, sign-off at the key table's pins
     - passed: the key table's clock led by 56.3 ps at the tree stage, its inputs +16.2 ps in d17; the crossing skew read 30.3 ps in a2, which failed, and 23.1 ps in a3 with the cfg_clk tree aimed at the crossing registers
   * - 62
     - Two-unit review. Each lane at the new edge's pitch means a line-switch slice of its own for the derivative, and nothing records the switch owner's acceptance.
     - medium
     - The issue asks for the new edge's pitch. The pin table gives the positions and the integration notes say that the derivative needs its own slice; the acceptance stays open, as for release 1.0's order.
     - none: an acceptance outside the project
     - open
   * - 63
     - Two-unit review. ``-max_sink_slew`` is the layout tool's own option, which the flow's settings must not hold.
     - medium
     - The settings use only OpenROAD's clustering options (``-sink_clustering_size``, ``-sink_clustering_max_diameter``).
     - reading ``flow/two_units.tcl``
     - closed
   * - 64
     - Two-unit review. ``host_rdata_ready``'s extra wire was put at 3 ps, about a third of the project's own rate; ``media_rdata_valid`` drives 512 registers across the edge.
     - low
     - The plan gives about 10 ps and names both ports.
     - ``scripts/path_classes.py``, input-port classes
     - passed in d17: ``host_rdata_ready`` +13.5 ps at SS
   * - 65
     - Two-unit review. One ``round_loop`` group hides the four units' own loop figures.
     - low
     - The lane-path report gives each unit's loop at placement; the run record gives them after routing.
     - the placement log's Loop lines; the run record
     - passed in d17: loops +10.4 (decrypt_0), +10.9 (decrypt_1), +11.1 (encrypt_1) and +14.5 ps (encrypt_0) at SS
   * - 66
     - Two-unit review. The scan figures ignored the ``cfg_clk`` chain: the other 15 chains hold about 869 flops.
     - low
     - The plan gives the split.
     - the scan chain report and the scan shift simulation
     - passed: 15 chains of 869 or 870 flops and one of 491, all shifted in the scan check
   * - 67
     - Two-unit review. With the outline fixed, the floorplan check's one-point window on utilization caps the cells' growth at about 9,145 um2, before the die ceiling.
     - low
     - The plan says so.
     - the floorplan check's utilization line
     - observed: 53.0% at the floorplan with 8,856.0 um2 of cells after the ready patch
   * - 68
     - Two-unit review. The power estimate scaled the SRAMs' per-edge clock energy with throughput.
     - low
     - The plan scales only the access part: 46 to 56 mW.
     - sign-off ``power_mw``; ``make tu-power``
     - observed in d17: 41.15 mW, under the range, since the macros' 24.63 mW barely grew
   * - 69
     - Two-unit sign-off d5. In gate simulation of the final netlist from a random power-up state (seed 1), ``axil_arready`` was high at the edge at which ``cfg_rst_n``, low from time zero, acts, in 11 of 12 tests; the other seeds passed. The read block held arready while a response waited, and the write block held awready and wready while both words were held. After any reset those readys are already low in those states, but a power-up state can have them high with ``axil_rvalid`` high and ``axil_rready`` low, and nothing lowers them until the reset acts. The registers ahead of the synchronizer's last stage cannot know of the reset, so the hold branches must lower the readys themselves. Releases 1.3 and 1.4 have the same branches; their gate simulations passed with the same seeds, whose power-up states did not reach them.
     - high
     - The derivative's second RTL patch lowers the readys in both hold branches (``eco/two_units_ready_rtl.patch``), which is the same in every state that a reset reaches; VERSION stays 0x0001_0003. Releases 1.3 and 1.4 stay as signed off, and the integration notes say that their AXI4-Lite readys may be high at the acting edge after power-up, before any reset has acted. Row 71 corrects this row: only ``axil_arready`` can be high there.
     - sign-off ``gatesim`` on the derivative's final netlist (seeds 1 to 3 and all ones), the locked testbench, the reset-edge check and the unit testbenches on the patched RTL
     - passed in d17: gate simulation 24 of 24; the reset-edge check 480 of 480 and the unit testbenches on the patched RTL (d10)
   * - 70
     - Release 1.6. The requirements ask for each reset to be tested from a random start state, but the reset-edge check starts every case from a reset state, so it passed release 1.3 while a power-up state fails it (row 69).
     - high
     - A reset check from random start states: seeds 1 to 100 each draw every register, SRAM and synchronizer of the slice, then each reset alone and both together at the minimum length, from power-up and after free running, with the input valids held high and with flowing, idle and random traffic. A ready of any of the six ports high at E or later, before the specification lets it rise, fails the case.
     - ``make power-up-reset`` (one and two units), ``make power-up-reset-negative``, ``make power-up-reset-netlist`` in each release 1.6 ECO's own checks
     - passed (n1 to n3, o1, o2): 2,400 of 2,400 on release 1.6 at one and two units, on release 1.5 and on both release 1.6 netlists; release 1.3's RTL fails 4 (n4, seed 51), its netlist 32 (n5) and release 1.4's netlist 24 (n6), every one ``axil_arready`` high at E; release 1.1's RTL fails on all six readys (n7)
   * - 71
     - Release 1.6. With every input valid held high through the reset, as the release's work item described the case, release 1.3 cannot fail: an AR handshake lowers arready. Only a power-up state with a read response waiting and ``axil_arvalid`` and ``axil_rready`` low leaves arready high at E. Row 69 also named ``axil_awready`` and ``axil_wready``, but the write block's hold branch clears both held bits, so at the next edge those readys take the synchronized reset's next value and are low at E from any state.
     - low
     - The check runs the idle pattern beside the held valids. The integration notes keep the power-up rule of releases 1.3 and 1.4 for ``axil_arready`` alone.
     - ``make power-up-reset-negative``; the netlist check on release 1.3's layout
     - observed (n4 to n6): every failing case on releases 1.3 and 1.4 is ``axil_arready`` with idle traffic; none of their 7,200 RTL and netlist cases found ``axil_awready`` or ``axil_wready`` high at E
   * - 72
     - Release 1.6 ECO. The patch takes the enables off the three ready registers, so synthesis names their flops ``$_DFF_P_`` where the released layouts have ``$_DFFE_PP_``. The scan stitch stopped on the released flops that the patched netlist lacked, and with the flops renamed the layout's netlist no longer paired with the reference by name: the equivalence proof ran out of its budget after 663 s with no relation found.
     - medium
     - The scan stitch gives a new flop the released name, cell and chain place when exactly one new flop has a missing flop's register name, and lists the pair in ``reports/kept_names.tsv``. The proof's copy of the netlist takes the synthesized names back from that list.
     - ``make equivalence-pu``, ``make equivalence-pu1g``; releases 1.1 and 1.3 rebuilt
     - passed (q2): both ECO netlists proved equal to release 1.6's RTL in 13 s; releases 1.1 and 1.3 re-ran the stitch to identical databases
   * - 73
     - Release 1.6 ECO. The stage's netlist step changed only one register input, ``axil_arready``'s. For ``axil_awready`` and ``axil_wready`` it kept the AO32 gate that held each ready in the old branch and tied two of its inputs to constants with four new tie cells (A1 high, B2 low), rather than remove the gates. The tied gates compute the patched function, but a constant input could hide a wrong connection from timing.
     - low
     - The ECO's netlists are proved equal to release 1.6's RTL, and the power-up reset check runs on each final netlist. The flow timing lists no path through a tie cell and reports the new paths into the three readys in full.
     - ``make own-checks-pu``, ``make own-checks-pu1g``, ``make pu-timing``, ``make pu1g-timing``
     - passed (o1, o2, t2): equivalence, the netlist check and every new path met
   * - 74
     - Release 1.5's run record and the verification page held mutant 13 (bit 2 of an encrypt unit's round tag inverted, release 1.0's mutant 11) equivalent on a model check run outside the repository.
     - medium
     - ``make mutant-proofs`` proves the mutated encrypt unit equal to the original from the first reset: ``load_ready``, ``load_slot``, ``slot_busy`` and ``done_valid`` at every edge, ``done_tag`` and ``done_block`` while ``done_valid`` is high, which is how ``ime_write_encrypt`` and ``ime_tweak_path`` read them. ``make mutant-proofs-negative`` needs a difference on copies in which the inversion reaches ``done_tag``.
     - ``make mutant-proofs``, ``make mutant-proofs-negative`` (in ``make signoff``)
     - passed (m1): proved in 25 s; the copies with the inversion on ``done_tag``, on the tag load, and without the ``done_valid`` view differ. That the readers look at the tag only with ``done_valid`` is read from their RTL, not proved
   * - 75
     - Release 1.0's mutant 21 (bit 1 of the read return's load mask forced in its last-load compare) was held equivalent by reasoning alone.
     - low
     - ``make mutant-proofs`` proves the changed read return equal to the original at every output from the first reset, with no assumption on load order: the unit offers block 3 only once ``loaded[1]`` is set.
     - ``make mutant-proofs``, ``make mutant-proofs-negative``
     - passed (m1): proved in 8 s; the copy with bit 2 forced instead differs
   * - 76
     - Release 1.7 plan. The spare stage gave cfg_clk flip-flops to the two groups nearest the AXI4-Lite pins before placement, with both of their flip-flops. On the reviewed layout (j2) only 243 of the 491 cfg_clk registers lay within 25 um of a cfg_clk spare flip-flop (the farthest 48 um away), one chosen group stood east of the key table among 3 cfg_clk registers, and clk cells beside the two groups, the reset synchronizer among them, were 28.9 to 33.5 um from a clk spare flip-flop. The distance rule counted a flip-flop of either clock as the type.
     - high
     - Placement picks, after global placement and before the stitch, the fewest groups that bring a spare flip-flop within 25 um of every cfg_clk register, at least two, and moves one flip-flop of each to cfg_clk, so every group keeps a clk flip-flop.
     - the spare stage and placement; ``make spare-check`` (item 5)
     - passed (j3, o3): four groups (g33, g37, g41, g42) reach all 491 cfg_clk flip-flops and the cfg_clk clock gate; every group keeps a clk flip-flop
   * - 77
     - Release 1.7 plan. The share bound, the type counts and the rule that no later stage changes a spare were planned but not checked: nothing read the spare stage's record, and a spare swallowed by a later stage would not have failed any build.
     - high
     - ``make spare-check`` in the own checks of ``make signoff``: share, type counts per group, reach, tied inputs, clock trees and chains, and every spare unchanged against the stage's record. ``make spare-check-negative`` needs a copy without group g07 to fail the counts and one with a floating NAND2 input to fail the tie rule.
     - ``make spare-check``, ``make spare-check-negative``
     - passed (o3): 2.49% share (1.26% without tie cells), 44 groups of 16, farthest logic cell 22.19 um, 1,232 inputs tied, 88 flip-flops on their trees and in chains, 1,408 of 1,408 unchanged; both copies fail on their items
   * - 78
     - Release 1.7 plan. Each spare's tie net runs as one wire over its pins, and the NAND2 and NOR2 inputs were tied at their controlling level, so a change that freed one input of either left a gate stuck at a constant.
     - medium
     - NAND2 inputs are tied high and NOR2 inputs low, so freeing one input leaves an inverter (AOI21 low and OAI21 high leave a NAND2 and a NOR2). The plan gives the metal-only procedure for freeing pins from a tie wire.
     - ``make sp-eco-trial``
     - levels changed (j3); the partial use is not exercised, since w1 frees whole NAND2 and XOR2 gates: in every group a NAND2, an XOR2, the buffer and a flip-flop's D were freed and rewired, 396 nets rerouted, 0 violations, no cell changed
   * - 79
     - Release 1.7 plan. Nothing showed that the spare flip-flops were balanced with the other sinks: one leaf net drove only the seven spare flip-flops of four groups in an empty corner, and the claim that the tree builder stops at a dont_touch sink rested on no run.
     - medium
     - The clock measurement requires each spare flip-flop's latency to lie within its tree's register latencies at every mode and corner, and reports its largest skew to the registers around it. A trial with the flip-flops held from the spare stage on (h1) stopped the tree stage with ODB-0370 when the chains were relinked, which is why they are held only after it.
     - ``make sp-clock-report`` (in ``make own-checks-spares``)
     - passed (o3): every spare flip-flop within its tree's latencies in both modes at SS, TT and FF; largest skew to a neighbour 51.1 ps at SS, beside the round units' gated registers. j3's first measurement, bounding that skew by the tree's 25 ps, failed where gated and ungated registers already differ more
   * - 80
     - Release 1.7 plan. Equivalence and sign-off of a netlist with 88 extra registers and 616 gates with open outputs were not planned.
     - medium
     - The spares' outputs reach only scan inputs, which ``scan_en`` low leaves unread, so the final netlist is proved equal to release 1.6's RTL as is. Sign-off runs on the layout with no entry for the spares.
     - ``make equivalence-spares``; sign-off of ``ruhr_ime_spares``
     - passed (o3, z3): proved equal; sign-off's structure and equiv checks pass
   * - 81
     - Release 1.7 plan. Smaller claims did not hold: the tie levels were said to leak least (an OAI21 with every input high leaks 2,643 pW at SS against 516 pW low), the lattice arithmetic left out that a moved group can lose reach, the footprint gave the cells' area for the box's, and the pitch table's shares were against synthesized cells.
     - low
     - The plan section was corrected: the reach rests on the stage's own sampling, the box is 3.56 x 0.81 um (up to 4.5 um wide over a tap), the shares are marked as against synthesized cells, and the leakage is measured in the run record.
     - the plan
     - closed
   * - 82
     - Release 1.7 plan. Some groups stand just outside the SRAM pin-face keep-outs (9.09 to 9.36 um from the macro), g19 sits in the densest wiring of the die, six groups lie inside the round units' regions, and no change had been routed to a spare.
     - medium
     - The rehearsal routes a change into every group on a copy of the final layout, and the congestion report gives each group's track use against the design's.
     - ``make sp-eco-trial``, ``make sp-congestion``
     - passed (w1, c1): every group routed clean, g19 at 0.53 of its M2 to M4 tracks (the design's 99.9th percentile) included
   * - 83
     - Release 1.7's first layout (j1). The spare stage named each tie net after its tie cell, and sign-off's netlist reader stopped on a cell and a signal of one name (rtl, structure and crossings ERROR in z1).
     - low
     - Tie nets take the suffix ``_tied``.
     - sign-off of ``ruhr_ime_spares``
     - passed (z2, z3)
   * - 84
     - Release 1.8's first sign-off run (ts1). The ECO removed each freed tie net, so the 26 tie cells of the used spares were left with no connection, and sign-off counted them as removed: cells_removed 26 against a goal of 0.
     - high
     - Each freed tie net stays on its tie cell, without load or wire, so every cell of release 1.7 stays in the netlist. The spare check accepts a freed tie cell that drives no net or a net without load, and its faulty copy now moves the tie output onto a signal net.
     - sign-off of ``ruhr_ime_tag_status``; ``make ts-spare-check-negative``
     - passed (ts2): cells added, removed, resized and moved 0, nets rerouted 76
   * - 85
     - Release 1.8 plan. The map weighs wire length alone and empties types of the groups nearest the AXI4-Lite port (g33, g32, g28). The free spares then reach every logic cell only within 37.48 um, 943 of 55,045 logic cells lying beyond release 1.7's 25 um, and the plan did not say so.
     - medium
     - Stated and accepted in the plan, the integration notes and the release notes: a later fix near the port takes spares from groups farther out. A map for a later release can bound the spares that it takes from one group.
     - ``make ts-spare-check`` (reach of the free spares reported)
     - accepted (o5)
   * - 86
     - Release 1.8 plan. Sign-off's DRC judges a sample of the die's windows (60 of 300), which held about 16% of the ECO's new wire, so most of the ECO's wiring rests on the router's own check alone.
     - low
     - No own deck stands in for sign-off's DRC. The ECO stage checks the whole routed layout with the router's rules after the ECO (``detailed_route -check_only``), and sign-off's DRC judges its own sample of windows. Runs of sign-off's DRC with other seeds to cover the ECO's box were not made.
     - the ECO stage's route check; sign-off's drc check
     - listed: 0 router violations on the whole layout (y6), sign-off's sampled DRC passed (ts2)
   * - 87
     - Release 1.8 plan. The paragraph on layers gave the track shares as if they were lengths, left out the M2 power rails and the VERSION tap's M4 wire, and implied that only the nets with M4 wire use M4, while the router laid about 250 um of the ECO's new wire on M4.
     - low
     - The plan gives the shares as percentages of the tracks with the rail caveat, names every net that brings M4 in, and gives the new wire by layer (47 um on M2, 249 on M3, 250 on M4, run y6).
     - the plan
     - closed
   * - 88
     - Release 1.8 plan. The timing paragraph put ``load_ok``'s paths at the ``cfg_clk`` period, but ``load_ok`` includes the key loader's copy of CORE_READY, a ``clk`` register, and it said a read sees the counter's old or new value where the clocks are synchronous.
     - low
     - The paragraph says that paths from ``load_ok``'s ``clk`` register into bits 0 and 1 are timed at one ``clk`` period, and that bit 4 shows the counter as it stands before the accepting edge, as the specification defines.
     - flow timing (``make ts-timing``), sign-off's slack check
     - closed; the worst path through a used spare meets setup by +361.4 ps at SS and hold by +61.0 ps at FF (flow, y5)
   * - 89
     - Release 1.8 plan. The frozen table named the layers from V4 to M9 but not V9 and Pad, which the reason claims as held.
     - low
     - V9 and Pad added.
     - sign-off of ``ruhr_ime_tag_status``
     - closed; nothing is drawn on them
   * - 90
     - Release 1.8 plan. Smaller claims: the trials that the plan cites had no record, the patch moves five pins of four muxes rather than changing four inputs, and the densest groups are g19, g18, g02 and g20.
     - low
     - The run record lists the trials y0 to y4, and the plan's wording was corrected.
     - the plan, run record Release 1.8 STATUS bit 4
     - closed
   * - 91
     - Release 1.8's clean release run (r36). The sign-off target built the ECO layout but not the synthesis of release 1.8's RTL, which sign-off's size, equiv and gate simulation and the four-state check read; only the own checks' equivalence step asked for it, after sign-off. The working build had it from an earlier run by hand.
     - high
     - Release 1.8's sign-off and own-check targets build the synthesized netlist first (0ae86d3).
     - ``make signoff-release-1.8`` in r36's build
     - passed (r36b): SIGNOFF PASS under the release bars, 30 checks, own checks passed
   * - 92
     - Release 1.9 plan. After one extra media beat the last line that the count forms still waits for a media beat that the scheduler need never send, so the plan's hang test, as first described, could not pass on release 1.9 either, and that line also holds its tag, entry and epoch, so a LOAD_KEYS or LOAD_RANGES waits for it in step 2.
     - medium
     - The plan, the interface specification (Host read data) and the integration notes state that this line waits for the next media beat and what it holds. The test sends a second lone beat once the last read's return has gone, and checks that the line is answered with its error flags and that four framed reads then read back clean.
     - errors
     - passed on release 1.9 at every size (i12)
   * - 93
     - Release 1.9 plan. Release 1.9 at 1 GHz and at two units sits on bases without STATUS bit 4, which the Registers table promised from release 1.8 on, and VERSION does not tell release 1.9 from its base, nor name 1.9 at all.
     - medium
     - The Registers table names the releases and grades that have bit 4 and gives VERSION for each release and grade; release 1.9 changes no register, so the hand-off views tell it from its base. No register was added, since the release is a repair.
     - the interface specification
     - closed
   * - 94
     - Release 1.9 plan. No figure covered the existing paths through the tapped nets' other loads, though the patch adds a load to each and the 1 GHz grade runs close to its margin.
     - medium
     - The ECO path class of each layout adds the worst paths from the tapped registers into the output register, and the whole layout's worst setup and hold, which take in every path through the tapped nets, are compared with the base's at each corner and mode (``make hr-timing``, ``hr1g-timing``, ``hrtu-timing``).
     - flow timing, sign-off's slack check
     - closed; flow setup at SS within 0.1 ps of each base (i9, i6, i11)
   * - 95
     - Release 1.9 plan. "Its beat 0 is ready at the same cycle as before" holds only when a line's two media beats come back to back; with beat 1 30 cycles late, beat 0 comes about 11 cycles later than in release 1.8, while beat 1 and the latency stay.
     - low
     - The plan states both cases.
     - latency, errors
     - closed
   * - 96
     - Release 1.9 plan. The interface specification said that releases 1.0 to 1.8 present beat 0 once the line's "first two blocks" are decrypted; at one unit those are blocks 0 and 2.
     - low
     - It names blocks 0 and 1.
     - the interface specification
     - closed
   * - 97
     - Release 1.9 plan. The nets-rerouted goal and the spares' reach after release 1.9 were not stated.
     - low
     - Release 1.9 at 900 MHz has its own sign-off configuration, frozen against release 1.8's final layout, with a goal of 13 rerouted nets; the spare check reports the free spares' reach with both maps.
     - sign-off of ``ruhr_ime_host_read``, ``make hr-spare-check``
     - closed (i13)
   * - 98
     - Release 1.9's first ECO runs. The functional ECO from synthesis of the patched RTL put the new gate on the path from the decrypt units' results at two units (setup -21.2 ps at SS) and loaded the state register's inverter at 1 GHz (+2.5 ps), and timing repair in the stage added 690 cells and moved 625.
     - high
     - The patches are mapped by hand onto the registers' side of beat 0's readiness, with the state and head pointer taken where the critical paths leave them, and the ECO stage applies them as they stand.
     - ``make hr1g-timing``, ``make hrtu-timing``
     - passed: +10.0 ps at SS at both (i9, i6)
   * - 99
     - Release 1.9's ECO runs. Given a hand-made target netlist, the stage's netlist command picked its own taps by function and moved a load onto the state register's QN, which starts the derivative's critical path (-13.9 ps).
     - medium
     - The stage applies a hand-mapped patch gate for gate and pin for pin (``flow/hand_patch.tcl``) and uses the netlist command only for synthesized targets.
     - ``make hrtu-timing``
     - passed (i6)
   * - 100
     - Release 1.9's ECO runs. The first 900 MHz map tapped QN of ``to_merge``, whose wire climbs to M5, and the router gave the branch wire on M6 and M7, which a metal-only ECO held to M1 to M4 must not change.
     - medium
     - The state and line kind are taken from their registers' inverters, whose nets lie on M1 to M4, so every tap is held to M2 to M4.
     - sign-off's frozen check of V4 to Pad
     - passed (i13)
   * - 101
     - Release 1.8's committed spare table had been written from the layout of run ts1, whose freed tie cells had no net, and only the hand-off's copy was read back against the final layout.
     - low
     - The table was written again from the final layout and reads back.
     - ``make ts-spare-table-check``
     - passed
   * - 102
     - Release 1.9's clean release run (r37). The hand-mapped ECO at 1 GHz listed its base's chain file and kept-name list as prerequisites, which release 1.6's stitch stage writes beside its database and no rule names, so a clean build stopped while the working build had them.
     - high
     - The ECO waits for its base's final layout and keeps the two files in its input stamp (42b3013).
     - ``make signoff-current`` from a clean checkout
     - passed: layouts rebuilt with byte-identical final DEFs (r38)

The cases that held in release 1.1: with no event the clear landed at A+3 and ``axil_bvalid`` rose at A+4 with OKAY, in every directed run and in about 25,000 random clears. An event from three edges before to three after the clear, at both phases of ``clk`` against ``cfg_clk`` and from saturation, left the counter at 1 exactly when it came at or after the clear's edge. ``rst_n`` acting up to the clear's edge gave SLVERR and no clear, and acting after it gave OKAY; the counters were 0 afterwards in every case. ``cfg_rst_n`` left a clear either done at A+3 or undone, never late or twice. The request stays high for exactly two ``clk`` edges, so it cannot outlast a reset. A clear behind LOAD_KEYS waited for the command's response, and one after a LOAD_KEYS that ``cfg_rst_n`` abandoned worked. Clears of one counter land 10 ``clk`` cycles apart at the port's rate, and clears of two counters both apply. Every partial strobe was answered SLVERR and changed nothing.

