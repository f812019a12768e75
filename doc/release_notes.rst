Release notes
=============

Release 1.7
-----------

Release 1.7 of Ruhr-IME, ``ruhr_ime_spares``, is the production base of the 900 MHz grade: release 1.6's function laid out anew in release 1.0's outline, pins, floorplan and power grid, with spare cells for later metal-only ECOs. It is the 900 MHz release to take for new integrations and a drop-in for release 1.6 at 900 MHz. Sign-off run z3 gave SIGNOFF PASS with its figures recorded, and every own check passed on its layout. From a clean checkout of ffb0ea8, ``make signoff`` with the release bars (r35) gave SIGNOFF PASS on release 1.7 (30 checks, record included) and seven earlier configurations, with every own check passing on all nine; release 1.6's 900 MHz sign-off run was stopped there by the out-of-memory killer and passed with 30 checks when run again in the same build (r35c). Releases 1.0 to 1.6 build as they were signed off, with their final DEFs byte for byte (run b5).

* 44 spare groups stand on a 17 um diamond lattice, placed as fixed cells before global placement, clear of the macro halos, the bands behind the pins and the SRAM pin faces. Each holds three NAND2, three NOR2, three inverters, an AOI21, an OAI21, two XOR2, a BUFx8 and two ``SDFHx1`` flip-flops, all RVT, and a tie cell for each spare. The 1,408 cells are 2.49% of the placed cells (1.26% without the tie cells), and every logic cell lies within 22.2 um of a group that holds every type.
* The spare flip-flops are sinks of the ungated ``clk`` tree, four of them of ``cfg_clk`` in the groups that reach every ``cfg_clk`` register, and all of them are in the 16 scan chains, which stay balanced. No later stage moves, resizes, swaps or removes a spare, which the spare check confirms against the spare stage's record.
* A metal-only change rehearsed on a copy of the final layout, with a NAND2, an XOR2, the buffer and a flip-flop of every group rewired, routed clean without changing a cell.
* The hand-off adds the spare table (``ruhr_ime_spares.csv``), and the LEF and pin table equal release 1.0's.
* Release 1.6's AXI4-Lite port, the one module that differs from release 1.3, is now proved equal to release 1.3's once ``cfg_rst_n`` has acted, and the nets that sign-off counted beyond release 1.6's ECO lists are named in its run record.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.7 (z3)
     - Release 1.6 (u1)
   * - Setup at SS
     - 0 ps
     - +10.4 ps
     - +9.5 ps
   * - Hold at FF, both modes
     - 0 ps
     - +7.6 ps
     - +8.5 ps
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8228 mW
     - 0.8406 mW
   * - Power at the workload, SS
     - none
     - 35.03 mW
     - 35.28 mW
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.07%, 1.46%
     - 1.07%, 1.47%
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 47.4 ps
     - 29.3 ps
   * - Placed cells
     - at most 100,000
     - 56,453 (55,045 without spares)
     - 55,357
   * - Spare share, groups, farthest logic cell
     - 1% to 3%; 25 um
     - 2.49%; 44; 22.19 um
     - none

Known gaps and open items of release 1.6 stand, except that release 1.6's AXI4-Lite port, the one module that differs from release 1.3, is now proved equal to release 1.3's once ``cfg_rst_n`` has acted. The rehearsal routes a change into every group but does not time it, and a spare flip-flop beside the round units can be up to 51 ps from the gated registers around it (run record Release 1.7 spare-cell base, Not checked).

Release 1.6
-----------

Release 1.6 of Ruhr-IME brings the two-unit derivative's AXI4-Lite ready fix to the one-unit grades, as two functional ECOs: ``ruhr_ime_power_up`` on release 1.3's routed layout at 900 MHz and ``ruhr_ime_1ghz_power_up`` on release 1.4's at 1 GHz. It replaces releases 1.3 and 1.4 for new integrations. Sign-off runs u1 and v1 gave SIGNOFF PASS with their figures recorded, and every own check passed on both layouts. Releases 1.0 to 1.5 build as they were signed off.

