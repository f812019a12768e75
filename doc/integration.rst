Integration notes
=================

Ruhr-IME is delivered as one flat hard macro, ``ruhr_ime``, for the ASAP7 kit, in three variants. The one-unit macro is 191.322 x 143.370 um with its long edge south, holds five SRAM macros, and is built with one round unit per direction, which the FEATURES register reports, in a 900 MHz and a 1 GHz grade. It accepts a line every 32 cycles or better in the 2:1 read/write mix and returns an uncontended read within 45 cycles of its last media beat. The two-unit derivative is 201.096 x 150.930 um, runs at 900 MHz with two round units per direction, and accepts a line every 16 cycles or better with reads back within 25 cycles. This page gives what you need to place, supply, clock, reset and connect it. The behaviour at the ports is in the Ruhr-IME interface specification, and the Ruhr-IME implementation plan explains how the slice is built.

Variants
--------

The slice comes in two speed grades of the one-unit design and a two-unit derivative. The two grades share the outline, the pins, the pin order, the LEF and the pin table, so either drops into the same site of the chip with the same wiring to the line switch. Choose a grade by the clock of the controller's speed bin, and the derivative where a slice must sustain one line every 16 cycles or return reads within 25 cycles.

.. list-table::
   :header-rows: 1

   * - Grade
     - Release
     - ``clk``, ``cfg_clk``
     - Views
     - Sign-off configuration
   * - 900 MHz
     - 1.8 (``make handoff-ts``, ``build/tag_status/handoff``), STATUS bit 4
     - 1111 ps, 2222 ps
     - func SDC at 1111 ps, spare table, changed-mask list
     - ``signoff/ruhr_ime_tag_status.toml``
   * - 900 MHz
     - 1.7 (``make handoff-spares``, ``build/spares/handoff``), spare-cell base
     - 1111 ps, 2222 ps
     - func SDC at 1111 ps, spare table
     - ``signoff/ruhr_ime_spares.toml``
   * - 900 MHz
     - 1.6 (``make handoff-pu``, ``build/power_up/handoff``)
     - 1111 ps, 2222 ps
     - func SDC at 1111 ps
     - ``signoff/ruhr_ime_power_up.toml``
   * - 1 GHz
     - 1.6 (``make handoff-pu1g``, ``build/power_up_1ghz/handoff``)
     - 1000 ps, 2000 ps
     - func SDC at 1000 ps
     - ``signoff/ruhr_ime_1ghz_power_up.toml``
   * - Two units, 900 MHz
     - 1.5 (``make handoff-two-units``, ``build/two_units/handoff``)
     - 1111 ps, 2222 ps
     - func SDC at 1111 ps, its own LEF and pin table
     - ``signoff/ruhr_ime_two_units.toml``

Release 1.8 is the 900 MHz release to take for new integrations, and a drop-in for release 1.7. It adds STATUS bit 4, UNKNOWN_TAG_ERROR, set while ``UNKNOWN_TAG_COUNT`` is not zero, and reads VERSION 0x0001_0004 (interface specification, Registers). It is a metal-only ECO on release 1.7's layout: every cell, the fill and the taps stand as in release 1.7, and only M1 to M4 and the vias V1 to V3 differ (the changed-mask list in its hand-off), so a chip that has taped out release 1.7 takes release 1.8 with new masks for those layers alone. Its outline, pins, pin order, LEF and pin table are release 1.0's, and its GDS, netlist, SPEF and Liberty views are its own. The 1 GHz grade stays at release 1.6, which reads VERSION 0x0001_0003 and STATUS bit 4 as 0, so software must read VERSION before it relies on bit 4. At the workload at SS it leaks 0.8228 mW and uses 35.03 mW as release 1.7 does, and its static drop is 1.07% on VDD and 1.46% on VSS (sign-off runs ts2 and z3). It meets the same port budgets in sign-off (ts2).

