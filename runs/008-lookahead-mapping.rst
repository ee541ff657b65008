=======================================================
Run 008: detailed-routing markers and a lighter mapping
=======================================================

Run 007 ended in detailed routing with 162,525 router violations after three rounds. This run
first looked at where those markers lie, then at the netlist behind them, and changed the flow's
technology mapping. The RTL is unchanged (fd415b7).

Where the markers of run 007 lie
================================

A copy of flow/route.tcl on run 007's global route (two rounds, ``-droute_end_iter 1``, 12 threads,
a report after each round; ``build/lead/dr_diag.tcl``) gave the same counts as run 007: 181,140
violations after the first round and 165,901 after the second. Its report holds 20,433 markers:

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - short on met1
     - 8,929
   * - spacing on met1
     - 6,466
   * - spacing on met2
     - 2,493
   * - spacing on met3
     - 1,033
   * - short on met2
     - 962
   * - other (cut spacing, cut shorts, minimum hole)
     - 550

They cover the whole central band, not only the DC unit: 200 to 450 markers in each 100 um square
between x = 700 and 1,500 um, where the threads, windows and arbiter sit, and up to 540 over the DC
unit. Of the nets named in them, repair buffers' nets (``net*``) come 9,869 times, the windows'
7,191, the threads' 4,881, the arbiter's 4,661 and the DC unit's 2,799. The picture shows them over
run 007's placed cells (``klayout -zz -r flow/layout_picture.py -rd
layout_def=build/flow/4_place.def -rd picture=runs/esc_markers_007.png -rd
route_markers=build/lead/drd/drc_iter0.rpt``):

.. image:: esc_markers_007.png
   :width: 100%

The markers stand in bands about 55 um wide every 96.6 um, which is two of the router's worker
columns (seven routing cells of 6.9 um each); the cell density of the placement has no such period
(38 to 55% in every 10 um column between x = 600 and 1,300 um). This was read, not explained: the
bands may be where the second round had not yet reworked the first round's shorts.

Cells against the plan
======================

The placed design of run 007 had 80,000 cells. Synthesized cells by unit, against the estimates of
the specification (Data flow and units):

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - run 007 (delay mapping)
     - run 008 (lookahead mapping)
   * - ``map_window`` x 6
     - 3,600
     - 16,256
     - 10,734
   * - ``dc_unit``
     - 5,000
     - 14,494
     - 9,631
   * - ``dg_thread`` x 4
     - 11,400
     - 13,047
     - 9,225
   * - ``mem_arbiter``
     - 2,500
     - 8,273
     - 6,833
   * - ``esc_regs``, ``host_port``, ``irq``
     - 3,500
     - 4,488
     - 3,441
   * - receive units x 4 (``mii_rx``, ``rx_buffer``)
     - 5,280
     - 4,015
     - 2,501
   * - transmit units x 4 (``tx_buffer``, ``mii_tx``)
     - 4,480
     - 4,562
     - 3,312

Each window is a 32-bit subtract, a 16-bit compare and a 16-bit add shared by the four threads, with
about 180 flops, and took 2,709 cells with the delay mapping. In run 007 repair added about 11,500
buffers on top (7,875 of them long-wire buffers), since the threads' register and logical-address buses cross the
central band to every window, the register file and the DC unit.

Mappings
========

The flow mapped with a coarse synth without ABC and ABC's area script (``delay``), chosen in run
001 so that the 64-bit time arithmetic did not fall into ripple chains of full-adder cells. Three
mappings of the same RTL, each placed with flow/gplace.tcl and flow/place.tcl at a density of
0.45 (ss, ideal clocks):

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area (um2, macros included)
     - setup WNS / TNS (ns), failing endpoints
   * - delay (runs 001 to 007)
     - 66,751
     - 1,984,749
     - -0.421 / -1.03, 9
   * - stock (ORFS defaults, full adders extracted)
     - 46,256
     - 1.97 M
     - -5.560 / -215.5, 198
   * - lookahead (ORFS defaults, adders left to the Kogge-Stone map)
     - 46,746
     - 1.97 M
     - -0.570 / -1.26, 7

The stock mapping's worst path is a window's 32-bit subtract, a ripple of half-adder cells. The
lookahead mapping keeps the carry-lookahead adders and ABC's speed script, and gives 30% fewer cells
at about the same area and placed timing; its seven failing endpoints are the DC unit's system-time
add (-0.57 ns), a thread's register read and a window's physical address. flow/config.mk now maps
with ``lookahead`` (``FLOW_MAPPING``).

The flow on the lookahead netlist
=================================

