=====================================================
Run 014: the closure flow to global routing
=====================================================

The flow of 82bf9ce (prefix mapping, fixed outline, met4 straps at 108.56 um, setup repair margin
0.3 ns at placement, one repeater on clk_core's root wire, tx_clk leaves balanced), run stage by
stage with make in a clone (build/expB) from its synthesis and floorplan, ``NUM_CORES`` 4 for
placement and 10 for the tree and global routing. It stops at global routing: the overflow left
there is too much to start detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 1,134
     - 47,038 cells, 25 maj3 (310 in run 011)
   * - floorplan
     - 20
     - die 2,572.32 x 1,732.64 um, 46.2% starting utilization
   * - global placement
     - 177
     - routability mode, not timing-driven
   * - placement
     - 815
     - setup +0.108 ns at ss, 0 failing (run 011: -1.774 ns, 62); 62,844 cells
   * - clock trees and repair
     - 369 + 67
     - clk_core tree of 274 nodes, 3.116 to 4.243 ns before balancing, 3.924 to 4.165 ns after
       752 delay cells; two tx_clk registers on inner buffers got their own clkbuf_2, and the
       26 tx_clk leaves ended 1.719 to 1.899 ns (placement parasitics, ss)
   * - global routing and repair
     - 2,263
     - overflow 4,236; setup -2.32 ns before repair and -0.24 ns after (TNS -1.18 ns), hold
       +0.02 ns

Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            460879        252617           54.81%             4 /  0 / 1704
    met2            532059        300330           56.45%             1 /  3 /  613
    met3            539945        269537           49.92%             4 /  1 / 1723
    met4            378474        143484           37.91%             1 /  2 /  196
    Total          1911357        965968           50.54%            10 /  6 / 4236

The demand is 3% below run 011's with its own grid, but the overflow sits in one place. Of the
4,080 tracks that the congestion report lists by location, 3,732 (91%) lie between x = 750 and
1,500 um over the whole height of the central band, from the south SRAM row's top to the north row's bottom: the
arbiter, the windows and threads 2 and 3, at the mouths of the gaps between bank[0] and bank[1]
and between bank[2] and bank[3]. The nets named there are mostly repair and fanout buffers' nets,
then the arbiter's, the windows' and the threads'. The DC unit, where run 011's overflow was
second worst, has almost none. Each macro turns its port-0 face (din0, dout0, wmask0: 68 pins)
to the edge channel, so the arbiter's port-0 wiring to six macros runs through those gaps.

Setup after repair at global routing misses the issue's +0.1 ns by 0.34 ns, on the threads'
register read (treg_addr to u_regs.treg_rdata), the same path as after placement.

Not run: detailed routing, extraction, the ECO stage and sign-off. The constant-net fix of 355ec97
came after this run's placement, so its 34 tie-fed nets are still buffered.
