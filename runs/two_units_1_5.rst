Release 1.5 two-unit derivative
===============================

Release 1.5 is ``ruhr_ime_two_units``: release 1.3's function with two encrypt and two decrypt round units (``ROUND_UNITS = 2``), laid out anew at 900 MHz in an outline of its own (implementation plan, Two-unit derivative). ``make tu-layout`` builds it in ``build/two_units`` from release 1.3's patched sources with the derivative's two patches, runs release 1.0's stage scripts with the settings file ``flow/two_units.tcl``, repairs hold on the routed layout, and ends with release 1.2's threshold swap. Sign-off run d17 gave SIGNOFF PASS with its figures recorded.

What changed for the derivative
-------------------------------

* ``eco/two_units_rtl.patch`` sets the top's default ``ROUND_UNITS`` to 2. ``eco/two_units_ready_rtl.patch`` lowers the AXI4-Lite readys in two hold branches (design review row 69, from run d5 below). VERSION stays 0x0001_0003.
* The region script can put a unit in the west or east half, midway between its macro column and the key table, and stops if a region leaves less than ``unit_region_clearance`` of rows beside the halos. The lane-path report gives each unit's own loop and no longer stops on a unit that takes nothing from the far half.
* The tree stage takes optional clustering options (``clock_tree_options``), a position for the SRAM clock buffers (``sram_buffer_share``) and an aim for the ``cfg_clk`` tree at the crossing registers (``cfg_clk_aim``). Its chain reorder follows a chain link through buffers that placement's repair put on it.
* A new stage, ``flow/hold_eco.tcl``, repairs the routed layout with the SDC read after OpenROAD's parasitics.
* The clock measurement fails above ``CLOCK_SINK_SLEW_LIMIT_PS`` where that is set (48 ps for the derivative), and leaves port paths out of the crossing skew, since they pair a register with a port budget's reference register.

None of the one-unit builds takes a new setting. After the region, lane-path and tree edits, ``make layout eco-layout leakage-layout edge-layout grade-layout`` reran placement and the tree stages of release 1.0 and the grade and gave all five earlier final DEFs byte for byte (run b3, and run b4 after the chain and SRAM-buffer edits; SHA-256 against the DEFs of r27).

Function
--------

The locked testbench runs through the derivative's configuration (``design_two_units.json``, the patched copy in ``build/two_units/src`` at 1.111 and 2.222 ns). On the final RTL (run d10, ``make tu-function``) the twelve runs pass and print ``FIGURE round_units 2``, 14.14 cycles per line and 24 cycles of read latency, coverage is 99.47% of lines and 99.06% of branches, and the mutant check catches 29 of 30 (one more proved equivalent) and 20 of 20. d1, on the first RTL without the ready patch, read the same.

Mutant 13 survives: bit 2 of encrypt unit 0's ``round_tag`` register inverted. It is release 1.0's mutant 11 in unit 0. The tag passes that register once a round, ten times a block, so the inversion cancels before ``done_tag`` is read, and every reader of an encrypt unit's tag looks at it only with ``done_valid``. A scratch investigation (outside the repository) ran the twelve tests on a copy with only that bit inverted, in the simulator with seeds 1 to 3 and in Verilator, and all passed, and a monitor counted 1,000 results of unit 0 with the bit set and none with a wrong tag. Sign-off's own proof stopped undecided after 8 frames. Release 1.6 committed the unit-level proof: ``make mutant-proofs``, which ``make signoff`` runs, proves the encrypt unit with the inversion equal to the original from the first reset, ``done_tag`` and ``done_block`` compared while ``done_valid`` is high, and ``make mutant-proofs-negative`` sees the same comparison fail on copies in which the inversion reaches ``done_tag`` (design review row 74). No test is added, since none can catch it.