Release 1.7 was the 900 MHz release to take for new integrations before release 1.8, and is a drop-in for release 1.6 at 900 MHz. It has release 1.6's function, VERSION and FEATURES, and the same outline, pins, pin order, LEF and pin table, so it takes release 1.6's site with the same wiring, and views of the same kinds. It was laid out anew with 44 groups of spare cells for later metal-only ECOs, so its GDS, netlist, SPEF and Liberty views are new and must not be mixed with release 1.6's. At the workload at SS it leaks 0.8228 mW against release 1.6's 0.8406 mW and uses 35.03 mW against 35.28 mW (sign-off runs z3 and u1), and its static drop is 1.07% on VDD and 1.46% on VSS (release 1.6: 1.07% and 1.47%). Its layout meets the same port budgets in sign-off (z3). A metal-only fix on release 1.7 is a later release of the same macro with only the metal masks that it touches (Spare cells).

Release 1.6 replaces releases 1.3 (900 MHz) and 1.4 (1 GHz) for new integrations at 1 GHz, and for chips that already hold release 1.3. Each of its two macros is an ECO on the routed layout of the release that it replaces, with the same outline, pins, pin order, LEF and pin table, and views of the same kinds, so a chip that holds release 1.3 or 1.4 takes the matching release 1.6 macro in the same site with the same wiring. The only change is that the AXI4-Lite ``axil_arready`` falls before ``cfg_rst_n`` acts whatever the state after power-up (Resets). Releases 1.3 and 1.4 stay buildable as signed off (``make handoff-edge``, ``make handoff-grade``).

Both grades have release 1.3's function and VERSION (0x0001_0003), so software cannot tell them apart. Tell them apart by the views: the 1 GHz grade's func SDC creates ``clk`` with a period of 1000 and its Liberty views are timed at 1000 ps, and its GDS, netlist and SPEF differ from release 1.3's because it is laid out anew. Never mix the views of the two grades. The shift SDC is the same for both. Run the 1 GHz grade only with a clock of 1000 ps or longer, and the 900 MHz grade only with 1111 ps or longer.

The two-unit derivative has the same ports in the same order on each edge, the same port budgets, the same AXI4-Lite register map and VERSION (0x0001_0003), and FEATURES reads 2 (round units per direction). It differs from release 1.3 in two ways. It is larger, 201.096 x 150.930 um (30,351.4 um2 against 27,429.8 um2), so its pins stand at a wider pitch: the 1,179 south pins are spread over its 196.776 um core, one every 0.1669 um, so byte lane 31 ends at x = 178.4 um instead of 169.7 um and the east pins lie further east, and the north pins spread over 130.3 um between its macro columns. The line switch therefore needs a slice of its own for it, built from ``pins/ruhr_ime_two_units_pin_table.csv``, and the chip floorplan needs a site of its size. Its macro keeps the name ``ruhr_ime``, so a chip takes one variant, and its views must never be mixed with a one-unit release's. Like release 1.6, it lowers the AXI4-Lite readys in two hold branches of the port where releases 1.3 and 1.4 keep their value (Resets). In cycles the derivative reads 14.14 cycles per line in the 2:1 mix and 24 cycles of uncontended read latency, 15.7 ns and 26.7 ns at 900 MHz (run d17).

At 1 GHz the port budgets stay in nanoseconds as at 900 MHz (Clocks and port budgets). Your side keeps the same time at the pins: 500 ps after the edge on each host input and 500 ps before the next edge on each host output, and 420 ps on the media side, which is now half and 42% of the cycle. The 111 ps that the shorter cycle takes come out of the slice's own share, which the grade's layout meets. The AXI4-Lite port keeps its 1000 ps of a 2000 ps ``cfg_clk`` cycle. In cycles the grades are the same: 26.62 cycles per line in the 2:1 mix and 44 cycles of uncontended read latency, which at 1 GHz is 26.62 ns per line (2.40 GB/s of 64-byte lines per slice) and 44 ns.

Views
-----

