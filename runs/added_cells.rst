Cells added after placement and the hold margin (r4, r7 to r11)
===============================================================

The back end of r4 (two round units) took the design from 61,128 placed to 71,245 routed standard cells. ``make added-cells`` (flow/added_cells.tcl) compares the placed and the final database and sorts every added cell into a class. A hold buffer's class follows from the endpoints in its fan-out and, for register data pins, the startpoints of its fan-in.

Classes at two round units (r4)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Hold buffers, scan shift (SI pins)
     - 6,944
     - 545.8
   * - Hold buffers, port inputs
     - 2,177
     - 198.6
   * - Hold buffers, register to register
     - 258
     - 19.8
   * - Hold buffers, SRAM inputs
     - 202
     - 14.8
   * - Clock tree
     - 828
     - 158.8
   * - Setup rebuffering and rebuilt logic
     - 929
     - 101.6
   * - Design-rule repair
     - 3
     - 0.4
   * - Removed by setup repair
     - -1,224
     - -113.6

Hold buffers were 84% of the added cells, and the shift paths took 72% of them.

Flow against sign-off hold
--------------------------

The flow's hold slack at FF was compared with sign-off's on the same endpoints of r4 (sign-off's 300 worst and the 100 worst of each class, func and shift mode). A positive difference means that the flow reads more slack than sign-off.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean (ps)
     - Most optimistic (ps)
   * - Scan shift
     - 295
     - +0.61
     - +1.73
   * - Register to register
     - 100
     - +0.80
     - +4.05
   * - SRAM inputs
     - 100
     - +2.22
     - +3.32
   * - Clock gate enables
     - 93
     - +2.33
     - +5.61
   * - Port inputs
     - 100
     - -2.29
     - +1.44

Over all 28,590 endpoints of the func mode the flow is at most 4.8 ps more optimistic wherever it reads under 60 ps; the larger differences lie on paths with 56 ps or more at sign-off. Parasitics explain the internal differences: with sign-off's SPEF the internal endpoints agree to within 0.54 ps. Sign-off extracts all corners with the flow's rules plus via resistance, so the minimum-RC fast corner that the 15 ps margin was set for does not exist. The margin is now 5 ps.

Cause of the shift-path buffers
-------------------------------

The chains were stitched by location after global placement, before the clock tree existed. At one round unit 7,781 of the 12,086 chain links joined flops on two different leaf nets. A link within one leaf shares the whole tree up to the leaf, so reconvergence takes back nearly all skew, and such links met a 15 ps margin without buffers (median +26.7 ps at the clock tree stage, r7). A link between leaves carries their skew, and half of those links got a hold buffer.

The clock tree stage now relinks every chain leaf net by leaf net (flow/scan_reorder.tcl): each chain keeps its flops, the leaves are visited nearest first from scan_in and each leaf's flops in turn. Links between leaves fell to 1,126.

Runs at one round unit
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Routed cells
     - Hold buffers (shift, SRAM, register, port)
     - Clock tree
     - Setup SS / hold FF, flow (ps)
   * - r7
     - unit regions, margin 15 ps
     - 50,678
     - 60,444
     - 8,699 (6,261, 200, 253, 1,982)
     - 1,345
     - +28.2 / +15.1
   * - r8
     - chains linked by clock leaf
     - 51,011
     - 56,033
     - 4,169 (1,248, 228, 742, 1,950)
     - 752
     - +30.3 / +15.3
   * - r10
     - RTL with framing and key wait
     - 50,967
     - 56,867
     - 4,895 (1,438, 586, 589, 2,280)
     - 1,147
     - +29.8 / +15.3
   * - r11
     - hold margin 5 ps
     - 50,967
     - 55,246
     - 3,285 (812, 507, 248, 1,718)
     - 1,147
     - +34.6 / +7.8

r8 also took the FEATURES register (commit e28097f), so its placed count differs from r7's by 333 cells. The remaining hold buffers sit mostly on port inputs. They follow from the input budget, a minimum delay of 0 at the mean clock arrival, captured by registers that the tree reaches up to 25 ps later. The clock check of sign-off holds port registers to the mean arrival, so no clock lead is used on them.

A rejected idea (r9)
--------------------

The platform bars the HB delay cells with all fractional drives. Freeing HB1xp67 to HB4xp67 for hold repair alone, on the RTL and flow of r10, gave 4,720 hold buffers against 4,895 (3,967 of them HB1xp67), with the same timing, so the cells stay barred.

Not checked
-----------

The r4 comparison covers FF only; the TT corner is not repaired by the flow. The scan shift simulation ran on r11's successors, not on r8.