* No ready of the slice is high at the edge at which its reset acts after power-up, in every case of the reset check from 100 random start states, on the RTL and both final netlists. In releases 1.3 and 1.4 ``axil_arready`` could still be high at that edge of the first ``cfg_rst_n`` when the slice powered up with a read response waiting and ``axil_arvalid`` and ``axil_rready`` low (design review rows 69 to 71). After any reset the release behaves as release 1.3, so VERSION stays 0x0001_0003 and FEATURES 1, and the integration notes' power-up rule for the AXI4-Lite master applies to releases 1.3 and 1.4 only.
* Its RTL is release 1.3's with the derivative's ready patch (``eco/two_units_ready_rtl.patch``). Each ECO adds four tie cells and removes three gates (one at 1 GHz), moves and resizes nothing, keeps every clock sink, and reroutes 11 nets (10). Setup, hold, leakage, power and IR drop equal the base's.
* The outline, pins, pin order, LEF and pin table are release 1.0's, and the views are of the same kinds as release 1.3's and 1.4's (``make handoff``, which now builds release 1.6's at both grades).
* A reset check from random start states tests every ready of the six ports from 100 seeds of random power-up state (``make power-up-reset``). It fails on release 1.3's RTL and on the final netlists of releases 1.3 and 1.4, always on ``axil_arready``, and passes on release 1.6's RTL at one and two units and on both final netlists.
* ``make mutant-proofs`` proves the surviving mutants of sign-off's draws equivalent at their units from the first reset: release 1.0's mutant 21 at every output of the read return, and release 1.0's mutant 11 and release 1.5's mutant 13 at the encrypt unit's control outputs and at ``done_tag`` and ``done_block`` whenever ``done_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 900 MHz (u1)
     - 1 GHz (v1)
   * - Setup at SS
     - 0 ps
     - +9.5 ps (release 1.3: +9.5 ps)
     - +10.5 ps (release 1.4: +10.5 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +8.5 ps (release 1.3: +8.5 ps)
     - +10.1 ps (release 1.4: +10.1 ps)
   * - Cells added, removed, resized, moved; nets rerouted
     - at most 8, 3 (1 at 1 GHz), 0, 0; 16 (18)
     - 4, 3, 0, 0; 11
     - 4, 1, 0, 0; 10
   * - Leakage at the workload, SS
     - at most 0.88 mW
     - 0.8406 mW (release 1.3: 0.8406 mW)
     - 0.8473 mW (release 1.4: 0.8473 mW)
   * - Power at the workload, SS
     - none
     - 35.28 mW (release 1.3: 35.28 mW)
     - 38.72 mW (release 1.4: 38.72 mW)
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.07%, 1.47%
     - 1.29%, 1.63%
   * - Clock-pin slew at TT (sign-off)
     - 60 ps
     - 29.3 ps
     - 51.8 ps
   * - Ready high at or after its reset's E, from 100 random starts
     - none
     - 0 of 2,400 cases on the RTL and the final netlist
     - 0 of 2,400 cases on the final netlist

Known gaps and open items of release 1.5 stand, except that the surviving mutants are now proved equivalent at their units and the AXI4-Lite power-up rule applies to releases 1.3 and 1.4 only. That release 1.6 behaves as release 1.3 once a reset has acted rests on the RTL and the unchanged tests, not on a proof (run record Release 1.6 power-up readys, Not checked).

Release 1.5
-----------

Release 1.5 of Ruhr-IME is the two-unit derivative, ``ruhr_ime_two_units``: release 1.3's function with two encrypt and two decrypt round units, laid out anew at 900 MHz in an outline of 201.096 x 150.930 um derived from its own synthesis at 53% starting utilization. It is commit 3fac54c. Sign-off run d17 gave SIGNOFF PASS with the figures recorded, and every own check passed on its layout. From a clean checkout, ``make signoff`` with the release bars (r33) gave SIGNOFF PASS on all six configurations with the same figures, and every own check passed. Releases 1.0 to 1.4 build as they were signed off, with their final DEFs byte for byte (runs b3 and b4).

* The slice sustains one line every 14.14 cycles in the 2:1 mix (15.7 ns, 4.07 GB/s of 64-byte lines) and returns an uncontended read in 24 cycles (26.7 ns), against the specification's unscaled 16 and 25 cycles. FEATURES reads 2; VERSION stays 0x0001_0003.
* Its RTL is release 1.3's with two patches in ``eco/``: the unit count, and the AXI4-Lite readys lowered in two hold branches of the port. After any reset the second changes nothing; from a power-up state it keeps the readys low at the edge at which ``cfg_rst_n`` first acts, which release 1.3 does not ensure (design review row 69).
* Ports and their order on each edge are release 1.3's, at the pitch of the longer edges, so the line switch needs a slice of its own built from ``pins/ruhr_ime_two_units_pin_table.csv``. The hand-off views are its own (``make handoff-two-units``). The integration notes (Variants) tell you how to choose a variant.
* The layout adds a scripted hold repair on the routed database, with the SDC read after OpenROAD's parasitics, and ends with release 1.2's threshold swap, which took its SLVT share from 3.60% to 0.69%.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5 (d17)
   * - Setup at SS, 900 MHz
     - 0 ps
     - +10.4 ps (each unit's loop +10.4 to +14.5 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +9.4 ps
   * - Throughput, read latency
     - 16 and 25 cycles
     - 14.14 and 24 cycles
   * - Round units per direction
     - 2
     - 2
   * - Die area
     - 31,000 um2
     - 30,351.4 um2
   * - SLVT share
     - 25%
     - 0.69%
   * - Static IR drop
     - 3% per rail
     - 1.20% VDD, 1.32% VSS
   * - Leakage at the workload, SS
     - none
     - 0.8766 mW (release 1.3: 0.8406 mW)
   * - Power at the workload, SS
     - none
     - 41.15 mW (release 1.3: 35.28 mW)
   * - Clock-pin slew at TT
     - 60 ps
     - 30.7 ps

Known gaps and open items of release 1.3 stand, and the switch owner's acceptance of the derivative's pin positions is open too. One mutant survives at two units that no test can catch (verification page, Known gaps).

Release 1.4
-----------

Release 1.4 of Ruhr-IME is a second speed grade, ``ruhr_ime_1ghz``: release 1.3's function laid out anew for a 1000 ps ``clk`` and a 2000 ps ``cfg_clk`` in release 1.0's outline, pins and pin order. It is commit 3fdc952. From a clean checkout of it, ``make signoff`` (r27) and ``signoff run --release`` on each configuration (r28 to r32) gave SIGNOFF PASS on the grade and on releases 1.0 to 1.3 with the same figures, and every own check passed. VERSION reads 0x0001_0003, as in release 1.3, and the RTL is release 1.3's; no RTL change was needed. Release 1.3 stays the 900 MHz release, and releases 1.0 to 1.3 build as they were signed off.

* The slice runs at 1 GHz with the same cycles: 26.62 cycles per line in the 2:1 mix and 44 cycles of read latency, 26.62 ns and 44 ns. The port budgets stay in nanoseconds, so the line switch and the media scheduler keep the same time at the pins, and the slice's own share of each cycle is 111 ps shorter.
* The LEF and the pin table equal release 1.0's, so the chip's floorplan and the line switch's wiring need no change. The GDS, netlist, SPEF, Liberty and func SDC are the grade's own (``make handoff-grade``), with the func SDC at 1000 ps. The integration notes (Variants) tell you how to choose a grade and keep their views apart.
* The func SDC serves both grades and takes the period from ``CLK_PERIOD_PS``; the 900 MHz views read exactly what they read before.
* The grade ends with release 1.2's threshold swap, which took its SLVT share from 3.74% to 0.57%. Its leakage at SS is 0.847 mW, against release 1.3's 0.841 mW, and its power 38.7 mW against 35.3 mW.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (g2, r32)
   * - Setup at SS, 1 GHz
     - 0 ps
     - +10.5 ps (round loop +11.6 ps)
   * - Hold at FF, both modes
     - 0 ps
     - +10.1 ps
   * - SLVT share
     - 25%
     - 0.57%
   * - Static IR drop (SRAM power scaled to 1 GHz)
     - 3% per rail
     - 1.29% VDD, 1.63% VSS
   * - Leakage at the workload, SS
     - none
     - 0.8473 mW
   * - Power at the workload, SS
     - none
     - 38.72 mW
   * - Throughput, read latency
     - 32 and 45 cycles at one unit
     - 26.62 and 44 cycles
   * - Die area
     - 27,800 um2
     - 27,429.8 um2

Known gaps and open items of release 1.3 stand. The grade's clock tree has fewer leaf buffers than release 1.3's, so its clock-pin slew at TT is 51.8 ps against a limit of 60 ps (release 1.3: 29.3 ps).

Release 1.3
-----------

Release 1.3 of Ruhr-IME is release 1.2 with one functional change, made as an ECO on release 1.2's signed-off layout. It is commit 8df7ae2. From a clean checkout of it, ``make signoff`` (r22) and ``signoff run --release`` on each configuration (r23 to r26) gave SIGNOFF PASS on all four releases with the same figures, and every own check passed. VERSION reads 0x0001_0003. Pins, outline, placement and clock tree are release 1.2's.

* No input accepts a transfer at the edge at which its reset acts. ``host_req_ready``, ``host_wdata_ready``, ``media_rdata_ready``, ``axil_awready``, ``axil_wready`` and ``axil_arready`` are now low in the cycle before that edge and stay low until the port is out of reset. In releases 1.0 to 1.2 a transfer could be accepted at that edge and was then lost. The outputs behave as before: the last beat or response can complete at the acting edge and is valid. The interface specification (Reset behaviour) and the integration notes (Resets) give the edges each neighbour sees.
* The ECO adds 22 RVT cells and removes 10. No cell of release 1.2 moves or changes size, and 64 nets are rerouted. Leakage stays at 0.841 mW at SS, and setup at SS is +9.5 ps (release 1.2: +10.1 ps).
* The scan steps in the integration notes now hold both resets low while ``scan_en`` falls, and ask you to hold the valids into the slice low from scan entry until the readys rise after the reset that follows scan.
* The hand-off views are release 1.3's (``make handoff``). The LEF and the pin table equal release 1.0's, so the chip's floorplan needs no change; the GDS, netlist, SPEF and Liberty views are new, with the same leakage figures as release 1.2's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (x3, r26)
   * - Input handshakes at or after the acting reset edge
     - none
     - none in 480 cases of the reset-edge check
   * - Cells added, removed, resized, moved
     - 44, 10, 0, 0
     - 22, 10, 0, 0
   * - Nets rerouted
     - 114
     - 64
   * - Leakage at the workload, SS
     - 0.88 mW
     - 0.8406 mW
   * - Setup at SS, 900 MHz
     - 0 ps
     - +9.5 ps
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - Power at the workload, SS
     - none
     - 35.28 mW

Known gaps and open items of release 1.2 stand, but for the reset edge (design review, row 26, closed for release 1.3). The ports around scan entry and exit are a rule for the integrator that no simulation checks (row 30).

Release 1.2
-----------

Release 1.2 of Ruhr-IME is release 1.1 with lower leakage, made as an ECO on release 1.1's signed-off layout. It is commit a2d2404. From a clean checkout of it, ``make signoff`` (r18) and ``signoff run --release`` on each configuration (r19 to r21) gave SIGNOFF PASS on all three releases with the same figures, and every own check passed. Its function, VERSION (0x0001_0001), pins and outline are release 1.1's.

* 4,129 standard cells that had setup slack were swapped to a higher threshold voltage of the same cell: 387 from SLVT to LVT, 706 from SLVT to RVT and 3,036 from LVT to RVT. The flavours share one footprint and pin shapes, so no cell was added, removed or moved, and no wire changed. The clock tree is untouched.
* Leakage at SS fell from 0.979 to 0.841 mW, 14% of the block's leakage and 41% of the standard cells'. The five SRAMs leak 0.645 mW, which no swap reaches. Setup at SS fell from +39.1 to +10.1 ps, the flow's margin of 10 ps.
* Each Liberty view now carries the macro's leakage at its corner (``cell_leakage_power``): 0.852 mW at SS, 0.664 mW at TT and 0.657 mW at FF, from the flow's power report with the workload's activity. The LEF and the pin table equal release 1.0's, so the chip's floorplan needs no change; the GDS, netlist, SPEF and Liberty views are new (``make handoff``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (l3, r21)
   * - Leakage at the workload, SS
     - 0.88 mW
     - 0.8406 mW
   * - Cells resized
     - 5,412
     - 4,129
   * - Cells added, removed, moved; nets rerouted
     - 0
     - 0, 0, 0; 0
   * - Setup at SS, 900 MHz
     - 0 ps
     - +10.1 ps
   * - Hold at FF
     - 0 ps
     - +8.4 ps
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 0.57%
   * - Power at the workload, SS
     - none
     - 35.28 mW

Known gaps and open items of release 1.1 stand unchanged. The reset-edge test now shows, on every host, media and AXI4-Lite channel, which transfers are accepted and dropped or completed at the edge where a synchronized reset first acts, and the interface specification states them (design review, row 26, open).

Release 1.1
-----------

Release 1.1 of Ruhr-IME is release 1.0 with one functional change, made as an ECO on release 1.0's signed-off layout. It is commit 6fadc78. From a clean checkout of it, ``make signoff`` (r15) and ``signoff run --release`` on each configuration (r16, r17) gave SIGNOFF PASS on both releases with the same figures, and every own check passed. VERSION reads 0x0001_0001.

* A write to UNKNOWN_TAG_COUNT, UNMAPPED_COUNT, INVALID_SLOT_COUNT, HOST_FRAMING_COUNT or MEDIA_FRAMING_COUNT (0x050 to 0x060) clears that counter and is answered OKAY, so firmware can acknowledge a framing error, an unmapped request or an unknown tag, and restart a saturated counter, without ``rst_n``. STATUS bits 2 and 3 fall with their counters. The clear lands three ``clk`` cycles after the write's address and data are accepted, an event at the same edge is counted after it, and the specification states what a clear does around each reset (Ruhr-IME interface specification, Clearing the counters).
* Nothing else changes behaviour. A clear wipes the events counted between a read and the clear, so a read-then-clear log can miss events; read without clearing for exact counts.

The ECO added 153 cells and removed 55, moved and resized none, and rerouted 483 nets, against targets of 306, 55, 0, 0 and 640 derived from the patch. Ports, pins, pin order, outline, placement of every kept cell and the clock tree are unchanged, which sign-off's frozen check confirms against release 1.0's layout. The seven new flops are on the scan chains. The LEF and the pin table are equal to release 1.0's, so the chip's floorplan and the line switch's pin order need no change; the GDS, netlist, SPEF and Liberty views are new (``make handoff-eco``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (e3)
   * - Setup at SS, 900 MHz
     - 0 ps
     - +39.1 ps (round-unit loops +62.3 ps)
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Throughput, 2:1 mix
     - 32 cycles per line at one unit
     - 26.62
   * - Read-return latency, uncontended
     - 45 cycles at one unit
     - 44
   * - Static IR drop
     - 3% per rail
     - 1.08% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 2.5%
   * - Die area
     - 27,800 um2
     - 27,429.8 um2
   * - Power at the workload, SS
     - none
     - 35.5 mW

Known gaps and open items of release 1.0 stand unchanged. In addition, an AXI4-Lite write handshake at the edge where the port's synchronized reset first acts is dropped without a response, as in release 1.0; the specification now states it, and it is not tested at the top level.

Release 1.0
-----------

Release 1.0 of Ruhr-IME is the inline XTS-AES-128 slice ``ruhr_ime`` as a flat ASAP7 hard macro of 191.322 x 143.370 um, built with one round unit per direction (``ROUND_UNITS = 1``). It is commit 2dc5659, and the RTL was frozen at commit 7e7bd1d. The release adds, against the first signed-off build with two round units:

* The size set to one encrypt and one decrypt round unit, which serve both byte-lane halves from regions on the die's centre line. The parameter still builds two and three units.
* Checks of ``host_wdata_last`` and ``media_rdata_last``: a misframed line is counted in HOST_FRAMING_COUNT or MEDIA_FRAMING_COUNT, flagged in STATUS, and a misframed read returns with ``host_rdata_error``.
* A bounded key-table wait: the write response of LOAD_KEYS or LOAD_RANGES comes at most 13 ``cfg_clk`` cycles after the last earlier line has left.
* The FEATURES register (0x00C), which reports the built unit count.
* Scan chains linked along the clock tree's leaves and a hold margin of 5 ps, which cut the hold buffers at one round unit from 8,699 to 3,285.

Contents
--------

``make handoff-base`` (``make handoff`` at release 1.0) writes the views from the closed layout and reads each back: GDS, LEF, Liberty at SS, TT and FF, the netlist with its 16 scan chains, SPEF, the func and shift SDC with resolved budgets, the pin table and the pin-order files. The kit has no layout for the SRAM macros (fakeram7_64x256, fakeram_256x128 and fakeram7_128x64), so the GDS holds them as black boxes, and the chip's assembly must supply their layouts.

Targets and figures
-------------------

The figures come from run r12 on the frozen RTL's layout. From a clean checkout of the release commit, ``make signoff`` (r13) and ``signoff run --release`` (r14) both gave SIGNOFF PASS with 28 checks passed and the same figures, and the own checks passed. Figures that touch the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup at SS, 900 MHz
     - 0 ps
     - +49.8 ps (round-unit loops +62.3 ps)
   * - Hold at FF
     - 0 ps
     - +8.5 ps
   * - Throughput, 2:1 mix
     - 32 cycles per line at one unit
     - 26.62
   * - Read-return latency, uncontended
     - 45 cycles at one unit
     - 44
   * - Static IR drop
     - 3% per rail
     - 1.07% VDD, 1.47% VSS
   * - SLVT share
     - 25%
     - 2.5%
   * - Die area
     - 27,800 um2
     - 27,429.8 um2
   * - Cells
     - about 50,000 placed
     - 50,967 placed, 55,246 routed
   * - Power at the workload, SS
     - none
     - 35.5 mW

Known gaps
----------

* Two mutants survive that no test can catch at one round unit (verification page, Known gaps).
* At three round units the slice carries 11.84 cycles per line against the scaled 10.67. The release is built with one.
* At one unit the top-level traffic never makes the key loader wait, so the bounded wait is shown by the unit testbenches.
* Timing, power and IR drop through the SRAMs rest on typical-only models, so those figures are estimates.
* Sign-off's DRC judges a sample of the die's windows, and the kit has no LVS deck.

Open items
----------

* The switch owner has not accepted the south pin order. The files to accept are ``pins/south_pin_order.txt`` and ``pins/ruhr_ime_pin_table.csv`` at the release commit.
* The placed cell count is 2% over the requirements' estimate of 50,000, and the routed count 10% over.
