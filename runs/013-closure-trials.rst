=========================================================
Run 013: closure trials on run 011's databases and a new placement
=========================================================

Trials for issue-level causes of run 011's misses, each judged at placement or global routing,
in scratch folders and by hand-run OpenROAD sessions at 3 to 6 threads (build/probe, build/cts*,
scripts not committed). The flow changes that came out of them are in 82bf9ce.

Power grid and routing overflow
===============================

Global routing of run 011's tree database (5_cts.odb) with the flow's layer adjustments, once as
it was and once with the met4 straps rebuilt at 108.56 um (four times the stock 27.14 um)::

    pitch 27.14 um    met1 606   met2 506   met3 1,155   met4 229   total 2,496   WNS -4.38 ns
    pitch 108.56 um   met1  54   met2  67   met3   269   met4 126   total   516   WNS -2.84 ns

The routing resources after the grid went from 489,377 to 532,059 on met2, 515,243 to 539,945 on
met3 and 331,979 to 378,474 on met4. Each met4 strap dropped a via stack through met2 and met3
onto every rail, every 13.6 um along the rows. The plan's power grid section derives the pitch
from the drop, which the met5 straps carry almost alone. The slack is on global-route parasitics
before repair; the grid's detours around the crowded band had made clk_core's root net 3,947 um
of guides for a 1,239 um wire, and 1,649 um with the new pitch.

Clock insertion breakdown
=========================

The latest clk_core sink of run 011 at ss on its extracted parasitics
(thread[2].u_thread.entry_data[5], 5.777 ns), from ``report_checks -format full_clock_expanded``
and the routed wire of each net:

.. list-table::
   :header-rows: 1

   * - stage
     - cell (ns)
     - wire (ns)
     - load (pF)
     - routed wire (um), met3 / met4
   * - port and root clkinv_16
     - 0.160 + 0.417
     - 0.274
     - 0.584
     - 3,171 (1,491 / 1,677) for 1,239 um between its ends
   * - clock_tree_0 (top)
     - 0.922
     - 0.374
     - 1.128
     - 5,561 (2,968 / 2,591) to two nodes 765 um away
   * - clock_tree_0_0
     - 0.684
     - 0.012
     - 0.209
     - 619
   * - clock_tree_0_0_0
     - 0.562
     - 0.056
     - 0.483
     - 1,488
   * - two more tree levels
     - 0.313 + 0.190
     - 0.008
     - 0.105, 0.105
     - 177, 383
   * - balancing clkbuf_2
     - 0.201
     - 0
     - 0.006
     - 9
   * - clock gate sdlclkp_4
     - 0.370
     - 0
     - 0.009
     -
   * - gate's clkbuf_16 driver
     - 0.576
     - 0.109
     - 0.431
     - four leaves up to 400 um apart
   * - leaf clkbuf_16
     - 0.454
     - 0.001
     - 0.023
     -

The top three levels take 2.1 ns with their wires, against about 0.9 ns on placement parasitics,
because global routing drew the root and top nets two to three times their length round the
crowded band. The gate's driver and its leaves take another 1.1 ns.

Three changes to the tree were tried on run 011's placement and judged at global routing:

- clkbuf_16 repeaters every 400 um on every trunk wire, the same count for all wires of a level
  (300 repeaters): insertion 4.85 to 5.84 ns at ss on global-route parasitics with the new grid,
  against 4.17 to 4.90 ns for run 011's own tree with the new grid. The repeaters bound the
  detours (root net 359 um of guides) but add 0.2 ns each, six on the longest path.
- A non-default rule of double width and spacing on met3 and met4 for the trunk nets: global
  routing dropped the rule net by net (GRT-0273) and started its rounds again each time, and
  had not ended after 50 minutes. The rule is not used.
- One repeater on the root wire only (spacing 800 um): kept in the flow, judged in run 014.

tx_clk: the tree builder hangs a few registers (transmit[1].u_mac.txd[1] among them) straight on
its level-one buffers beside twelve leaf buffers, about 0.5 ns ahead of the rest, which is most
of run 011's 0.534 ns of skew. The flow now gives such registers a clkbuf_2 of their own and
balances tx_clk's leaves with delay cells as it does clk_core's nodes.

Setup after placement
=====================

The DC unit's 64-bit system-time add was mapped by ABC into a chain of maj3 cells (0.7 ns each at
ss). With ORFS's wrapped operators (each add and compare of 10 bits or more a Kogge-Stone block
that ABC maps alone), the netlist has 25 maj3 cells in place of 310, 47,038 cells in place of
46,746 and 0.5% more area, and synthesis takes 19 minutes in place of 5 (abc_new 638 s).

.. list-table::
   :header-rows: 1

   * - placement
     - setup at ss (ns)
     - worst path
     - cells
     - gplace (s)
   * - run 011 (lookahead mapping)
     - -1.774 (62 endpoints)
     - DC unit system-time add
     - 60,795
     - 232
   * - prefix mapping, repair margin 0
     - -0.010 (3)
     - thread register read, treg_addr to u_regs.treg_rdata
     - 62,793
     - 190
   * - prefix, timing-driven global placement, margin 0.3 ns
     - -0.112 (2)
     - host register read
     - 67,388
     - 1,315
   * - prefix, margin 0.3 ns (run 014)
     - +0.108 (0)
     - thread register read
     - 62,844
     - 177

The timing-driven placement also left global routing with 58,080 tracks of overflow (met1
23,964, met2 14,421, met3 16,048, met4 3,647) across the whole central band and over the SRAM
rows north and south of it, against 516 on run 011's placement with the same grid; global routing
was stopped there. Timing-driven mode is off in the flow.

Not checked in these trials: detailed routing, extraction and sign-off. The probes ran global
routing without the flow's repair, so their slack is before repair.