``make grt`` (8 threads) from synthesis: synthesis 218 s, placement 425 s, tree 208 s and 65 s,
global routing and repair 1,287 s.

- Placement: setup -0.570 ns (TNS -1.26 ns, 7 endpoints), hold met at ff.
- After the tree and its repair (placement parasitics): setup -0.692 ns at
  ``u_dc.system_time[63]`` (14 endpoints); 344 hold buffers.
- Global routing, fifteen rounds: 2,862 tracks of overflow (4,414 in run 007), 7.75 M um of wire
  (8.81 M), 60,718 nets (80,361)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            694476        312170           44.95%             4 /  1 / 891
    met2            613086        311818           50.86%             1 /  3 / 576
    met3            454321        183014           40.28%             4 /  1 / 1121
    met4            286812         85285           29.74%             1 /  2 / 274
    Total          2048695        892287           43.55%            10 /  7 / 2862

- Setup on global-route parasitics -3.044 ns before repair, -2.628 ns after (TNS -28 ns, 30
  endpoints) at ``u_regs.treg_rdata[1]``; ``transmit[0].u_buffer.u_pointer_sync.stage[2]`` reads
  -1.36 ns. Hold repaired to the 0.1 ns margin with 65 buffers.

The overflow now stands in two columns across the central band, each in line with a channel
between two SRAMs: x = 1,255 to 1,335 um (between the first and second macro of each row) and
x = 1,865 to 1,945 um (west of the channel between the second and third, over the DC unit), and
at the mouths of those channels by the lower row. Those channels carry port 0 of each bank (writes
and host reads) from the arbiter to the pins that face the core edge. Picture
(``... -rd congestion=build/flow/5_grt_congestion.rpt``):

.. image:: esc_congestion_008.png
   :width: 100%

Detailed routing, time-boxed
============================

Two time-boxed attempts at more rounds were stopped to leave time for the later stages: ``make
route`` with rounds 0 to 3 on run 007's global route (14 threads, stopped in its third round for the
mapping change; 181,140 and 165,901 as before), and rounds 0 to 4 on this run's global route (12
threads, stopped at 60% of the first round with 61,166 markers, where run 007 had 85,379). The
stage that stands was then run with one round for the route and one for the antenna reroute
(``make route NUM_CORES=14 FLOW_ROUTE_ROUNDS=0 FLOW_ANTENNA_ROUNDS=0``, 3,321 s):

- First round: 131,184 violations (181,140 in run 007), 6.35 M um of wire::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    196      0      2      0     17      0      1      0
    Metal Spacing        0      0  12157      0   4755      0   3570      0    106
    Min Hole             0      0     53      0      1      0      0      0      0
    NS Metal             0      0      3      0      0      0      0      0      0
    Recheck            109      0   4895      0   2601      0   1450      0    645
    Short                0      4  75007     59  15868     63   8573     13   1036

- Antenna check: 1,134 nets and 1,441 pins; repair put in 3,233 diodes (``GRT-0243``: some nets
  could not be repaired with diodes).
- The antenna reroute, one round, went back over the whole design and ended with 320,687
  violations (180,337 shorts on met1), 6.23 M um of wire; 191 nets and 252 pins still broke the
  antenna rule. Its report holds 30,852 markers, now along the edges of the router's worker
  columns and rows as well as inside them (``-rd route_markers=build/flow/5_route_drc.rpt``):

.. image:: esc_markers_008.png
   :width: 100%

One round of rerouting after the diodes does more harm than good on a layout this crowded: the
stage should either run antenna repair after the route has converged or give the reroute as many
rounds as the route.

Finish and GDS
==============

``FLOW_ECO_ROUNDS=none`` took the routed database to the finish stage as it was, since one ECO
round (extraction, repair, reroute of every marker) would not have left time for the sign-off run.
The finish stage and the GDS then ran on a routed database for the first time. The GDS rule wrote
to ``6_final.gds.part``, from which KLayout cannot tell the format (``Cannot determine format from
filename``); it now writes ``6_final.part.gds`` and renames it. GDS: 44 s.

ECO stage
=========

The ECO stage was tried on a copy of the routed database (4 threads, ``build/lead/eco``). With
extracted parasitics it read setup -3.837 ns at ss (177 endpoints, TNS -95.8 ns) at
``u_regs.treg_rdata[6]``. ``repair_timing`` then crashed with signal 11 in
``estimateSlewsAfterBufferRemoval`` after ``EST-0026`` warnings of missing routes, which the
routing's open nets give. flow/eco.tcl now repairs with ``-skip_buffer_removal``; the second trial
stopped with ``RSZ-0074`` (``Failed to build tree from global routes for pin 'rebuffer11080/X'``,
a buffer that repair had just put in). The stage has not run to its end on a routed database.

