Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases 12 to 15. Each row gives the failing case, its severity, the fix now in the plan and the test or run that covers it. A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise. The status column gives the latest result of that test on the current RTL, in Verilator unless it says otherwise.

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
     - open: 61,225 placed and 71,644 routed cells at ROUND_UNITS = 2 (run record "Trial size")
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
