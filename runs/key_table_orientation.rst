Key table orientation
=====================

The first floorplan stood the key table turned by 90 degrees on the north edge, pins facing south, as the architecture's floorplan asks. The clock tree and global routing passed on that layout (zero overflow after the router's own passes, SS setup +16.6 ps and FF hold +15.0 ps at global route), but detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_key_table.u_key_ram.u_macro/addr_in[0].
   ... 267 pins of u_key_table.u_key_ram.u_macro without an access point

Turned, the macro's pins stand off the M4 track grid in y. With the macro moved onto the grid in a scratch copy, the route ended with 604 violations, all on M4 along the table's south edge, 267 of them shorts to VDD and VSS. Turning the macro also turns its M4 supply stripes, which then run beside the signal pins and leave no legal way in.

The architecture allows for this outcome, so the key table now stands unturned (R0) on the north edge, pins facing west, with its pins snapped to the M4 tracks. The next run (build r2, commit 0dca5f0) routed with no router violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Key table
     - Detailed route
     - SS setup WNS
     - FF hold WNS
   * - r1
     - R90, pins south
     - stopped, DRT-0073 on 267 pins
     - +16.6 ps (global route)
     - +15.0 ps (global route)
   * - r2
     - R0, pins west
     - 0 violations
     - +22.3 ps
     - +15.1 ps

The r2 timing figures are the flow's own, after its extraction.