The reset-edge check at two units (``make tu-reset-edge``) passed 480 of 480 cases on both RTLs (d3, d10). The unit testbenches in the derivative's copy (``make tu-unit-tests``, d4 and d10) passed: the core at two units 34,895 checks in the simulator and 35,575 in Verilator at 13.91 cycles per line against 16, the round unit 679, the key table 151, the status unit 187.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - a1 (d2), first RTL
     - a3 (d14), final
   * - Synthesis: cells, cell area
     - 56,447, 8,842.3 um2
     - 56,269, 8,856.0 um2
   * - Placement, ideal clocks (flow): setup, round loop, hold
     - +14.5, +56.2, +28.1
     - +18.6, +45.0, +23.2
   * - After the tree (flow): setup SS, hold FF
     - +34.6, +7.1
     - +36.9, +7.7
   * - Global routes after repair (flow), overflow 0
     - not kept
     - +33.3, +8.8
   * - Routed, layout tool's extraction (flow), 0 router markers
     - +31.1, +6.7
     - +32.4, +7.4
   * - Hold repair, OpenROAD's extraction ahead of the SDC (flow)
     - no such stage
     - +41.2, +9.3 before; +32.4, +9.5 after
   * - After the threshold swap (flow)
     - +10.0, +9.2
     - +10.0, +9.4
   * - Sign-off
     - d5: +9.0, +8.3, gate simulation failed
     - d17: +10.4, +9.4, SIGNOFF PASS

a1 reached GDS in one pass once the tree stage's chain reorder followed a buffer that placement's repair had put on one chain link (``first_tweak[117]``, which feeds both decrypt units). Sign-off d5 passed 28 checks and failed two: the record, which d17 writes, and gate simulation. From seed 1's random power-up state ``axil_arready`` was high at the edge at which ``cfg_rst_n`` acts, in 11 of the 12 tests; seeds 2 and 3 and the all-ones start passed. The ready patch of design review row 69 followed.

a2 (d10, d12) was a1's flow on the patched RTL. Its swap stage stopped on -3.0 ps of hold at FF on host write data inputs into ``u_host_port.u_wdata_buffer.beat0_data``, which the routing stage had read at +9.6 ps. The routing stage takes the port budgets' reference register when it reads the SDC, on estimated wires; read after OpenROAD's parasitics, the SDC takes another register, 13 ps earlier at FF, as sign-off does. In a session of FF alone both extractions read -2.3 ps, so the gap is the reference, not the extraction. The hold repair stage was added and took the layout from -3.0 to +9.6 ps. The clock measurement then failed at SS twice: the crossing skew read 30.3 ps against 30 (``u_cfg_reset_sync.rst`` to ``u_front_end.state[1]``), and the key table's and even write buffer's clock pins read 51.7 and 50.3 ps against the plan's 48 ps, where three SRAM clock buffers hung on one leaf net with 175 um of wire and two of them stood 48 um from their pins.

a3 changed the tree stage alone. The ``cfg_clk`` tree aims at the middle of the crossing clk registers (d13: crossing 17.3 ps) and the SRAM buffers take nearer tree nets with a wire weight of 0.6 ps/um. The even write buffer still read 51.9 ps, since the corner between it and the key table holds few clk registers and its buffer stood 49 um from its pin, so each SRAM buffer now stands 85% of the way from its net to its pin (d14: 39.3 ps). d14's crossing figure then read -35.6 ps on a path from ``axil_rvalid`` to ``scan_out[15]``, whose capture pin is the clk port budget's reference register, not a crossing register; with port paths left out (d16) the largest crossing skew is 23.1 ps. d14's layout is the final one.

.. image:: ../doc/images/layout_two_units.png
   :width: 480
   :alt: The two-unit derivative's final layout, cells coloured by unit

The picture (``make picture-two-units``) shows the four regions: decrypt (blue) beside the key table and encrypt (red) below it in each half, the write encrypt and merge logic (light green) around them, the host and media ports along the south edge. The placer put the front end and hazard queue (pink) in the north-east, between the key table and the odd write buffer, rather than by the request pins in the south-east. Regions of a3 (placement log): decrypt_0 x 45.79 to 81.79, y 65.88 to 106.38 um (5,459 cells, 854.1 um2), encrypt_0 y 22.95 to 65.88 um (6,057 cells, 907.9 um2), and the east pair at x 119.29 to 155.29 um (5,460 and 6,043 cells).

