====================================================
Run 016: make signoff on the banks-turned floorplan
====================================================

``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=14 FLOW_ECO_ROUNDS=8
FLOW_ECO_ANTENNA_ROUNDS=2`` in a clone of 7683fcb (build/ on /var/cache), the first run of the
flow through detailed routing since run 011. It has the prefix mapping and 108.56 um straps of
run 014, the banks' port 0 turned to the central band at placement density 0.40 (run 015), the
tie cells of 355ec97 and the ECO stage's extraction in processes of its own (5ddcb52). The
synthesized netlist was taken from the run 015 build, whose synthesis inputs (RTL, flow/config.mk,
flow/flatten.tcl, SRAM views, mapping) hash the same, so make did not run synthesis again.
Detailed routing was held to fifteen rounds and the ECO's reroute to nine, to fit the session.

The antenna stage stopped at its first round (``ODB-0373``: a diode on the dont_touch pin net of
bank[0]'s addr1[5]). 99cb5e0 frees the SRAM pin nets while diodes go in, and de4bd3b does the
same in the ECO's antenna rounds. The run went on from the antenna step in the same build, with
the global-routing stage's stamp brought to the new antenna.tcl (its other inputs unchanged), and
then with make again from the same command.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan
     - 15
     - die 2,572.32 x 1,732.64 um, core 2,531.84 x 1,689.12 um, 46.2%; banks R0 north and MX
       south, mailboxes MX north and R0 south
   * - global placement
     - 280
     - density 0.40, routability mode; 7,874 scan flops in chains
   * - placement
     - 917
     - setup -0.036 ns (2 endpoints, TNS -0.04 ns), as run 015
   * - clock trees and repair
     - 442 + 68
     - clk_core 248 nodes, 4.116 to 4.356 ns on placement estimates after 742 delay cells;
       TNS -0.17 ns after repair
   * - global routing and repair
     - 1,255
     - overflow 666 (met1 223, met2 103, met3 310, met4 30); setup -0.95 ns before repair (TNS
       -30.5 ns), -0.27 ns after (TNS -1.71 ns); 363 slew and 7 capacitance violations mended
       (213 buffers, 290 resized); hold +0.025 ns
   * - antenna repair
     - 223
     - 1,071 nets flagged before, 7 after; 6,263 diodes and 1,079 jumpers in five rounds; setup
       -0.26 ns (TNS -1.48 ns)
   * - detailed routing
     - 5,257
     - 13 violations after round 14, all shorts of one net (net14922, wire14935 to wire14936)
       against bank[0]'s obstructions and the grid at its south-east corner near (1,138 to 1,228,
       1,254 to 1,306) um; 6.29 M um of wire, 640,033 vias; 174 nets over the antenna rule

Detailed routing, violations after each round (``build/flow/logs/5_route.log``), against run
011's on the flow before the grid, mapping and floorplan changes:

.. list-table::
   :header-rows: 1

   * - round
     - run 016
     - run 011
   * - 0
     - 66,313
     - 99,695
   * - 1
     - 37,553
     - 55,965
   * - 2
     - 35,893
     - 52,689
   * - 3
     - 8,183
     - 13,448
   * - 4
     - 2,120
     - 4,681
   * - 5
     - 1,137
     - 2,375
   * - 6
     - 790
     - 1,868
   * - 7
     - 506
     - 1,551
   * - 8
     - 391
     - 1,257
   * - 9
     - 290
     - 904
   * - 10
     - 100
     - 349
   * - 11
     - 33
     - 213
   * - 12
     - 33
     - 204
   * - 13
     - 13
     - 169
   * - 14
     - 13
     - 127

The route took 88 minutes at 10 threads, against 165 minutes at 12 in run 011. Global routing's
666 tracks of overflow did not keep the detailed router from converging.

ECO stage, first attempt
========================

On the routed database, at 10 threads (``build/flow/logs/5_eco.log``):

- Antennas: 174 nets over the rule; one round put in 442 diodes before the reroute.
- flow/constant_nets.tcl took out no buffer, but its repair_tie_fanout replaced all 1,973 tie
  cells, which sent 5,702 nets to the reroute (2,058 of them for wires with extension points).
- On the routed database's extraction: 315 slew and 1 capacitance violations at ss, mended with
  205 resized cells and 55 buffers; setup -0.876 ns (TNS -19.5 ns, 67 endpoints), and -0.524 ns
  (TNS -3.2 ns, 16 endpoints) after sizing and pin swaps, worst u_regs.treg_rdata[26]; hold
  -0.022 ns at mii3_txd[1] before and +0.102 ns after 22 hold buffers.
- Reroute, violations after each of its nine rounds: 22,300, 4,674, 3,733, 853, 323, 150, 105,
  85, 47 (31 minutes).
- 43 nets over the antenna rule after it. The second antenna round put in 166 diodes, and the
  detailed router then stopped with ``DRT-0352`` (input route guides are congested): the
  repair's own reroute ended congested, without the -allow_congestion that the flow's global
  routes have. The make invocation ended there, after 2 h 14 min.

