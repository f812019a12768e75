Integration notes
=================

Ruhr-IME is delivered as a hard macro, ``ruhr_ime``, for the ASAP7 kit. This page lists what you need to place it in the memory controller, connect it and close timing around it. The behaviour at the ports is in the Ruhr-IME interface specification.

Views
-----

``make handoff`` builds every view from the checkout and collects them in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ruhr_ime.gds``
     - Layout, with the three SRAM macros as black boxes that the kit's own views fill
   * - ``ruhr_ime.lef``
     - Abstract with pins, obstructions and the M8 and M9 supply straps
   * - ``ruhr_ime_SS.lib``, ``ruhr_ime_TT.lib``, ``ruhr_ime_FF.lib``
     - Timing models, each written in a session of its own corner
   * - ``ruhr_ime.v``
     - Final netlist, with scan chains
   * - ``ruhr_ime.spef``
     - Parasitics of the final layout
   * - ``ruhr_ime.sdc``
     - Functional constraints as the layout was closed
   * - ``south_pin_order.txt``, ``north_pin_order.txt``
     - Pin order of each edge, from west to east

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, so every figure that touches them is an estimate.

Placement and pins
------------------

The macro is a 4:3 rectangle with its long edge south. Abut the south edge to the line switch. The 1,179 south pins run by byte lane from lane 0 at the west end to lane 31, 33 pins per lane, followed at the east end by the request, tag, last, error and handshake pins, on M5 and M7. The switch is bit-sliced, so its own pin order must match ``south_pin_order.txt`` bit for bit. The AXI4-Lite port, the clocks, the resets and the scan pins are on the north edge.

Signals inside the macro use M1 to M7. M8 and M9 carry only power, and the macro's M9 straps lie under the chip's bump lattice (40 um pitch, VDD and VSS alternating, first point 20 um from the macro's south-west corner), so place the macro so that a lattice point lies 20 um in from its south-west corner in both directions. Only bump pads that lie wholly on the macro feed it.

Clocks
------

Drive ``cfg_clk`` from the same source as ``clk``, divided by two, with their rising edges aligned at the macro's pins. The two are timed as one synchronous pair and no crossing between them has a synchronizer. Inside the macro both trees have the same insertion delay, so the crossing registers see less than 30 ps of skew between them. You need to keep the two clocks' arrival at the macro's pins matched to the same degree.

The port budgets (500 ps on the host side, 420 ps on the media side, 1000 ps on AXI4-Lite) count from the mean clock arrival at the registers inside the macro, which the Liberty views carry.

Resets and scan
---------------

* Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles.
* ``rst_n`` must also reset the line switch's and the media scheduler's ports that face the slice, because media tags and half-sent lines cannot be recovered from one side alone.
* After ``rst_n`` the slice wipes its key table for 256 cycles before any port becomes ready. Software must load keys and ranges again afterwards.
* Apply both resets before entering scan and after leaving it, and hold scan entry until the wipe of the first ``rst_n`` has finished (CORE_READY set). A capture cycle can read the key table, so this is the only protection of the keys against scan.
* The 16 scan chains shift at 100 MHz. Chain 15 holds the ``cfg_clk`` flip-flops, so no chain crosses between the clocks.

Media scheduler
---------------

The media scheduler must complete requests to one line in the order in which they appear on media request, and must return the two beats of a line back to back. It must not make its acceptance of media requests depend on the slice taking its read data, and it must not send a return for a tag that has no media read outstanding, except after ``rst_n``, which clears both sides.

Power
-----

For static IR analysis the SRAMs are taken at 2.5 mW for each 64x256, 3.0 mW for the 256x128 and 1.2 mW for the 128x64. The slice's own drop must be added to the chip's drop at the bumps, so the two levels share the 3% budget.
