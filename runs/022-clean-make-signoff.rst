==========================================================
Run 022: make signoff of the release inputs in one piece
==========================================================

``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a fresh clone of 65ef719 with an empty build/.
Every stage input of 65ef719 is that of 72b4d5a, where the tag ``v1.0`` first stood, so this is
the release's clean ``make signoff`` in one piece, which runs 020 and 021 were not. It ran from
23:58 to 03:07 UTC, 188 minutes to the end of the own checks. For the first 135 minutes, ECO
trials at 6 threads ran beside it on the same 15 cores (runs/023), so its stage times are longer
than run 020's: global placement 422 s (84 s in run 020), global routing 783 s (510 s), detailed
routing 2,268 s (1,741 s).

Repeated up to the routed database, not after it
================================================

The synthesized netlist and the placed, globally routed and routed databases are the same files
as run 020's (the MD5 sums of 1_synth.v, 4_place.odb, 5_grt.odb, 5_route.odb and 5_route_drc.rpt
agree). The ECO stage is not repeated. Its first pass logs the same lines as run 020's up to the
incremental global route (3,528 nets touched, 602 cells added, 253 resized), and the detailed
router then reads 786,113 guides where run 020's read 786,061. The incremental global route thus
gave a few nets other routes from the same database and the same edits, at the same thread count,
and everything after it differs.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - run 020
     - run 022
   * - pass 1: routing rounds
     - 19,426 to 41 violations
     - 19,456 to 34
   * - pass 1: antenna nets after its route, then after rounds 2 and 3
     - 36, 1, 0
     - 38, 2, 0
   * - extraction after pass 1: setup at ss
     - -2.44 ns, TNS -9.08 ns
     - -1.01 ns, TNS -6.44 ns
   * - extraction after pass 1: pins over slew, capacitance at ss
     - 180, 6
     - 227, 4
   * - pass 2: tie cells
     - all 1,942 replaced
     - all replaced (1,959 cells added, 1,941 removed)
   * - extraction after pass 2: setup at ss
     - -1.28 ns, TNS -6.41 ns
     - -1.00 ns, TNS -6.00 ns
   * - extraction after pass 2: pins over slew, capacitance at ss
     - 90, 5
     - 99, 5
   * - routing violations after the ECO stage
     - 3
     - 4

The reroute again detoured the nets that each pass had sized. ``u_dc._04063_`` (a ``mux2i``
output with 60 um between its pins, 55.6 um of wire in the routed database) had 224.8 um of wire
after pass 1 and 896.4 um after pass 2; ``u_dc._05824_`` had 645.8 um for a 35 x 103 um pin box.
The second pass again replaced every tie cell, as the known tie-cell flaw predicts (runs/020).

The touch-up stage read the 4 violations, moved ``u_dc._08172_`` one site, as in run 021, and
routed its 4 nets again with no violation and no antenna net left.

Sign-off
========

``SIGNOFF OPEN``: 27 checks passed; slack and electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - run 021
     - run 022
   * - slack (setup at ss)
     - -1.270 ns, 28 endpoints, TNS -6.51 ns
     - -0.993 ns, thread[2] ``treg_addr[0]`` to ``u_regs.treg_rdata[21]``, 23 of 16,277
       endpoints, TNS -6.09 ns
   * - hold
     - +0.061 ns at ff
     - +0.058 ns at ff
   * - electrical at ss
     - 90 slew pins, worst 2.557 ns on ``u_dc._05824_``; 5 capacitance pins
     - 99 slew pins, worst ``ANTENNA_6697/DIODE`` and ``u_dc._09726_/A2`` 2.274 ns on
       ``u_dc._04063_``; 5 capacitance pins, worst ``u_dc._09724_/Y`` 197.2 fF (at most 120.9)
   * - electrical at tt and ff
     - 15 and 6 slew pins
     - 22 and 10 slew pins
   * - routing, antenna, drc, lvs
     - pass
     - pass
   * - grid, ir
     - pass, 0.278%
     - pass, 0.278% (5.0 mV)
   * - clocks (150 ps at tt)
     - 126.6 ps
     - 127.2 ps
   * - power at tt
     - 91.0 mW
     - 91.0 mW, 48.9 mW of it in the SRAMs (estimate)

Own checks
==========

Every own check ran. Scan shift through the 13 chains, the four-state run of the final netlist,
the Gray bus report (worst skew 0.937 ns and launch to capture 6.467 ns at ss), the utilization
report (73,314 cells, 55.2% of the core in cells and macros), the floorplan check, the feed points
and the hand-off read-back pass, and each caught its planted faults. The clock report fails on
``clk_core`` alone: insertion 5.526 ns and skew 1.204 ns at ss (limits 3.5 and 0.6 ns), 2.044 and
0.411 ns at ff. The port clocks pass (at most 1.762 ns and 0.343 ns at ss).

The layout of the run, met1 to met4 (``klayout -zz -r flow/gds_picture.py -rd
gds=build/flow/6_final.gds -rd layers=68/20,69/20,70/20,71/20``):

.. image:: esc_routed_022.png
   :width: 100%

What it decided
===============

The tag ``v1.0`` moves to the commit that records this run, since the README at 72b4d5a quoted
runs 020 and 021, which one clean ``make signoff`` does not repeat past the route. Every stage
input of that commit is the same as at 72b4d5a.