``make handoff`` builds the current one-unit releases' views below, release 1.8's at 900 MHz into ``build/tag_status/handoff`` and release 1.6's at 1 GHz into ``build/power_up_1ghz/handoff``. ``make handoff-spares`` builds release 1.7's into ``build/spares/handoff``. ``make handoff-pu`` builds release 1.6's at 900 MHz into ``build/power_up/handoff``. ``make handoff-edge`` builds release 1.3's into ``build/reset_edge/handoff``, ``make handoff-grade`` release 1.4's into ``build/grade_1ghz/handoff``, ``make handoff-leakage`` release 1.2's into ``build/leakage/handoff``, ``make handoff-eco`` release 1.1's into ``build/eco/handoff`` and ``make handoff-base`` release 1.0's into ``build/flow/handoff``. Each reads every view back in a fresh session before it replaces the folder, and ``make handoff-check HANDOFF_DIR=FOLDER`` runs the same read-backs on a copy that you received. Releases 1.1 to 1.4 and 1.6 to 1.8 keep release 1.0's outline, pins and pin order: their LEF and pin table are equal to 1.0's, which each of their hand-off targets checks, so a chip floorplan built on 1.0's abstract takes any of them without change. Their GDS, netlist, SPEF and Liberty views are new. From release 1.2 on, each Liberty view carries the macro's leakage at its corner as ``cell_leakage_power`` (see Supply and power).

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Read back as
   * - ``ruhr_ime.gds``
     - Layout for the chip's GDS, with the SRAMs as black boxes
     - one top cell in KLayout, SRAM black boxes listed
   * - ``ruhr_ime.lef``
     - Abstract for placement and routing at the top level
     - read with the kit's technology LEF
   * - ``ruhr_ime_SS.lib``, ``ruhr_ime_TT.lib``, ``ruhr_ime_FF.lib``
     - Timing models for top-level timing, each written in a session of its own corner, with the die's area as the cell area
     - each alone
   * - ``ruhr_ime.v``
     - Final netlist with the scan chains, for gate-level simulation, equivalence and LVS at the top
     - linked against the cell and SRAM views
   * - ``ruhr_ime.spef``
     - Parasitics of the final layout, for flat timing
     - on the netlist, every net with loads annotated
   * - ``ruhr_ime_func.sdc``, ``ruhr_ime_shift.sdc``
     - Constraints of each mode as the layout was closed, with the budgets resolved to numbers and no outside file sourced
     - on the linked netlist, with no unmatched object
   * - ``ruhr_ime_pin_table.csv``
     - Edge, position, direction, layer, centre and size of every pin
     - compared with the layout's pins before the folder is built
   * - ``south_pin_order.txt``, ``north_pin_order.txt``
     - Pin order of each edge from west to east
     -
   * - ``ruhr_ime_spares.csv`` (release 1.7)
     - Every spare cell: instance, cell, type, group, place, orientation, clock, scan chain and position, and its tie cell and tie net
     - derived again from the final layout and compared line by line
   * - ``ruhr_ime_spares.csv`` (release 1.8)
     - As release 1.7's, with each spare free or used, and for a used spare its gate of the patch and the net on each pin
     - derived again from the final layout and compared line by line
   * - ``ruhr_ime_changed_masks.csv`` (release 1.8)
     - Every GDS layer with its shape counts in releases 1.7 and 1.8 and whether it differs
     - written by comparing the two GDS files, and fails if a layer below M1 differs
   * - ``SHA256SUMS``
     - Checksums of the files above
     -

Spare cells
~~~~~~~~~~~

Release 1.7 holds 44 spare groups on a 17 um diamond lattice, each of three NAND2, three NOR2, three inverters, an AOI21, an OAI21, two XOR2, a BUFx8 and two ``SDFHx1`` scan flip-flops, all RVT, each spare with a tie cell of its own (plan, Spare cells). Every logic cell lies within 25 um of a group that holds every type. The spare table lists them, and ``doc/spare_table.csv`` is the committed copy. Each spare's inputs are tied by its own tie net (NAND2 and OAI21 high, the others low), so a change frees a spare's pins by removing their vias from that net and rerouting it over the pins that stay tied, and brings its new nets to the freed pins. Spare gate outputs are open. The spare flip-flops are sinks of the ungated ``clk`` tree, except one flip-flop each in g33, g37, g41 and g42, which is on ``cfg_clk`` beside the AXI4-Lite port and the key loader; every spare flip-flop takes ``scan_en`` and sits in a scan chain, so a fix that uses one keeps the chains' order and adds no clock sink. Time such a fix against its neighbours, since a spare beside the round units can be up to 51 ps from the gated registers there (run record Release 1.7 spare-cell base).

