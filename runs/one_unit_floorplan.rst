One round unit: outline and unit regions (r6, r7)
=================================================

At ROUND_UNITS = 1 one encrypt unit and one decrypt unit serve both byte-lane halves. Run r6 built the slice at that size with the flow as it stood for two units (commit 6eed2a5, ``make place BUILD=build/ru1a``). Run r7 added a region for each unit (flow/unit_regions.tcl, committed in 7b91ceb) on the same RTL and took the layout to GDS.

Outline
-------

Synthesis gave 7,349.6 um2 of cells, which with 6,433.9 um2 of macros at 53% gives a core of 186.95 x 139.05 um and a die of 191.27 x 143.37 um (27,422 um2). The specification's goal is at most 27,800 um2. With the last-flag checks, FEATURES and the bounded key wait (run r10) the cells grew to 7,355.6 um2 and the die to 191.32 x 143.37 um (27,430 um2).

Unit placement
--------------

Without regions the placer put the encrypt unit's registers around x = 65 um, y = 103 um, 30 um west of the centre line and west of the key table, and the decrypt unit's around x = 79 um, y = 27 um. The round-loop paths were the worst in the design.

r7 fences each unit with the logic that serves it alone. A cell joins a unit when every load of its outputs is already in the unit, so the S-boxes, MixColumns, key schedule and the load multiplexers follow the unit's registers. Each box is 80 um wide, centred on the line between the macro columns (x = 95.6 um), and as tall as the unit's cells need at the placement density. The encrypt box lies directly under the key table and the decrypt box under it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Box (um)
   * - Encrypt
     - 6,632
     - 698
     - 1,015.9
     - 55.62, 32.57 to 135.62, 54.17
   * - Decrypt
     - 6,381
     - 698
     - 951.6
     - 55.62, 12.32 to 135.62, 32.57

.. list-table::
   :header-rows: 1

   * - Figure (placement, SS, estimated wires)
     - r6, no regions
     - r7, unit regions
   * - WNS (ps)
     - +48.1
     - +68.9
   * - Round-loop group (ps)
     - +48.1
     - +73.9
   * - Hold (ps, ideal clocks)
     - +22.5
     - +27.2
   * - Placed cells
     - 51,032
     - 50,678
   * - Utilization
     - 58.2%
     - 58.1%

r7 routed with no violation. The flow read +28.2 ps of setup at SS and +15.1 ps of hold at FF on the final layout, and ``signoff run --only slack`` read +34.7 ps and +14.9 ps.

Lane paths
----------

Placement now reports the worst setup path into each unit from registers west and east of the centre line (reports/place_lane_paths.rpt). On the RTL of run r10:

.. list-table::
   :header-rows: 1

   * - Unit
     - From the west half (ps)
     - From the east half (ps)
   * - Encrypt
     - +292.4
     - +244.5
   * - Decrypt
     - +411.7
     - +131.4

Every bus beat lands in a port register first, so no path runs from a port through a lane multiplexer into a unit. The tightest path into the decrypt unit is a multiplexer select from the read return's control registers.

Not checked
-----------

r6 stopped at placement. The region width of 80 um was chosen to leave the south band below y = 12 um to the port registers and was not varied.
