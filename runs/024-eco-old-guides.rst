==========================================================
Run 024: the ECO stage with old guides only, and its undoing
==========================================================

``make signoff`` with run 020's command line in the clone of run 023 at 356928c, whose build held
run 020's stages up to the routed database. 356928c takes run 023's box guides out: a rerouted net
whose new guides reach more than 20 um beyond its cells takes its old guides back when they reach
its pins and are compact or shorter, and keeps the new ones otherwise. It also lets the touch-up
stage leave a cell without a free site where it is. Both ECO passes ran as in run 023 otherwise,
with the ECO's tie-cell count that skips antenna diodes. The continuous integration run on
356928c passed.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - run 022 (v1.0)
     - run 023 (old guides and boxes)
     - run 024 (old guides)
   * - pass 1: old guides back, new kept
     - (none)
     - 36, 105 (and 21 boxes)
     - 36, 126
   * - pass 1: routing rounds
     - 19,456 to 34
     - 19,477 to 79
     - 19,266 to 71
   * - setup at ss after pass 1
     - -1.01 ns, TNS -6.44 ns
     - -0.26 ns, TNS -2.53 ns
     - -0.88 ns, TNS -4.52 ns
   * - slew, capacitance pins at ss after pass 1
     - 227, 4
     - 156, 0
     - 171, 2
   * - pass 2: sizing
     - -0.984 to -0.850 ns
     - -0.261 to +0.010 ns
     - -0.885 to -0.836 ns
   * - pass 2: tie cells replaced
     - all
     - none
     - none
   * - setup at ss after pass 2
     - -1.00 ns, TNS -6.00 ns
     - -0.15 ns, TNS -0.96 ns
     - -0.94 ns, TNS -3.62 ns
   * - slew, capacitance pins at ss after pass 2
     - 99, 5
     - 64, 0
     - 75, 3
   * - routing violations after the ECO stage
     - 4
     - 42
     - 50

After pass 1 the register read again ran through ``u_dc._11535_/Y`` (``u_dc._05824_``) at
0.150 pF: pass 1's repair gives that net a new driver buffer, so it has no old guides to take
back, and run 023's box had kept it short. 40 of run 024's 50 violations were among nets round
bank[0] (``net13965``, ``net11524``, ``net17723``, ``net15168``, ``net14902``, ``net14689``).

What it decided
===============

The gain of runs 023 and trial 1 (runs/023) does not repeat: from the same routed database, the
ECO stage with old guides came out at -0.15 ns once and at -0.94 ns once, against -1.00 ns without
them, and both runs ended it with ten times the routing violations of runs 020 and 022. The
incremental global route does not repeat from run to run (runs/022), so single runs cannot
separate the change from that spread, and both runs ended the ECO stage with many more routing
violations. f2bee48, committed before the touch-up result below was in, therefore takes the old
guides out of the flow again. It keeps the tie-cell count that skips antenna
diodes, which spared pass 2 the replacement of all 1,942 tie cells in runs 023 and 024, and the
touch-up fix; neither has been run on its own with v1.0's reroute.

The touch-up stage then took up 5 cells at the violations (among them ``ANTENNA_4803`` by bank[0]
and ``u_dc._08172_`` as in runs 021 and 022), routed 16 nets again, and its routing rounds ended
at no violation and no antenna net. So the routing cost of the old guides was taken back by the
touch-up stage here, and run 023's 42 violations might have been too, had its touch-up not
stopped; that was not run. The next step named by these runs is run 023's configuration (old
guides and boxes) with the mended touch-up stage, more than once, so that its -0.15 ns can be told
from the spread of the incremental global route.

Sign-off
========

``SIGNOFF OPEN``: 27 checks passed; slack and electrical open, as in run 022.

.. list-table::
   :header-rows: 1

   * - check
     - run 022
     - run 024
   * - slack (setup at ss)
     - -0.993 ns, 23 endpoints, TNS -6.09 ns
     - -0.935 ns, thread[2] ``treg_addr[0]`` to ``u_regs.treg_rdata[21]``, 20 of 16,277
       endpoints, TNS -3.71 ns
   * - hold
     - +0.058 ns
     - +0.060 ns
   * - electrical at ss
     - 99 slew pins (worst 2.274 ns), 5 capacitance pins
     - 73 slew pins (worst ``wire18188/A`` 1.741 ns), 3 capacitance pins (worst
       ``u_dc._10984_/Y`` 157 fF, at most 135.5)
   * - electrical at tt and ff
     - 22 and 10 slew pins
     - 9 and 1 slew pins
   * - routing, antenna, drc, lvs, grid, ir, clocks, power
     - pass
     - pass (IR 0.278%, clock slew 127.2 ps, 91.0 mW)

Every own check ran and passed, with its planted faults caught, except the clock report:
``clk_core`` insertion 5.526 ns and skew 1.206 ns at ss, as in run 022. Run 024's build is at a commit whose ECO stage is no longer the flow's, so runs/signoff.csv and the
README keep run 022's figures.