The ECO stage then ran again from run 016's routed database in a second clone at de4bd3b
(the flow's stage inputs hash the same, so make started at the ECO stage), with one antenna round
(``FLOW_ECO_ANTENNA_ROUNDS=1``), which the first attempt had passed. A third clone ran the ECO
stage of the commit that records this run, with two antenna rounds, to try its fixes (below).

Between the two, the ECO of 146ad6c was started once: it leaves tie cells alone when none needs
work (0 on this database), and its legalization then failed ``check_placement`` (DPL-0033) on the
padding of two tie cells that were locked beside new or resized cells; with all tie cells new, the
first attempt had not met it.

ECO stage, second attempt, and the final database
=================================================

In the second clone (10 threads, one antenna round) the stage repeated the first attempt's
figures up to its reroute, to the violation: 22,300 violations after round 0 and 47 after round 8
(41 shorts, 6 metal spacing), 43 nets over the antenna rule, in 2,321 s. The stage's own
extraction after it (``build/flow/5_eco_after_electrical.rpt``) against the routed database's:

.. list-table::
   :header-rows: 1

   * - at ss, OpenRCX
     - routed database
     - after the ECO stage
   * - setup (ns)
     - -0.84 (u_regs.treg_rdata[26])
     - -2.36 (u_regs.treg_rdata[0]; TNS -37.4 ns)
   * - hold at ff (ns)
     -
     - +0.04
   * - pins over the slew limit
     - 331 (worst 5.01 ns, u_regs._5686_/B)
     - 250 (worst 5.23 ns, the same pin)
   * - pins over the capacitance limit
     - 0
     - 10 (worst u_dc._11906_/Y, 0.30 pF against 0.14)

The stage made setup 1.5 ns worse. Its worst path after it (the commit that records this run read
it with OpenSTA from ``5_eco.odb`` and the stage's SPEF) runs from a thread's treg_addr through a
rebuffer18023, a buf_2 that setup repair at global routing had put in, which now drives 0.266 pF at
2.01 ns of slew (1.61 ns), and through fanout_buffer_91 (0.92 ns) into the DC unit's read
multiplexers. That net was among the 5,752 that the stage routed again after its repair, and came
out longer than the repair had seen it; nothing in the stage measures the nets again after the
reroute. The tie-cell change of ce04769 takes 1,947 of those nets out of the reroute. The final
database, GDS and netlist took 17 and 19 s.

Sign-off
========

The sign-off ran as make signoff's recipe runs it, with the same commands and arguments, but by a
script in the second clone, so that ``signoff run signoff/esc.toml -j 8 --record`` could run
beside the hand-off views and the own checks rather than after them (make signoff was stopped
once the GDS was written). Results (``build/signoff/esc``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, bench, crossings, coverage, grid, placement,
       parasitics, corners, power, exceptions, constrained, sdc, macros, gatesim, ir, mutants, rtl
     - pass
   * - clocks
     - all 40 clock items pass (clock slew at tt, port skew); the check fails only because
       signoff/pending still had a row for it, which the commit that records this run removes
   * - antenna
     - 43 nets, worst _0093_ on met3 at u_arbiter._07702_/B2 (ratio 575.97, at most 400)
   * - electrical
     - at ss 250 slew pins (worst u_regs._5686_/B, 5.235 ns, on the net of _2183_/X) and 10
       capacitance pins (worst u_dc._11906_/Y, 297.9 fF against 135.5); at tt 40 and 2; at ff 12
       slew pins
   * - slack
     - setup -2.368 ns at ss, thread[0].u_thread.treg_addr[1] to u_regs.treg_rdata[0], 62 of
       16,277 endpoints, TNS -37.71 ns; hold and output hold met
   * - routing
     - 46 violations (27 met1 shorts, 7 met3 and 6 met2 shorts, 4 met2 and 2 met1 spacing), at
       bank[0]'s south-east corner, in the DC unit near (2,288, 751) um and in the arbiter near
       (787, 731) um
   * - lvs
     - 6 shorts at the routing shorts (VDD with VSS through u_dc._04041_ among them)
   * - ir
     - 0.27% on VDD, 0.28% on VSS

Own checks on the final database: scan shift through all 13 chains passes and the cut chain is
caught; the four-state run passes and its planted fault is caught; the Gray buses pass (at most
0.936 ns of skew and 6.476 ns launch to capture); the port clocks pass (insertion at most 1.752
ns, skew at most 0.345 ns); clk_core fails its bounds, 5.529 ns of insertion and 1.266 ns of skew
at ss, latest at thread[3].u_thread.entry_data[4].

DRC (3,220 s): 6 violations, 4 m1.2 and 2 m2.2 spacing, at the routing shorts. The run ended
``SIGNOFF FAIL``: 22 checks passed; clocks failed on its pending row alone; routing, antenna,
drc, lvs, slack and electrical open. Power 90.9 mW at tt, 47,032 synthesized cells
(runs/signoff.csv, written by the run).

The floorplan check fails on the final database: 37 flash flops outside their fence and bank[0]'s
addr1[5] pin net with a diode as a second load. The database before the antenna stage passes, so
both come from that stage, which locks only PLACED cells (the flash flops are FIRM from global
routing on) and put the diode on the pin net. Neither fix is written yet.
