First full sign-off
===================

The first whole sign-off run (``signoff run signoff/ruhr_ime.toml -j 8``) judged the r2 layout at commit 0dca5f0 and took about 25 minutes, most of it in the clocks check (1,375 s). Its verdict was SIGNOFF FAIL with 23 checks passed and six failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: axil_bresp[0], axil_rresp[0]
           fail unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], host_wdata_last and 1 more
   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
   ERROR mutants      with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it
   FAIL  ir           drop/VDD: 9.1546 % (at most 3), 57.7 mV at u_write_buffer.u_wbuf_odd_ram.u_macro
                      drop/VSS: 7.7049 % (at most 3), 48.5 mV at u_write_buffer.u_wbuf_enable_ram.u_macro
   FAIL  drc          rule/M7.W.2: 30 of 'Max. horizontal width of M7 : 640nm'
                      rule/V6.S.1-2-3: 303 of 'Min. spacing between V6 : 45nm'
   ERROR record       runs/signoff.csv has no row for ruhr_ime

Timing, clocks, electrical, gate simulation, equivalence, LVS, routing and the goals passed. The main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +46.7 / +209.2 / +287.2 ps
   * - Hold slack, func, SS / TT / FF
     - +32.7 / +22.5 / +14.7 ps
   * - Clock latency (SS), skew, port skew
     - 289 ps, 32 ps, 18 ps
   * - clk and cfg_clk mean arrival at SS
     - 289.0 and 281.1 ps
   * - Clock-pin slew at TT
     - 30.5 ps (limit 60)
   * - Placed cells, utilization
     - 71,644, 61.6%
   * - Power (workload, SS)
     - 39.6 mW, of which 24.6 mW in the SRAMs
   * - Coverage, lines and branches
     - 99.2% and 99.0%
   * - cycles_per_line, read_latency_cycles
     - 14.1 and 24

Causes and fixes:

* structure: the AXI4-Lite port answers only OKAY and SLVERR, so bit 0 of both responses is constant, and the specification leaves address bits 1:0 and both ``last`` inputs unused. Each is now listed under ``[[allow]]`` with that reason.
* crossings: the entry for shift mode matched nothing, because sign-off does not search a mode that only shifts. It was removed.
* ir: the M6 straps reached M9 through only 48 via stacks on VDD. The other net's M8 straps blocked most stack sites. The grid now has M7 straps and joins each layer to the next (675 V6 and 450 V7 via arrays on VDD). The sign-off drop analysis, rerun by hand with this run's power on the new layout (build r3), read 1.21% on VDD and 1.32% on VSS. That rerun is an estimate until the next whole run.
* drc: both rules came from the same M6 to M9 stacks, whose M7 pads were as wide as the M9 straps and whose V6 cuts were packed at pdngen's default pitch. The stacks are gone, and M6 to M7 now has a 0.078 um cut pitch.
* mutants: the testbench fails on the flattened RTL in Verilator although it passes on the RTL and on both netlists (gatesim 22 of 22). This is being investigated; see the pending list.
* record: the table is written by the first run with ``--record``.