Worst paths by class
--------------------

Worst setup path at SS in each class from sign-off's table (``scripts/path_classes.py build/signoff/d17/timing/func/SS/sta.tsv``), beside release 1.3 (x3) at one unit. The table holds no SRAM output's worst path, so that class reads high; the flow's worst path out of each SRAM is given below.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - d17 (ps)
     - x3 (ps)
   * - Round loop
     - 4,160
     - +10.4
     - +11.7
   * - Key expansion
     - 280
     - +11.7
     - +13.0
   * - Clock-gate enables
     - 99
     - +14.6
     - +20.3
   * - Key table SRAM inputs
     - 138
     - +16.2
     - +9.5
   * - Other SRAM inputs
     - 766
     - +12.6
     - +14.1
   * - Reset inputs (one-period bound)
     - 2
     - +233.6
     - +194.1
   * - ``host_rdata_ready``
     - 276
     - +13.5
     - +11.0
   * - Other input ports
     - 1,358
     - +14.2
     - +11.3
   * - Output ports
     - 629
     - +204.1
     - +215.7
   * - AXI4-Lite port registers
     - 939
     - +257.8
     - +244.1
   * - Other ``clk`` registers
     - 20,267
     - +11.3
     - +10.1

Each unit's own loop at SS in d17: decrypt_0 +10.4, decrypt_1 +10.9, encrypt_1 +11.1, encrypt_0 +14.5 ps. Before the swap, at placement, they read +60.5, +45.0, +79.7 and +72.4 ps (flow). The swap brought every class down to its 10 ps floor, as in releases 1.2 to 1.4. Hold is +9.4 ps at FF, +15.5 ps at TT and +27.2 ps at SS, the same in func and shift. Worst hold at FF in func by class (``scripts/path_classes.py --check hold``): round loop +9.6, key expansion +9.6, clock-gate enables +101.0, key table SRAM inputs +33.5, other SRAM inputs +18.4, SRAM outputs +140.7, ``host_rdata_ready`` +35.7, other input ports +10.3, output ports +42.9, AXI4-Lite port registers +12.5, other ``clk`` registers +9.4 ps.

The flow's worst setup path out of each SRAM on the final layout at SS (``make tu-sram-paths``, OpenROAD's parasitics): the key table +326.3 ps, the read tracker +227.1 ps, the even and odd write buffers +706.9 and +716.1 ps, the enable memory +739.0 ps. The key table's read data into each decrypt unit's first load, which the plan watched, reads +326.3 ps into decrypt_0 and +358.3 ps into decrypt_1.

Threshold flavours
------------------

The swap (13 batches from 400 to 12 ps) changed 6,485 masters and moved no cell. By class (``make tu-census``):

.. list-table::
   :header-rows: 1

   * - Cells
     - SLVT before
     - LVT before
     - SLVT after
     - LVT after
     - RVT after
   * - Logic
     - 2,047
     - 5,461
     - 255
     - 1,692
     - 46,075
   * - Scan flops
     - 340
     - 461
     - 202
     - 327
     - 13,001
   * - Clock tree (kept)
     - 0
     - 1,064
     - 0
     - 1,064
     - 99
   * - Hold and port buffers
     - 2
     - 6
     - 1
     - 0
     - 3,648
   * - All, of 66,364
     - 2,389 (3.60%)
     - 6,992
     - 458 (0.69%)
     - 3,083
     - 62,823

By unit (``make tu-units``; the two encrypt and the two decrypt units are counted together):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT, LVT before
     - SLVT, LVT after
   * - Round encrypt (2)
     - 11,464
     - 503, 1,586
     - 146, 626
   * - Round decrypt (2)
     - 12,231
     - 483, 1,939
     - 174, 888
   * - Key table logic
     - 2,599
     - 240, 435
     - 77, 236
   * - Host port
     - 7,277
     - 208, 841
     - 9, 28
   * - Front end, hazards
     - 6,517
     - 360, 323
     - 17, 68
   * - Other units
     - 25,309
     - 595, 802
     - 35, 173