Release 1.8 uses 26 of these spares: 10 in g33, 6 in g32, 4 in g28, 3 in g41, 2 in g37 and 1 in g36 (``doc/spare_table_1_8.csv``). After it, g33 has no inverter, NAND2, NOR2 or AOI21 left, g32 no NAND2 or NOR2 and g28 no NAND2, so a later fix around the AXI4-Lite port takes its spares from groups farther out: of the 678 free spares, every logic cell lies within 37.48 um of a group that still holds every type (plan, Release 1.8: STATUS bit 4 as a metal-only ECO).

The ASAP7 kit has no layout for the three SRAM masters, fakeram7_64x256 (three instances), fakeram_256x128 (one) and fakeram7_128x64 (one). ``ruhr_ime.gds`` references them but defines none of them, so you must supply their layouts before the chip's GDS is complete. The kit's Verilog for fakeram7_64x256 and fakeram7_128x64 is an empty stub, so you need behavioural models to simulate the netlist. The project's models of these two are in ``rtl/macros``. The kit's model of fakeram_256x128 ORs a write into the old word and must be corrected before use (Tools of the flow, Testbench runs by hand).

The SRAMs have typical-only Liberty, which every corner uses under a 10% derate. Every arc in the timing models that passes through an SRAM is therefore an estimate, and so are the power and drop figures below. The outputs ``axil_bresp[0]`` and ``axil_rresp[0]`` are constant, because the port answers only OKAY and SLVERR, and they have no timing arc.

Placement and bumps
-------------------

Abut the south edge to the line switch. Place the macro so that a point of the chip's bump lattice lies 20 um in from its south-west corner in both directions. The lattice has a pitch of 40 um and 16 um pads on M9, with VDD and VSS alternating as a checkerboard and VDD at that first point. Only pads that lie wholly on the macro feed it. For the one-unit macro these are the 15 below, given by the centre of each pad from the macro's south-west corner. The two-unit derivative, 150.930 um tall, takes a fourth row at y = 140 um (VSS, VDD, VSS, VDD, VSS from x = 20 to 180 um), 20 pads in all, which ``signoff/power_sources_two_units.toml`` lists as feed points.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 20
     - 60
     - 100
     - 140
     - 180
   * - 100
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 60
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The macro's M9 straps are 1.6 um wide and repeat every 8 um per net, so two straps of each net run under every pad. A pad feeds each of its two straps at three points, at its centre and 6 um north and south of it. The next row of the lattice, at y = 140 um, would reach past the north edge. The highest pads therefore end at y = 108 um, while the key table and the two write-buffer data SRAMs reach up to about 141 um.

Signals inside the macro use M1 to M7, and M8 and M9 carry only the supply.

Supply and power
----------------

The slice has one supply, VDD and VSS, at 0.63 V at the slow corner. The figures below come from sign-off runs r12 (release 1.0), l3 (release 1.2), g2 (the 1 GHz grade), d17 (the two-unit derivative) and z3 (release 1.7), with the activity of the testbench's workload run at each grade's clock. Release 1.3 (run x3) reads the same power, leakage and drop as release 1.2 to the figures given. Power is taken at the slow corner, which the locked limits set for sign-off's power analysis (SS, 0.63 V, 100 °C for the standard cells, the SRAMs at their typical-only view), and the drop at that power. The sign-off report states the corner itself: ``35.51 mW on the run test=workload, mode func, corner SS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (r12)
     - Release 1.2 (l3)
     - 1 GHz grade (g2)
     - Two units (d17)
     - Release 1.7 (z3)
   * - Static IR drop on VDD
     - 3% (18.9 mV)
     - 1.07% (6.8 mV)
     - 1.07% (6.8 mV)
     - 1.29% (8.1 mV)
     - 1.20% (7.6 mV)
     - 1.07% (6.8 mV)
   * - Static IR drop on VSS
     - 3% (18.9 mV)
     - 1.47% (9.2 mV)
     - 1.47% (9.2 mV)
     - 1.63% (10.3 mV)
     - 1.32% (8.3 mV)
     - 1.46% (9.2 mV)
   * - Power with the workload at SS (mW)
     -
     - 35.5
     - 35.3
     - 38.7
     - 41.1
     - 35.0
   * - Leakage with the workload at SS (mW)
     -
     - 0.979
     - 0.841
     - 0.847
     - 0.877
     - 0.823

