=====================================================
Run 009: routability-driven placement and a new tree
=====================================================

Run 008 ended with a routed layout far from clean: global routing left 2,862 tracks of overflow
and the first detailed-routing round 131,184 violations, two thirds of them shorts on met1. This
run looked at how honest the global router's resources were, changed placement and the clk_core
tree, and then ran ``make signoff`` from a clean checkout. The RTL is unchanged (fd415b7).

Global-routing resources
========================

The global router keeps a share of each layer's tracks back for pins and vias (the layer
adjustment). The flow used the stock 0.2 on met1 to met4, so the router planned 45% of met1's
tracks for wires, which the detailed router could not give in rows full of pins and rails. Three
settings on run 008's tree database, fifteen rounds each, without repair
(``build/lead/grt_adj_env.tcl``):

.. list-table::
   :header-rows: 1

   * - met1 / met2 / met3 / met4
     - overflow after 15 rounds
     - wire (um)
   * - 0.2 / 0.2 / 0.2 / 0.2 (run 008)
     - 2,862
     - 7.75 M
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 24,152
     - 8.47 M
   * - 0.6 / 0.45 / 0.2 / 0.15
     - 87,456
     - 8.72 M

With 0.45 / 0.35 / 0.1 / 0.1 the overflow covers the whole central band from x = 1,000 to
2,100 um, densest over the DC unit. The first detailed-routing round on that global route (4
threads, ``build/lead/dr_trial.tcl``) ended with 110,637 violations, against 131,184 from the 0.2
route of run 008 on the same placement. So run 008's low overflow hid demand that only the detailed
router met, and the central band needed less wire or more room.

Where the wire goes
===================

Half-perimeter wire length of run 008's global-route database by the units that each net joins
(``build/lead/wire_units.py``; repair buffers are counted with the net that they split):

.. list-table::
   :header-rows: 1

   * - nets inside
     - wire (um)
     - share
     - nets
   * - ``u_dc``
     - 884,141
     - 17.1%
     - 11,394
   * - repair buffers only (pieces of long nets)
     - 861,552
     - 16.7%
     - 3,709
   * - ``u_arbiter``
     - 629,155
     - 12.2%
     - 7,784
   * - ``map_window`` x 6
     - 553,618
     - 10.7%
     - 11,553
   * - ``dg_thread`` x 4
     - 544,127
     - 10.5%
     - 10,052
   * - ``esc_regs``
     - 273,209
     - 5.3%
     - 3,985

Nets between units make up little of it. The DC unit's nets average 78 um and the arbiter's 81 um,
against 48 um in a window: the DC unit's read image (a 256-byte multiplexer for each thread and
for the host) and the arbiter's paths to four banks in two macro rows spread over hundreds of
microns.

Placement
=========

Two placements of run 008's floorplan with the placer's routability mode, which widens cells
where its own congestion estimate overflows and places again (4 threads each, the old tree,
global routing with 0.2 on every layer for comparison with run 008):

.. list-table::
   :header-rows: 1

   * - placement
     - global placement (s)
     - placed WNS (ns)
     - TNS after tree and repair (ns)
     - overflow (0.2)
     - overflow (0.45 / 0.35 / 0.1 / 0.1)
   * - run 008 (density only, 8 threads)
     - 212
     - -0.570
     - -6.9
     - 2,862
     - 24,152
   * - routability mode, placer's own estimate
     - 203
     - -1.774
     - -33.8
     - 102
     - 2,772
   * - routability mode, estimate by the global router
     - 276
     - -0.790
     - -30.5
     - 4,026
     - not run

The first routability placement took the overflow down by a factor of nine at either setting. It
spreads the congested units further, and costs 1.2 ns of placed setup slack, mostly on the DC
unit's 64-bit system-time add (``u_dc.system_time[63]``, -2.03 ns after repair at global
routing). flow/gplace.tcl now places in routability mode and flow/grt.tcl routes with 0.45 /
0.35 / 0.1 / 0.1.

The same stage now also buffers the ``scan_en`` and ``test_mode`` ports. ``buffer_ports`` skips
inputs under case analysis, so in run 008 the ``scan_en`` pin drove the 22 first-level buffers of
its fanout tree across the die, with 12.78 ns of slew at sign-off.

Clock tree
==========

flow/cts.tcl builds the clk_core tree itself: a clkinv_16 at the east pin drives an H-tree of
clkinv_16 cells split by the sinks' locations into 32 tips, every clock gate drives clkbuf_16
leaves of at most 0.08 pF (through one more clkbuf_16 beside the gate when it has several), the
free registers get the same three stages, and late nodes move up the tree while early ones get
clkbuf_2 cells in front. The port clocks keep the tool's tree. On placement parasitics at ss
(``make clock-report``):