Clock trees, power and IR drop
------------------------------

The ``clk`` tree has 886 leaf buffers for 13,039 registers (release 1.0: 838 for 11,644), with leaves of at most 20 sinks; the ``cfg_clk`` tree took six delay buffers. The own clock measurement at SS (``make tu-clock-report``): ``clk`` latency 253.0 to 300.5 ps, mean 273.4 ps, ``cfg_clk`` mean 290.9 ps, largest crossing skew 23.1 ps, port registers within 19.8 ps of their mean, the slowest register or SRAM clock pin 39.3 ps (the plan's bound 48 ps). Sign-off reads the clock-pin slew at TT as 30.7 ps against 60 ps, and the port skew as 19.8 ps against 55.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - d17
     - Release 1.3 (x3)
   * - Power at the workload, SS (mW)
     - 41.15 (macros 24.63)
     - 35.28 (macros 24.55)
   * - Leakage at the workload, SS (mW)
     - 0.8766
     - 0.8406
   * - Static IR drop, VDD and VSS
     - 1.20%, 1.32% (20 pads)
     - 1.07%, 1.47% (15 pads)

The plan expected 46 to 56 mW; the macros' power barely grew (24.63 against 24.55 mW), since most of it is charged per clock edge, and the cells' power grew from about 10.7 to 16.5 mW. Leakage grew by 4.3%, just under the plan's 0.88 to 0.92 mW, since the swap left 0.69% SLVT. The drop fell below release 1.3's on VSS with five more pads. The flow's leakage with the workload, which the Liberty views carry, is 0.8934 mW at SS, 0.6697 mW at TT and 0.6609 mW at FF.

Own checks and hand-off
-----------------------

On the final layout (run d20, ``make own-checks-two-units``): scan shift through all 16 chains (15 of 869 or 870 ``clk`` flops and one of 491 ``cfg_clk`` flops), the four-state check on the RTL and both netlists, the floorplan check on the placed and final layouts (53.0% at the floorplan, 4:3, macros, 1,179 and 143 pins in release 1.0's order, layers, chains), the threshold share and utilization (0.69% SLVT, 59.9% after routing), the pin table and the feed points against the layout, and equivalence of the final netlist with the derivative's RTL. ``make handoff-two-units`` (d19) wrote and read back every view: the LEF (201.096 x 150.930 um, 1,322 signal pins), the three Liberty views with the layout's leakage, the netlist (66,470 instances), the SPEF, both SDC files and the GDS with its three SRAM black boxes.

Checks that were seen to fail on a bad input: the clock measurement with a 40 ps sink limit (44.7 ps on d2's layout, "over the plan's 40.0 ps") and with a crossing limit of 20 ps (23.1 ps, on the final layout), the region script with 48 um regions ("leave less than 7.0 um of rows beside the halos"), and the feed-point check with release 1.0's file in place of the derivative's.

Release run
-----------

From a clean checkout of d3cdd2b with an empty build folder, ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_RUN_THREADS=7`` (run r33) rebuilt the six layouts, with the five earlier final DEFs byte-identical to r27's and the derivative's to d14's, and ran ``signoff run --release`` on each configuration, two at a time: SIGNOFF PASS on releases 1.0 (29 checks), 1.1, 1.2, 1.3, 1.4 and 1.5 (30 checks each, the record included, so every recorded figure repeated). Every own check passed, with release 1.1's reset-edge record, the swap stop check, release 1.3's negative reset-edge run and the derivative's reset-edge check and unit testbenches. It ended with exit 0 in 126 minutes. Commit 3fac54c, the release, differs from d3cdd2b only in CI's step list, help texts and documents.

What is open
------------

* The line switch needs a slice of its own for the derivative's pin positions, and its owner has not accepted them, as for release 1.0's order.
* Mutant 13 survives, as above.
* Releases 1.3 and 1.4 keep the AXI4-Lite hold branches of row 69. Their gate simulations passed, but a power-up state like d5's would show a ready high at the acting edge of the first ``cfg_rst_n``.
* The round-unit figures in the unit report lump the two units of each direction together.
