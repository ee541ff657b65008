===========================================================
Run 010: electrical repair at global routing, antenna diodes
===========================================================

Run 010 was the first ``make signoff`` from a clean checkout with the changes that followed run
009: electrical repair on global-route parasitics, the ``scan_en`` tree repaired without its case
value, and antenna diodes put in at global routing (``repair_antennas -iterations 5
-ratio_margin 30``) so that the detailed router routes them in its own rounds. It was started on
39b9fa1 with ``make signoff NUM_CORES=11 SIGNOFF_JOBS=8`` and stopped in its global-routing stage.
It did not reach detailed routing. Its logs were in the build folder of a machine that has since
been replaced, so the figures below are those noted while it ran.

Up to the tree
==============

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 196
     - as run 009
   * - floorplan
     - 14
     - as run 009
   * - global placement
     - 179
     - routability mode
   * - placement
     - 681
     - setup -1.78 ns, TNS -16.19 ns
   * - clock trees and repair
     - 578 + 55
     - 979 balancing cells; clk_core nodes 2.79 to 4.22 ns before balancing, 4.32 ns after; TNS
       -15.62 ns after repair

Global routing and its repair
=============================

Global routing left 2,354 tracks of overflow (met1 587, met2 464, met3 1,039, met4 264) and 8.64 M
um of wire, with TNS -197 ns on its parasitics. ``repair_design`` then mended 415 slew and 21
capacitance violations (335 buffers, 273 cells resized), ``repair_timing`` took setup from -3.284
to -2.117 ns (TNS -37.6 ns, 70 endpoints), and hold repair left +0.101 ns with 108 buffers.
Against run 009 (-3.86 ns, TNS -87.1 ns after repair at global routing) the electrical repair
halved the total miss.

The antenna step in the same process flagged 1,390 nets and put in 698 jumpers on 594 nets and
5,845 diodes in its first round. Its reroute of the changed nets then stayed in the maze router for
over 47 minutes (gdb: ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``), and the run was stopped. Read back from run 009's global
route in a process of its own (trial, 4 threads), all five rounds had taken 222 s, placed 9,230
diodes and left 54 of 1,299 nets flagged.

Changes that followed
=====================

- Antenna repair is a stage of its own (flow/antenna.tcl): the grt stage writes
  ``5_1_grt.odb``, and the antenna stage reads it, repairs and writes ``5_grt.odb`` with the
  guides. On a copy of this run's placement with the new tree (trial, 4 threads) the stage took
  about 5 minutes for five rounds: 1,361 nets flagged before, 31 after, 9,667 diodes and 1,177
  jumpers, TNS -45.4 ns after it.
- The clock tree's leaf budget divided the pins' capacitance, already in pF, by 1000 once more,
  so leaves were sized on their wire alone and held up to 64 registers. With the fix, and each
  port clock gate of 9 to 17 registers cloned so that each copy drives half, the clock pins over
  150 ps at tt on placement parasitics fell from 639 to 7 (worst 287 ps, at the first-level
  ``tx_clk`` buffers), and the tree needed 784 balancing cells against 979 (trial on this run's
  placement, 4 threads).
- One detailed-routing round on run 009's global route with its diodes (trial, 4 threads) left
  22,572 violations, against 16,563 on the same route without diodes.

A second invocation on 9247888 in the same checkout reached global routing with the new tree
(279 nodes, 130 branch buffers, 32 port gates split; clk_core nodes 3.706 to 3.945 ns after 784
balancing cells; skew at ss 0.66 ns on clk_core, 0.40 to 0.44 ns on the receive clocks, 0.69 ns
on ``tx_clk``; TNS -12.77 ns after the tree's repair). It ended with its machine, in the grt
stage. Run 011 starts again from a clean checkout of 9247888.
