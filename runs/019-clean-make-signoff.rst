=========================================================
Run 019: make signoff from a clean checkout, two-pass ECO
=========================================================

``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=1`` in a clone with an empty build/ (the machine had
been replaced, so no stage came from an earlier build). The clone started at 8d2d0de and was
brought to ec93d13 before the stages that changed ran: 324097b before placement (the ECO reads
the last route's violations), 656fe5d before global routing (useful skew bounded by the latest
sink), ec93d13 before the ECO stage, whose first attempt had stopped in repair_design with
EST-0104 after the useful-skew cell swaps. Every stage input is that of ec93d13.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 940
     - 47,038 cells, prefix mapping
   * - floorplan, global placement, placement
     - 17, 264, 1,152
     - setup -0.036 ns at ss (2 endpoints), as run 016
   * - clock trees
     - 335 + 67
     - clk_core 248 nodes, 4.116 to 4.356 ns after 742 delay cells, as run 016
   * - global routing and repair
     - 1,413
     - overflow 666; TNS -30.52 ns before repair and -1.71 ns after, as run 016
   * - antenna stage
     - 160
     - 114 locked cells put back; TNS -1.48 ns
   * - detailed routing, 20 rounds, 14 threads
     - 3,799
     - 28 violations after the last three rounds (106 minutes at 10 threads in run 018), all
       shorts of net13965 and net14922 against bank[0]'s obstructions and the grid at its
       south-east corner; 6.29 M um of wire, 639,346 vias, 133 antenna nets
   * - ECO extraction, routed database
     - 289
     - setup -0.90 ns (TNS -19.15 ns), hold -0.02 ns, 475 report lines over a limit
   * - ECO pass 1
     - 1,784
     - useful skew on 9 leaf nets (8 clkdlybuf4s25_1, 1 clkdlybuf4s50_1; the flops' clock at 5.29
       to 5.53 ns against the latest other sink at 5.533 ns); sizing to +0.022 ns on the
       routed parasitics; 376 diodes; 3,370 nets rerouted, 26 violations after 10 rounds;
       34 antenna nets
   * - ECO pass 2, on a new extraction
     - 271 + 1,104
     - setup -0.61 ns (TNS -5.70 ns) after pass 1's reroute, -0.134 ns after sizing; 2,403 nets
       rerouted, 38 violations after 10 rounds; 8 antenna nets
   * - ECO extraction after it
     - 220
     - setup -0.86 ns (TNS -5.12 ns), hold +0.10 ns

Each reroute took back most of what its repair gained: the threads' register read went from
+0.02 ns to -0.61 ns over pass 1's reroute and from -0.13 ns to -0.86 ns over pass 2's. Sizing
on the reroute's estimate is not enough while the reroute lengthens the nets of the paths it
repaired.

Sign-off
========

``SIGNOFF FAIL``: 20 checks passed; grid, ir and clocks failed; routing, antenna, drc, lvs, slack
and electrical open (``build/signoff/esc``, runs/signoff.csv written by the run).

.. list-table::
   :header-rows: 1

   * - check
     - run 016
     - run 019
   * - slack (setup at ss)
     - -2.368 ns, 62 endpoints, TNS -37.71 ns
     - -0.865 ns, thread[3] treg_addr[1] to u_regs.treg_rdata[27], 28 endpoints, TNS -5.24 ns
   * - electrical at ss
     - 250 slew, 10 capacitance pins
     - 129 slew pins (worst u_regs._5686_/B 5.07 ns), 2 capacitance pins
   * - antenna
     - 43 nets
     - 8 nets
   * - routing
     - 46 violations
     - 38, at bank[0]'s south-east corner (net14922, net13965), and one VDD to VSS short at
       (308.4, 818.7) um
   * - grid, ir
     - pass
     - fail: 79 VPWR and 85 VGND pins cut off; ir not run on a grid in pieces
   * - clocks
     - pass
     - 7 clock pins over 150 ps at tt, worst u_regs.treg_rdata[28]/CLK 171.6 ps, behind a
       useful-skew leaf clkbuf_4
   * - drc
     - 6 violations
     - m4.2 (2) at bank[0]'s corner, and nwell, implant and hvtp rules (nwell.2a 671, nwell.1
       168, hvtp.1 84) at the cells below
   * - lvs
     - 6 shorts
     - 1 short, VDD with VSS and net13965; one wire touches bank[0]'s inner met1

The grid, ir, lvs short and most DRC failures have one cause. In the final database 47 cells sit
in a row whose orientation they do not have, among them flash flops and receive[2]'s rx_time
flops. repair_antennas had moved them to another row, and restore_locked_cells (9f3e709) put them
back at their location but kept the other row's orientation, which puts VPWR on the VGND rail.
6ad820e restores the orientation too; it has not run yet.

Power 90.9 mW at tt, hold +0.067 ns at ff.

What it leaves
==============

- Rerun from the antenna stage with 6ad820e, which should clear grid, ir, the lvs short and the
  nwell and implant rules.
- The leaf clkbuf_4 of the useful skew is too weak for 7 flops at tt (171.6 ps).
- The two nets at bank[0]'s south-east corner were routed again by both ECO passes and still
  short the grid and the macro's obstruction. Their driver and load sit on either side of the
  corner; the fix lies in the floorplan or a routing blockage, not in more rounds.
- Each ECO reroute undoes its setup repair on the register read.

Own checks
==========

The own checks of make signoff finished after the first version of this record. Scan shift passed
through all 13 chains, and the four-state run passed. Both caught their planted faults. The hand-off
read-back passed and caught its three faults. The grid's feed points agree. The clock report failed on
clk_core: insertion 5.526 ns and skew 1.248 ns at ss. The floorplan check passed on the final
database (140 flash flops in the fence, every port-unit cell in its band, 13 chains), but its
planted fence fault stopped with ODB-0359. It could not move a flash flop, because those flops are
FIRM on a routed database. The commit that adds this section frees the flop before moving it. The
fault is then caught on run 019's final and globally placed databases. make signoff ended in
error on those two own checks.
