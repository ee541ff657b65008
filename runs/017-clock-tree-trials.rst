=========================================
Run 017: clk_core tree trials
=========================================

Trials on the clk_core tree, each from the same placed database (run 015's banks-only placement
at density 0.40, which run 016 reproduced to the path: -0.036 ns placed), through flow/cts.tcl
(4 threads) and then global routing alone (the flow's layer adjustments, 15 rounds, no repair; a
probe script outside the repository, build/probe2). Insertion is the spread of clk_core's 6,900
register clock pins at ss, on placement estimates at the end of the tree stage and on
global-route parasitics before repair. Setup and TNS are at ss on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - tree
     - nodes
     - insertion, placement estimates (ns)
     - insertion, global route (ns)
     - setup, TNS at global route (ns)
   * - flow of de4bd3b (run 016's tree)
     - 248
     - 4.116 to 4.356
     - 4.157 to 5.337
     - -0.95, -30.5
   * - A: inverting trunk repeaters, branch buffers under wide gates
     - 248
     - 3.890 to 4.131
     - 4.105 to 5.006
     - -0.83, -29.0
   * - B: A, and a copy of the gate for each 0.06 pF cluster of its leaves
     - 332
     - 3.707 to 3.945
     - 4.085 to 5.026
     - -1.07, -53.4
   * - C: B with 64 tips in place of 32
     - 332
     - 3.787 to 4.030
     - 4.679 to 5.432
     - -4.96, -90.2
   * - A, nodes balanced again on global-route parasitics (two rounds)
     - 248
     -
     - 4.547 to 5.075
     - -1.66, -86.3
   * - run 016's tree, CUGR in place of FastRoute
     - 248
     -
     - 4.290 to 5.094
     - -2.98, -202.3

What each trial showed
======================

- **The flow's tree.** The latest sink of run 016's tree was a register behind a thread's entry
  gate. Its gate drove a clkbuf_16 beside it, and that driver drove four leaves up to 1.1 mm
  apart: 0.615 pF, 0.92 ns of slew, 0.77 ns for the driver and 0.56 ns for the leaf. The three
  trunk repeaters (clkbuf_16, one on the root wire and one on each level-1 wire) took 0.45 to
  0.50 ns each, where the trunk's clkinv_16 cells drove similar wires in 0.25 to 0.28 ns.
- **A.** The trunk repeaters above the tips invert when their count over those levels is even
  (here the root wire and each level-1 wire have one, so all three invert; with an odd
  count, the last repeater of each wire on the shallowest repeated level would stay a clkbuf_16). A gate whose leaves exceed the branch budget (0.10 pF, pins and
  estimated wire) gets clkbuf_16 branch buffers at the middle of its leaf groups. The tree stage's
  median node went from 3.68 to 3.35 ns before balancing, the latest node after balancing from
  4.356 to 4.131 ns, and the latest sink on global-route parasitics from 5.337 to 5.006 ns. It
  went on through the flow's global-routing stage (below) and was not adopted.
- **B.** A copy of the gate at the middle of each cluster took the gate's second and third
  stages off the latest paths on placement estimates, but the tips then drove ten nodes each in
  place of eight: a tip net's guides ran to 4.8 mm, with 0.74 ns of slew at its loads, against
  0.02 ns on placement estimates. Global-route insertion stayed where A had it, and setup went
  from -0.83 to -1.07 ns (the arbiter's bank read and the register read). Not adopted.
- **C.** With 64 tips, no level-1 wire reached the 800 um repeater spacing, and global routing
  drew the level-1 net to 5.5 mm of guides (1.14 ns of slew). Not adopted.
- **Balancing on global-route parasitics.** The nodes spread over 0.87 ns on global-route
  parasitics after the tree stage had balanced them within 0.24 ns on placement estimates. Two
  rounds of delay cells against the global-route arrivals (535 cells added, 13 removed) took the
  spread to 0.53 ns but the latest sink did not move, and setup went from -0.83 to -1.66 ns
  (thread byte counters). Not adopted.
- **CUGR.** The other global router of the installed OpenROAD ran in 36 s, left 151,297 tracks
  of wire overflow, and the tree's latest sink arrived at 5.09 ns. Not adopted.

Tree A through the flow's global-routing stage
==============================================

``make route NUM_CORES=6 FLOW_ROUTE_ROUNDS=14`` in a clone of f84628c (tree A), from run 016's placed
database (its stamps hash the same), so that tree A meets the stage's repair. Against run 016's
tree on the same placement:

.. list-table::
   :header-rows: 1

   * - global-routing stage
     - run 016's tree
     - tree A
   * - overflow
     - 666
     - 711
   * - setup before repair, TNS (ns)
     - -0.95, -30.5
     - -0.99, -32.1
   * - setup after repair, TNS (ns)
     - -0.27, -1.71
     - -0.64, -4.78
   * - hold after repair (ns)
     - +0.025
     - -0.06 (thread[3] stage5 scan inputs)

Tree A's earlier sinks did not carry over into setup after the stage's repair: its worst paths
after repair are the host port's and the register file's reads (u_host.reg_rdata,
u_regs.treg_rdata), as in run 016, and 0.37 ns worse. One sample of each does not tell a real loss
from the spread of the repair's outcome, but it leaves no case for the change: the flow keeps run
016's tree, so that run 016's routed database stays the flow's own and later stages can go on
from it. f84628c brought tree A in and the commit that records this run takes it out again.

What it leaves
==============

Global routing stretches the trunk and tip nets of clk_core by 2 to 4 times their placed length
round the central band's congestion, and that, not the number of levels, is what the global-route
insertion carries over the placement estimate (0.6 to 1.0 ns). No trial brought the latest sink
near 3.5 ns; the bound stays an open item of the sign-off.
