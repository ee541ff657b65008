==============================================
Run 001: first synthesis and placement of esc
==============================================

Commit 3bc1c6b (RTL of ac9c8d6 with eight windows), ``make place`` on 8 threads. ORFS synthesis
with ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc`` and an empty ``ADDER_MAP_FILE``, flat, then our own
floorplan, grid, global placement with scan stitching, repair_design and detailed placement. No
repair_timing ran.

Synthesis gave 64,607 cells (7,465 flops, 0.449 mm2 of standard cells) against about 39,000
planned. A hierarchical side run with the same settings put about 2,900 cells in each mapping
window and 14,300 in ``dc_unit``. We set ``WINDOWS`` to 6 for the next runs, the allowed count
nearest the planned size.

The die came out 2574.16 x 1732.64 um (core 2533.68 x 1689.12 um, 1.50:1), 46.0% at the
floorplan and 54.2% after placement, with 79,458 placed cells and 35,410 taps. repair_design added
13,773 buffers.

.. list-table:: Timing at placement (ss setup, ff hold, ideal clocks)
   :header-rows: 1

   * - mode
     - clock
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - func
     - clk_core
     - -4.791 / -456.2 (473 endpoints)
     - +0.053
   * - func
     - rx_clk0..3
     - +5.89 to +5.95
     - +0.105 to +0.174
   * - func
     - tx_clk
     - +0.758
     - -1.666 (20 endpoints)
   * - shift
     - clk_core
     - +9.717
     - +0.053

The worst clk_core path, from the tool's report::

    Startpoint: transmit[0].u_buffer.u_adopt_sync.q$_DFF_P_
    Endpoint: thread[0].u_thread.frame_good$_DFF_PN0_
     ... 30 wire buffers between the port strip and the central band ...
                                    -4.79   slack (VIOLATED)

Of the 473 failing endpoints, 405 were mapping-window result registers whose path started at a
thread's register-bus address: the window compare used the window registers' next values, so every
thread's register write fed every compare. Thirty were the arbiter's host read data from SRAM port
0, whose pins face the core edge, 700 um from the arbiter, in the half cycle after the falling
edge. About 27 were thread registers fed in the same cycle by the transmit-reset indication from the
port strip on the west edge.

Fixes for the next run: the window compare reads the stored registers and is split over two cycles
(map_window); the SRAM wrappers capture port-0 read data at the macro and the arbiter registers the
granted port-0 access before the pins; dg_thread registers its inputs from the port strip. The MII
output hold misses are against the -2 ns minimum output delay with ideal clocks and are left to the
clock tree and hold repair.
