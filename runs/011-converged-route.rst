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


The rounds after the third took 4 to 10 minutes each on 12 threads, with about two threads busy
on average (cpu time over elapsed time).

The GDS of the run, met1 to met4 (``klayout -zz -r flow/gds_picture.py -rd
gds=build/flow/6_final.gds -rd layers=68/20,69/20,70/20,71/20``):

.. image:: esc_routed_011.png
   :width: 100%