Hand-off views and own checks
=============================

``make -j 3 handoff`` wrote every view in 10 minutes (extraction and timing model one session a
corner). Its timing report on extracted parasitics (ss setup, ff hold)::

    clock      mode    setup WNS at     hold WNS at   crossings    worst
    clk_core   func       -3.837 ss        0.035 ff         116    3.879
    rx_clk0    func        5.951 ss        0.163 ff           2    6.970
    tx_clk     func       -1.566 ss       -0.034 ff         278    0.795

The own checks of ``make signoff``, each run on the final database with the hand-off SPEF:

- ``make gates``: passes; all 13 chains shift in the final netlist and the cut chain is caught,
  no control output unknown after reset and the floating reset caught.
- ``make reports``: the clock report fails: ``clk_core`` insertion 5.165 ns and skew 1.568 ns at
  ss (limits 3.5 and 0.6); the rx clocks (at most 1.386 ns, skew at most 0.177 ns) and
  ``tx_clk`` (1.717 ns, 0.185 ns) pass. The Gray report fails: the lookahead mapping leaves bits 1
  and 2 of the eight ``write_gray`` buses without their register names (``receive[0].u_buffer._191_``
  and ``_192_``), so the report finds one bit of each. The other eight buses pass, with at most
  0.200 ns of skew and 2.107 ns from launch to capture at ss. The utilization report gives 0.530 of
  the core for cells and macros (limits 0.45 to 0.60), 63,603 cells of which 3,233 antenna diodes.
- ``make reports-faults``: every planted fault caught.
- ``make floorplan-check`` on the final database fails for two reasons that belong to the placed
  database: it counts the filler cells (0.972) and looks for the flash fence, which global routing
  removes. On the placed database of this run it passes (0.530, 140 flash flops in the fence,
  5,965 of 5,965 port-unit cells in their bands).
- ``make power-sources-check``: passes.

Whole sign-off run
==================

``signoff run signoff/esc.toml -j 6 --out build/signoff/esc`` on the final database and GDS of
this run, beside the hand-off views (the parts of ``make signoff`` side by side; 62 minutes, DRC
the longest at 3,719 s). The run was made without ``--record``. Its verdict line::

    SIGNOFF FAIL esc (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions; open:
    routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
    levels, faults

The fifteen failed checks passed every item of their own and failed only on their pending rows,
written before any layout existed ("nothing fails under the pending row ...: remove the row");
signoff/pending no longer lists them. What stays open, with the run's figures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -3.841 ns at ss (``thread[0].u_thread.treg_addr[0]`` to ``u_regs.treg_rdata[6]``, 173
       of 16,243 endpoints, TNS -96.1 ns); output hold -0.034 ns at ff on ``mii3_txd[1]``, 8 of 209
       outputs. Setup at tt +0.560 ns, at ff +1.456 ns; shift mode met at every corner.
   * - clocks
     - ``clk_core`` port-register skew 0.621 ns at ss (limit 0.5, ``u_host.hmem_wdata[20]``); clock
       slew 765 ps at tt (limit 150) on 812 of 7,873 clock pins
   * - electrical
     - slew over the limit on 6,472 pins at ss, worst 12.78 ns at the 22 fanout buffers that the
       ``scan_en`` port drives without a buffer of its own; 12 pins over capacitance
   * - antenna
     - 191 nets, worst ratio 2,837 on met3
   * - routing
     - 36,966 violations in the routed database
   * - drc
     - 23,575: m1.2 10,295, m2.2 6,598, m3.2 4,021, m1.7 1,948, m2.7 301, ct.2 216 and 13 rules with
       fewer
   * - lvs
     - 946 shorts (one of them VDD with VSS at a cell's well pins) and 27 wires touching the inner
       met1 of the 2 KB SRAMs at their edges
   * - record
     - runs/signoff.csv has no row: the run was made without ``--record``

Passed with figures: bench (99.997 Mb/s, 536.9 ns, 40.5 ns), coverage (99.3% of lines, 98.4% of
branches), mutants (29 of 30, 18 of 20 in control logic), gatesim (20 of 20 runs on the synthesized
and final netlists), equivalence of the final netlist with the RTL (with ``scan_en`` at 0), power
88.9 mW at tt on the workload (48.9 mW of it in the macros), static IR
drop 0.254% on VDD and 0.261% on VSS against 3%, utilization 54.0%, 63,603 placed cells.