.. list-table::
   :header-rows: 1

   * - tree, placement
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - TNS after repair (ns)
   * - tool's tree, run 008
     - 4.604
     - 1.479
     - -6.9
   * - own tree, run 008's placement
     - 4.085
     - 0.351
     - -6.5
   * - own tree, first routability placement
     - 4.305
     - 0.344
     - -15.0 (-33.8 with the tool's tree)

Skew now meets the 0.6 ns limit; insertion does not meet 3.5 ns. The H-tree alone takes 2.4 to
2.9 ns at ss, about 0.3 ns a clkinv_16 level. On the routability placement ``tx_clk`` read
0.547 ns of skew (limit 0.5).

Crossing constraints
====================

The lookahead mapping left bits 1 and 2 of every ``write_gray`` register without their register
names, keeping only the names of the nets that they drive. The crossing constraints found their
sources by cell name, so those bits had no 8 ns bound and no hold exception: hold repair put
delay cells in front of them and sign-off timed them as same-clock paths (``tx_clk`` setup
-1.566 ns in run 008). The constraints now also take the flops that drive the pointer nets
(``write_gray[*]``, ``read_gray[*]``). The Gray report traces each bus back from its
synchronizer's first stage and found this; the floorplan check now leaves out fill and decap and
holds the flash flops to the fence box that the floorplan derives, once global routing has removed
the region.

The whole flow from a clean checkout
====================================

``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=1 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=none`` in a fresh clone of bf81956 (two routing rounds, one antenna reroute round,
no ECO stage, to fit the session). The machine was shared with the trials above, so stage times
are long:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 264
     - 46,746 cells (as run 008)
   * - floorplan
     - 16
     - core 2,531.84 x 1,689.12 um, 46.0%
   * - global placement
     - 636
     - routability mode, 7 routability rounds
   * - placement
     - 923
     - setup -1.774 ns (TNS -17.3 ns, 62 endpoints), hold met
   * - clock trees and repair
     - 631 + 60
     - setup -1.80 ns at ``u_dc.system_time[63]`` (TNS -15.0 ns), 307 hold buffers
   * - global routing and repair
     - 2,312
     - overflow 2,615 after 15 rounds, setup -3.86 ns at ``u_dc.system_time[62]`` (TNS -87.1 ns)
   * - detailed routing
     - 2,663
     - 71,701 violations after the first round, 29,257 after the second; 111,151 after the antenna reroute

Global routing, with the new resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            461524        269552           58.40%             3 /  1 / 602
    met2            489377        302732           61.86%             1 /  4 / 702
    met3            515243        276760           53.71%             3 /  1 / 1056
    met4            331979        145149           43.72%             1 /  3 / 255
    Total          1798123        994193           55.29%             8 /  9 / 2615

The overflow that is left lies over the DC unit at the east end of the central band, at the
mouths of the SRAM channels, and in a few vertical tracks over the west bank of the south row
(``klayout -zz -r flow/layout_picture.py -rd layout_def=build/flow/4_place.def -rd
congestion=build/flow/5_grt_congestion.rpt``):

.. image:: esc_congestion_009.png
   :width: 100%

The detailed router now converges: the first round left 71,701 violations where run 008's left
131,184, and the second took them to 29,257 in 14 minutes. The antenna step then found 1,215 nets
over the rule, put in 3,639 diodes and rerouted in one round, which went back over the whole die
and ended at 111,151 violations (48,674 shorts on met1, 14,964 on met3), with 198 nets still over
the antenna rule. As in run 008, one round after the diodes undoes the route. The GDS of the run,
met1 to met4 (``klayout -zz -r flow/gds_picture.py -rd gds=build/flow/6_final.gds -rd
layers=68/20,69/20,70/20,71/20``):

.. image:: esc_routed_009.png
   :width: 100%

The first sign-off attempt stopped at the netlist: the own clk_core tree named each of its nets
after its driver (``clock_branch_0``, ``clock_leaf_219``), and a Verilog netlist cannot hold a net
and a cell of one name (yosys: ``Cannot add cell `\clock_branch_0' because a signal with the same
name was already created``); the hand-off SPEF lost the same pins. The finish stage now renames
such nets (1,687 here) and the tree names its nets apart. The run went on from the finish stage at
18ecf27, which is bf81956 with that change to flow/finish.tcl alone.

Repair on global-route parasitics
=================================

Two trials on copies of this run's global-route database (2 threads each):

- ``repair_design`` found 440 slew and 28 capacitance violations that the routes around the
  congestion had made, up to 4.3 ns of slew on a net of the system-time add. Electrical repair and
  then timing repair took setup from -3.86 ns (TNS -87.1 ns) to -2.46 ns (TNS -35.1 ns).
- The top of the ``scan_en`` tree kept 10.28 ns of slew through that repair, because
  ``repair_design`` leaves a net alone that case analysis holds constant; without the case values
  the same command brought it to 0.39 ns.

flow/place.tcl and flow/grt.tcl now repair without the case values of ``scan_en`` and
``test_mode``, and flow/grt.tcl runs ``repair_design`` ahead of ``repair_timing``. Neither change is
in this run.

More rounds of detailed routing
===============================

The same global route, routed again outside the flow with up to thirteen rounds (4 threads,
``build/lead/dr_trial.tcl`` on a copy of this run's ``5_grt.odb``), repeated the flow's counts
exactly for the first two rounds and then kept converging:

.. list-table::
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 71,701
     - 29,257
     - 27,040
     - 4,878
     - 1,069
     - 406
     - 347

The first rounds took 22 to 25 minutes each on 4 threads. This placement and these resources therefore
route, given the rounds, and the antenna repair must not undo them: the next run should route to
the end before antenna repair and give the antenna reroute as many rounds, or repair antennas at
global routing so that the detailed router runs once.

Sign-off of run 009
===================

``signoff run signoff/esc.toml -j 8 --record``, as part of ``make signoff``, on the final database
and GDS of 18ecf27 (about 50 minutes, DRC the longest at 2,799 s)::

    SIGNOFF FAIL esc (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``record`` failed only on its pending row, since the run now wrote its 16 figures to
runs/signoff.csv; the row is gone. ``lock`` was not applicable in the clone, which has no locked
files beside it. Against run 008:

.. list-table::
   :header-rows: 1

   * - item
     - run 008
     - run 009
   * - setup at ss
     - -3.841 ns, 173 endpoints, TNS -96.1 ns
     - -4.447 ns, 289 endpoints, TNS -202.8 ns
   * - output hold at ff
     - -0.034 ns, 8 outputs
     - -0.017 ns, 3 outputs
   * - clk_core port-register skew at ss
     - 0.621 ns (limit 0.5)
     - 0.281 ns
   * - clock slew at tt
     - 765 ps on 812 pins
     - 274 ps on 780 pins (limit 150)
   * - slew pins over at ss
     - 6,472, worst 12.78 ns (scan_en)
     - 6,108, worst 13.9 ns (scan_en)
   * - routing violations
     - 36,966
     - 30,787 (25,482 shorts)
   * - antenna nets
     - 191
     - 198
   * - DRC
     - 23,575
     - 12,049
   * - LVS
     - 946 shorts, 27 wires on SRAM inner met1
     - 1,421 shorts, 2,328 wires on SRAM inner met2
   * - static IR drop, VDD / VSS
     - 0.254% / 0.261%
     - 0.252% / 0.259%

Setup now fails on ``u_dc.config_byte[0].value[1]`` to ``u_dc.system_time[63]``: an ``o31ai_4`` at
the head of the drift correction drives 312 fF (19 pins break the capacitance limit at ss), and
the add behind it is mapped into ``maj3`` chains. The electrical repair on global-route parasitics
that followed the run addresses the first. The LVS faults at the SRAMs' edges rose from 27 to 2,328
and were not looked into.

Own checks of make signoff
==========================

- ``make gates``: passes. All 13 chains shift in the final netlist and the cut chain 9 is caught;
  no control output is unknown after reset, and the floating reset is caught.
- ``make reports``: the clock report fails. clk_core has 5.620 ns of insertion delay and 0.714 ns
  of skew at ss on extracted parasitics (4.305 and 0.344 ns on placement parasitics), and
  ``tx_clk`` 0.547 ns of skew; the rx clocks pass (at most 1.389 ns, skew at most 0.173 ns). The
  Gray report passes on all 16 buses at ss and ff (at ss at most 0.789 ns of skew and 6.230 ns
  from launch to capture). Utilization is 0.538 of the core for cells and macros.
- ``make reports-faults``: every planted fault caught.
- ``make floorplan-check``: fails on one item. One of 5,965 named port-unit cells lies 2.7 um
  outside its band after legalization, over the one-row tolerance; the 140 flash flops lie in the
  fence box that the floorplan derives, the 13 chains are whole, and every planted fault is caught.
- ``make power-sources-check``: passes (248 feed points).

``make signoff`` therefore ended with exit 2, as it should while items are open. The second
invocation (from the finish stage) took 4,772 s.

Still open, and next
====================

- Route to the end: the trial above reached 347 violations in seven rounds, and was still running
  when this record was written. Antenna repair at
  global routing, or a reroute with as many rounds as the route, in place of one round after the
  diodes.
- Setup: electrical repair on global-route parasitics (in the flow since this run) and, for the
  thread register reads, registering the DC unit's thread read bytes inside the unit. A unit-level
  study of that change took the path from 10.26 to 7.38 ns at ss and passed the bench, but it is an
  RTL change after the freeze and has not been made. A split of the 64-bit system-time add gave
  nothing at unit level, because ABC maps the adder into ``maj3`` chains whatever its form.
- ``flow/config.mk`` set ``ABC_CLOCK_PERIOD_IN_PS``, which reaches ABC only as ``abc -D``; the speed
  script has no delay target, and 6,000 and 4,500 ps gave the same netlist, so the setting is gone.
- clk_core insertion delay (5.6 ns extracted against 3.5 ns), ``tx_clk`` skew, clock slew behind the
  port-clock gates that drive their registers directly.
- The SRAM-edge LVS faults (2,328) and the rise in LVS shorts were not looked into.
- Timing-driven placement on top of the routability mode gave better placed timing (-1.17 ns, TNS
  -5.67 ns; after the tree TNS -2.4 ns) but global routing overflowed 27,815 tracks, so it was not
  taken.
