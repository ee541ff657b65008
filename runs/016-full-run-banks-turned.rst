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