The drop is the slice's own, from the bump pads to the cells. Add it to the chip's drop at the bumps, because the two share the 3% budget. The drop analysis takes the SRAMs at fixed powers of 2.5 mW for each fakeram7_64x256, 3.0 mW for the fakeram_256x128 and 1.2 mW for the fakeram7_128x64 (11.7 mW together), and at 1 GHz of 2.78, 3.33 and 1.33 mW (13.0 mW). Their models are typical-only, so all these figures are estimates.

Leakage at each corner comes from the flow's power report of the final layout, with the workload's activity at the ports (``make leakage-power``). These are flow figures, not sign-off's: the flow reads 0.015 mW more than sign-off at SS on release 1.1 (0.994 against 0.979 mW). The SRAMs have one typical view, so their 0.645 mW is the same at every corner and the TT and FF figures are estimates. Release 1.2's Liberty views carry its three figures, release 1.3's carry its own, which are the same (``make edge-power``), the 1 GHz grade's carry its own (``make grade-power``, with the workload run at 1 GHz), the derivative's carry its own (``make tu-power``), and release 1.7's carry its own (``make sp-power``, on release 1.6's workload at 900 MHz).

.. list-table::
   :header-rows: 1

   * - Leakage with the workload (mW, flow)
     - SS
     - TT
     - FF
   * - Release 1.1
     - 0.994
     - 0.685
     - 0.670
   * - Release 1.2
     - 0.852
     - 0.664
     - 0.657
   * - Release 1.3
     - 0.852
     - 0.664
     - 0.657
   * - 1 GHz grade
     - 0.858
     - 0.665
     - 0.657
   * - Two units
     - 0.893
     - 0.670
     - 0.661
   * - Release 1.7
     - 0.835
     - 0.662
     - 0.655

Clocks and port budgets
-----------------------

Drive ``cfg_clk`` from the same source as ``clk``, divided by two, with its rising edges on every second rising edge of ``clk`` at the macro's pins. The two clocks are timed as one synchronous pair, and no crossing between them has a synchronizer. Inside the macro the ``cfg_clk`` tree is delayed to the ``clk`` tree's mean latency, which keeps the crossing registers within 30 ps of each other. The constraints take the two edges as aligned at the pins, so any skew between them there comes out of the crossing paths' uncertainty of 35 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``host_*``
     - clk
     - 0 to 500
     - 0 to 500
   * - ``media_*``
     - clk
     - 0 to 420
     - 0 to 420
   * - ``axil_*``
     - cfg_clk
     - 0 to 1000
     - 0 to 1000
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - 0 to 500
     - 0 to 500
   * - ``rst_n``, ``cfg_rst_n``
     - clk, cfg_clk
     - 0 to 500, and at most one period to the first synchronizer stage with no hold check
     -

Each budget counts from the clock edge as it reaches the slice's registers, taken at the register whose arrival lies nearest the mean over all registers of its clock. An input budget of 500 ps lets your side of the path take up to 500 ps after that edge, and an output budget of 500 ps leaves your side 500 ps before the next edge. The budgets therefore assume that the registers on your side see the edge when the slice's registers do. The hand-off constraints name the reference register of each clock and hold the budgets as numbers. The constraints drive every input from a BUFx4_ASAP7_75t_R and load every output with 4 fF. In shift mode both clocks run at 10 ns and every port has a budget of 3000 ps. The 1 GHz grade has the same budgets in picoseconds against a 1000 ps ``clk`` and a 2000 ps ``cfg_clk``, and its reset inputs are bound by 1000 ps to the first synchronizer stage.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every line in flight is lost, and slot valid bits, RANGE_LOADED bits and counters are cleared. The key table is then wiped over 256 cycles, and only after that do the host and media readys rise and CORE_READY set.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - The AXI4-Lite port and the staging registers are cleared and a command in progress is abandoned. Line traffic goes on.

Either reset may be applied alone or both together, at any time. After ``rst_n`` software must load keys and ranges again. ``rst_n`` must also reset the line switch's and the media scheduler's ports that face the slice, because media tags and half-sent lines cannot be recovered from one side alone (Ruhr-IME interface specification, Reset behaviour).

Each reset acts at E, the third rising edge of its own clock after the first edge that samples its pin low. This is what each neighbour sees from release 1.3 on.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Transfers into the slice
     - Transfers out of the slice
   * - Line switch (``rst_n``)
     - ``host_req_ready`` and ``host_wdata_ready`` are low in the cycle before E, so the last request or write beat that the slice accepts is the one at the edge before E. It is lost with every line in flight. The readys rise again one ``clk`` edge after CORE_READY rises at the end of the wipe.
     - A ``host_rdata`` beat can complete at E and carries its line's data. No beat completes after E, so a line whose last beat has not completed by E is cut off.
   * - Media scheduler (``rst_n``)
     - ``media_rdata_ready`` is low in the cycle before E, so the last return beat accepted is the one at the edge before E. It is lost with its line.
     - A ``media_req`` or ``media_wdata`` handshake can complete at E and carries its request or data. None completes after E. A write line cut off at E reaches media half sent, and its request may have gone before.
   * - AXI4-Lite master (``cfg_rst_n``)
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low in the cycle before E. A write or read accepted before E gets its response only if that response completes by E. The readys rise at the third ``cfg_clk`` edge after the first that samples ``cfg_rst_n`` high.
     - A write response or read data can complete at E and is true. None completes after E until the port is out of reset.

Releases 1.0 to 1.2 lower these readys one edge later. In those releases a request, write beat, media return, write address, write data or read address can be accepted at E itself and is then dropped, with no response on the AXI4-Lite port. Their outputs behave as in release 1.3.

In releases 1.5 and 1.6 the table also holds before the first reset, whatever the state after power-up: the reset check from random start states passed every case of its 100 seeds on their RTL and on release 1.6's final netlists (Ruhr-IME verification, Release 1.6). In releases 1.3 and 1.4 one case differs, and only for the first ``cfg_rst_n`` after power-up: if the power-up state holds a read response waiting (``axil_rvalid`` high) while ``axil_arvalid`` and ``axil_rready`` are low, ``axil_arready`` can still be high at E, so a read address offered at E would be taken and then lost. With those two releases, hold ``axil_arvalid`` low from power-up until ``axil_arready`` rises after the first ``cfg_rst_n``, which an AXI4-Lite master in reset does anyway. ``axil_awready`` and ``axil_wready`` are low at E from any power-up state in every release from 1.3 on, since the write block clears its held words before it can hold a ready (design review row 71); in the reset check from random start states, releases 1.3 and 1.4 failed only on ``axil_arready``, on their RTL and on their final netlists. Release 1.6 has no such rule.

Scan
----

A capture cycle can read the key table into flip-flops, and the resets around scan are the only protection of the keys. Follow these steps.

#. After power-up, apply ``rst_n`` and wait for CORE_READY, so that the first wipe of the key table has finished.
#. Apply both resets, then raise ``scan_en``. From that edge the slice's readys and valids carry shift data: hold every valid into the slice low and ignore the slice's valids and readys until its readys rise after the last step.
#. Shift through the 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with ``clk`` and ``cfg_clk`` at up to 100 MHz and their rising edges aligned. Chain 15 holds the ``cfg_clk`` flip-flops, and no chain crosses between the clocks. No SRAM is written while ``scan_en`` is high.
#. Pull both resets low, then lower ``scan_en``, and hold the resets low for at least 8 cycles of each clock after that. The synchronizers shift with the chains, so a reset counts only from the first edge with ``scan_en`` low.
#. Release both resets and wait for CORE_READY. The wipe after ``rst_n`` clears the key table, so no key survives the session, and the readys rise only after it.

``scan_out`` is undefined while ``scan_en`` is low, and ``scan_en`` low has no effect on function.

Media scheduler
---------------

The media scheduler must keep these rules.

* Complete requests to one line in the order in which they appear on media request, so that a read sees every earlier write.
* Return each line as beat 0 and then beat 1, with no other line's beat between them. Lines may return in any order.
* Send a return only for a tag that has a media read outstanding. The slice takes, discards and counts any other return.
* Send no return after ``rst_n`` for a read issued before it. Your port that faces the slice must be reset with ``rst_n``.

The slice has 64 read tags. It reuses a tag only after both beats of its return have been accepted, and for a partial write only after the merged line has been encrypted, so at most one read is outstanding per tag. Write requests carry tag zero. Media write data follows the order of the media write requests, and a line's two beats may come before, with or after its request.

Framing, counters and key loads
-------------------------------

The slice counts the beats on host write data and on media read data by position from ``rst_n``, and checks ``last`` against that count. Beat 0 must have ``last`` clear and beat 1 must have it set. A misframed line is still taken as the two beats of the count. A misframed host write is written to media as received, or discarded if it was rejected, and a misframed media return is decrypted as received with ``host_rdata_error`` set on its beat 1, and on its beat 0 too when media beat 0 was the wrong one. Because the count runs on from ``rst_n``, one lost or extra beat misframes every later line until the next ``rst_n``. The last line that such a count forms waits for one more media beat, so its read is answered only when the next return's first beat completes it. From release 1.9 that waiting line holds back no other host read reply. In releases 1.0 to 1.8 it holds every later reply, rejected reads' included, and the front end stops once the error replies fill their queue, so apply ``rst_n`` when MEDIA_FRAMING_ERROR is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Counts
   * - 0x050
     - UNKNOWN_TAG_COUNT
     - media returns with an unknown tag
   * - 0x054
     - UNMAPPED_COUNT
     - requests that matched no range
   * - 0x058
     - INVALID_SLOT_COUNT
     - requests whose slot was not valid
   * - 0x05C
     - HOST_FRAMING_COUNT
     - misframed host write lines
   * - 0x060
     - MEDIA_FRAMING_COUNT
     - misframed media read lines, whatever their tag

The counters are 16 bits wide, saturate at 0xFFFF and are cleared by ``rst_n``. From release 1.1 (VERSION 0x0001_0001), a write to a counter's address also clears that counter, while traffic runs, and is answered OKAY; release 1.0 ignores such a write. STATUS bits 2 and 3 are set while the host and media framing counts are not zero, so a clear also acknowledges the framing error. A clear wipes the events counted between your read and the clear, so use it to acknowledge an error, and read without clearing where you need an exact count (Ruhr-IME interface specification, Clearing the counters).

LOAD_KEYS and LOAD_RANGES wait until every line accepted up to the command's first step has left the slice, and then write the key table while line traffic goes on. A word that is ready waits at most 4 ``clk`` cycles for the key table port, and the command then takes the port for one cycle, in which every line that asked for it waits. The write response therefore comes at most B = 13 ``cfg_clk`` cycles after the last of those lines has left the slice, or after the command's first step if no such line exists, whatever other traffic does. The wait for old lines has no time-out, so a write whose data never arrives holds the command until the data comes. Software must not write COMMAND again before the response, and after LOAD_KEYS it sets the slot valid with SET_VALID (Ruhr-IME interface specification, Commands).

Pin order
---------

The south edge holds 1,179 pins on M5 and M7 in turn, one every 0.159 um across the 187.002 um of the core. They run by byte lane from lane 0 at the west end to lane 31, each lane holding the ``host_wdata_data``, ``host_wdata_strb``, ``host_rdata_data``, ``media_wdata_data`` and ``media_rdata_data`` bits of its byte (33 pins), followed at the east end by the 123 request, tag, last, error and handshake pins. The north edge holds the AXI4-Lite port, the clocks, the resets and the scan pins (143 pins) between the macro columns.

The two-unit derivative keeps both orders and layers on its longer edges: one pin every 0.1669 um across its 196.776 um core on the south edge, and the north pins between its macro columns, 130.3 um apart. ``pins/ruhr_ime_two_units_pin_table.csv`` gives its positions, and ``make tu-pin-table-check`` compares the table with its layout.

The line switch is bit-sliced, so its pin order must match ``pins/south_pin_order.txt`` bit for bit. ``pins/ruhr_ime_pin_table.csv`` gives every pin's edge, position, direction, layer, centre and size, and ``make pin-table-check`` fails when the table differs from the pins of the layout. The switch owner has not yet accepted the south pin order, so it is still open.
