=====================================================
Run 011: make signoff with diodes at global routing
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=14 FLOW_ECO_ROUNDS=none`` in a fresh
clone of 9247888, one invocation from an empty build folder. Against run 009 it has electrical
repair at global routing, the ``scan_en`` tree repaired without its case value, the clock tree's
leaf budget fixed and the port clock gates of 9 to 17 registers cloned, antenna diodes put in at
global routing in a stage of their own, and fifteen detailed-routing rounds with no antenna reroute
after them. The ECO stage was skipped to fit the session. The RTL is unchanged (fd415b7).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 288
     - as run 009
   * - floorplan
     - 26
     - die 2,572.32 x 1,732.64 um, core 2,531.84 x 1,689.12 um, 46.0%
   * - global placement
     - 232
     - routability mode, 30.2% inflation
   * - placement
     - 891
     - setup -1.78 ns (TNS -16.19 ns)
   * - clock trees and repair
     - 594 + 107
     - clk_core tree of 279 nodes (149 gates, 130 branch buffers), nodes 2.907 to 3.921 ns
       before balancing, 3.706 to 3.945 ns after 784 delay cells; TNS -12.77 ns after repair
   * - global routing and repair
     - 3,389
     - overflow 2,496; 439 slew and 18 capacitance violations mended (338 buffers, 294
       resized); setup -3.102 ns (TNS -45.8 ns, 75 endpoints); hold +0.100 ns, 122 buffers
   * - antenna repair
     - 258
     - 1,361 nets flagged before, 31 after; 9,667 diodes and 1,177 jumpers in five rounds;
       TNS -45.39 ns
   * - detailed routing
     - 9,909
     - 127 violations after round 14 (68 shorts, 59 metal spacing; 50 on met1); 6.88 M um of wire, 684,459 vias; 261 nets over the antenna rule at the end

Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            461424        267444           57.96%             2 /  1 / 606
    met2            489377        302636           61.84%             1 /  4 / 506
    met3            515243        278395           54.03%             3 /  1 / 1155
    met4            331979        147321           44.38%             1 /  2 / 229
    Total          1798023        995796           55.38%             7 /  8 / 2496

Detailed routing, violations after each round (``build/flow/logs/5_route.log``):

.. list-table::
   :header-rows: 1

   * - round
     - violations
   * - 0
     - 99,695
   * - 1
     - 55,965
   * - 2
     - 52,689
   * - 3
     - 13,448
   * - 4
     - 4,681
   * - 5
     - 2,375
   * - 6
     - 1,868
   * - 7
     - 1,551
   * - 8
     - 1,257
   * - 9
     - 904
   * - 10
     - 349
   * - 11
     - 213
   * - 12
     - 204
   * - 13
     - 169
   * - 14
     - 127


The rounds after the third took 4 to 12 minutes each on 12 threads, with about two threads busy
on average (cpu time over elapsed time).

The GDS of the run, met1 to met4 (``klayout -zz -r flow/gds_picture.py -rd
gds=build/flow/6_final.gds -rd layers=68/20,69/20,70/20,71/20``):

.. image:: esc_routed_011.png
   :width: 100%

Hand-off timing
===============

``make handoff`` on the final database, with OpenRCX's extraction (max RC at ss, min at ff), one
OpenROAD session a corner (``build/handoff/esc_timing.rpt``)::

    clock      mode    setup WNS at     hold WNS at   crossings    worst
    clk_core   func       -3.249 ss        0.008 ff         124    4.639
    rx_clk0    func        5.954 ss        0.133 ff           2    7.001
    tx_clk     func        0.507 ss       -0.018 ff         286    0.507

clk_core misses setup at 204 endpoints (TNS -117.9 ns), the worst on the DC unit's 64-bit
system-time add (the spread of the other endpoints over the units was not counted); sign-off reads -3.251 ns at 209 endpoints. Against global routing after repair
(-3.102 ns, TNS -45.8 ns) the route lost 0.15 ns at the worst endpoint and added 134 endpoints.

Sign-off
========

``signoff run signoff/esc.toml -j 8 --record``, as part of ``make signoff``::

    SIGNOFF OPEN esc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared (``lock`` passed, 2 of 2) and ``record`` wrote the run's 16 figures to
runs/signoff.csv. The run's open items matched the rows of run 009 in signoff/pending, which
are rewritten with this run's figures. DRC took 3,665 s, LVS 2,225 s, and the whole sign-off run
about 65 minutes.

Against run 009:

.. list-table::
   :header-rows: 1

   * - item
     - run 009
     - run 011
   * - setup at ss
     - -4.447 ns, 289 endpoints, TNS -202.8 ns
     - -3.251 ns, 209 endpoints, TNS -119.5 ns
   * - output hold at ff
     - -0.017 ns, 3 outputs
     - -0.017 ns, 3 outputs
   * - clock slew at tt
     - 274 ps on 780 pins
     - 266 ps on 31 pins (limit 150)
   * - slew pins over at ss
     - 6,108, worst 13.9 ns (scan_en)
     - 3,095, worst 4.102 ns (``ecat_event_irq[10]``)
   * - capacitance pins over at ss
     - 19, worst 312.5 fF
     - 8, worst 101.6 fF
   * - routing violations
     - 30,787 (25,482 shorts)
     - 127 (27 shorts)
   * - antenna nets
     - 198
     - 261
   * - DRC
     - 12,049
     - 57 (36 of them m1.2)
   * - LVS
     - 1,421 shorts, 2,328 wires on SRAM inner met2
     - 10 shorts, 463 wires on the inner met2 of a 2 KB SRAM (the first listed at x = 957.95 um, beside net13119's shorts at bank[2])
   * - static IR drop, VDD / VSS
     - 0.252% / 0.259%
     - 0.256% / 0.263% (92.2 mW at tt)

What the run showed
===================

- Diodes at global routing let the detailed router converge in the flow: 127 violations after
  fifteen rounds. The third round did most of the work (52,689 to 13,448); the rounds after the
  tenth took 8 to 12 minutes each for a few dozen violations. The 27 shorts left in sign-off lie
  mostly at the west edge of ``bank[2]`` (``net13119`` against the SRAM's met2 to met4 and VDD)
  and over the DC unit's VSS rails.
- 261 nets still break the antenna rule on the routed layout, most of them long nets of the
  register file (``al_event_request[*]``, ratios up to 550 against 400). The 30% margin at global
  routing covered 1,330 of the 1,361 nets flagged there; routes that the detailed router made
  longer are not covered, and no repair runs after it.
- Electrical repair at global routing left long nets that detailed routing then made slower:
  ``ecat_event_irq[10]``, a ``buf_4`` of the register file driving 1,400 um to the four threads,
  reads 2.46 ns of slew at its driver and 4.10 ns at the far pin at ss. Why repair at global
  routing left this net was not looked into. The ECO stage (``repair_design`` and
  ``repair_timing`` on the extracted parasitics, skipped here) is where such nets are meant to be
  mended.
- The antenna stage's legalization moved 81 of the 140 flash flops up to 44.9 um out of the box
  of the fence (all were inside in ``5_1_grt.odb``, the stage's input): the region is removed at
  global routing, and the stage's diode insertion and legalization moved the flops (which cells
pushed them was not looked into). The
  floorplan check fails on it. Holding the flash flops in place (placement status FIRM) across
  the antenna repair is the next change.
- clk_core's insertion delay is 5.777 ns on extracted parasitics against 3.945 ns for the tree's
  nodes on placement parasitics; the same 1.8 ns gap as in run 009 lies in the H-tree's long
  wires on extracted RC.

Own checks
==========

Started by hand in a second clone on this run's final database and hand-off SPEF while the
sign-off command ran:

- ``make gates``: passes. All 13 chains shift in the final netlist (1,119 shifts) and the cut
  chain 9 is caught; no control output is unknown after reset (655 host accesses, all
  acknowledged), and the floating reset behind ``reg_ack`` is caught.
- ``make reports``: the clock report fails: clk_core 5.777 ns of insertion delay and 0.627 ns of
  skew at ss, ``tx_clk`` 0.534 ns of skew; the receive clocks pass (at most 1.541 ns, skew at most
  0.324 ns). The Gray report passes on all 16 buses at ss and ff (at ss at most 0.789 ns of skew
  and 6.409 ns from launch to capture). Utilization is 0.545 of the core for cells and macros
  (73,281 cells, 9,667 of them antenna diodes).
- ``make floorplan-check``: fails: 81 flash flops outside the fence box (up to 44.9 um) and 2 of
  5,997 named port-unit cells outside their band (up to 8.2 um); every planted fault is caught.

``make signoff`` then ran the same checks itself, with the same results: gates, reports-faults
and power-sources-check (248 feed points) passed, reports and floorplan-check failed, and the
invocation ended with exit 2 (make's status for a failed target) at about 6 h 7 min, as it
should while items are open.

Still open, and next
====================

- The ECO stage on this route: ``repair_design`` for the 3,095 slew pins, ``repair_timing`` for
  setup, antenna repair with a reroute, and the last shorts.
- Setup: the DC unit's 64-bit system-time add (-3.25 ns at ss), which needs an RTL change after
  the freeze (registering the add in two halves, or the thread read bytes inside the unit); none
  has been made.
- The flash flops held in their box across the antenna repair.
- clk_core insertion delay (5.78 ns against 3.5 ns), ``tx_clk`` skew (0.534 ns) and its 31 clock
  pins over 150 ps at tt.
