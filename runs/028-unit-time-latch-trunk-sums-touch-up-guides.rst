=======================================================================================
Runs 028 and 029: the unit-time latch, trunk repeaters by driver, touch-up reroutes
=======================================================================================

Run 025's sign-off (runs/025) left five classes open: setup at ss on two path classes, 64 slew
pins, two antenna nets, clk_core insertion and global-route overflow. This record holds the
changes made for them, the trials that judged them, one ``make signoff`` from an empty build
(run 028) and two continuations of its routed database through a changed touch-up stage
(runs 029 and 029d).

Changes
=======

bc9cb20, ``dc_unit`` (RTL freeze section of the plan)
  26 of run 025's 30 failing endpoints were ``u_dc.unit_time_q`` flops, behind the thread
  address decode and a chain of eleven buffers that fans the multiplexer select out to 64 bits.
  A write of 0x0900 and its thread are now registered, and the unit time is taken one cycle
  later. ``make mutants`` on bc9cb20: bench 18 of 18, lines 99.3%, branches 98.6%, mutants 29 of
  30, control 18 of 20. A first version also registered the host's register read, which made the
  bench fail (``no reg_ack for 0x0100 in cycle 2``): the interface specification acknowledges a
  register access in cycle 2, so that part was dropped before the commit.

473000c, ECO stage
  ``u_host.reg_rdata`` (32 flops) joins the 64 ``treg_rdata`` flops under the ECO's useful skew.
  On run 028 their clock arrived 0.21 to 0.32 ns before the latest sink, under the 0.5 ns at
  which the cells go in, so the stage added none (``eco: useful skew on clock_gate157_*``).

e43921c, tree stage
  A trunk level's repeater count comes from the longest sum of one driver's load wires, not from
  its longest single wire (plan, Clock trees).

8835012, flow/antenna_rounds.tcl
  The ECO stage's antenna rounds move to their own file, and the touch-up stage runs further
  rounds on what the ECO leaves, also when there is no routing violation. The margin stays 10%
  (trial ecoV below).

6177ba4 and c19e5eb, touch-up stage
  A two-pin net at a short against a macro, and a two-pin net into a pin over the slew limit on
  the ECO stage's last extraction, is routed again within guides along the one of its two
  L-shaped paths that crosses no macro. Six antenna rounds.

Trials
======

trT, trunk repeaters (e43921c on run 025's placed database, ``make grt`` at 6 threads)
  - Tree stage: 19 trunk repeaters (run 025: 1); the level-1 wires, 1,537 um behind one
    driver, and the level-3 wires, 1,510 um, got one each. Balanced nodes 4.187 to 4.429 ns on
    placement parasitics (run 025: 3.893 to 4.137 ns).
  - Global routing: overflow 183 (181). After the stage's repair -0.74 ns, TNS -1.38 ns
    (-0.27 and -0.27 ns); worst ``u_arbiter.bank_read[1].word[13]``.
  - The two stages' databases routed globally again by an own script, sinks at ss: 4.340 to
    4.937 ns (run 025: 4.255 to 4.922 ns); the bank[1] read path -0.343 ns (-0.845 ns).
  - The change went into run 028.

ecoV, antenna margin (8835012's parent, the ECO stage on run 025's routed database, 4 threads)
  - With the margin at 10, 30 and 50% in rounds 1 to 3 of the first pass: 512 diodes and 29 nets
    left, then 566 diodes and 16 nets left (run 025 at 10%: 156 diodes, 5 nets), then 3,212
    diodes in the third round.
  - A margin acts on every net, not on those that came back. Stopped; the margin stays at 10%.

ecoW, box guides up to 500 um (flow4, the ECO stage on run 025's routed database, 6 threads)
  - The first pass gave 106 nets guides over their pins' box (run 025: 12), and 3 detoured nets
    were left (45).
  - Slew pins at ss on its extraction: 190 (run 025 after its first pass: 239).
  - Its detailed route ended at 946 violations after ten rounds, and 2,393 after the antenna
    rounds (run 025: 1).
  - Stopped; the box limit stays at 150 um, and flow4 is not merged.

Run 028: make signoff from an empty build
==========================================

What ran: 15d639d (main with bc9cb20, e43921c and 473000c), then c175a25 from the ECO stage on,
8 threads. The run was stopped during the ECO stage's first extraction and started again on
c175a25 so that its stamps match what ran. Stages up to routing were reused by content. 12:30 to
15:13, 162 minutes.

Stage figures:

- Synthesis: 46,941 cells, 429 s.
- Placement: +0.114 ns at ss (run 025: -0.21 ns), 306 s.
- Tree stage:
  - 25 wide gates, 46 copies, 297 nodes;
  - 35 trunk repeaters, two on each level-3 wire (1,714 um behind one driver);
  - balanced 4.058 to 4.299 ns;
  - 123 s.
- Global routing: overflow 369 (met1 84, met2 72, met3 189, met4 24), -0.28 ns after repair
  (TNS -0.66 ns), 377 s.
- Detailed routing: 5 violations after 20 rounds, 2,012 s, all of ``net14693`` at bank[0]'s
  south-east corner.
- ECO stage, from its first extraction to the last:
  - slew pins 493, then 36, then 29;
  - 41 routing violations left, 39 of them ``net14693`` against bank[0]'s SRAM and rings;
  - one antenna net left after the second pass.
- Touch-up: no cell at the violations; its antenna rounds reached 0 nets after the third; 43
  routing violations left.

Sign-off: SIGNOFF FAIL, 24 passed.

- Routing, LVS: the shorts of ``net14693`` on met2 and met3 with bank[0] and with VDD and VSS.
- Antenna: no net over the rule. The check failed only because the pending row for two antenna
  nets had nothing left under it.
- Slack: -0.920 ns at ss, ``bank[1].u_bank.u_sram/dout1[11]`` to
  ``u_arbiter.bank_read[1].word[11]``, 11 of 16,393 endpoints, TNS -1.777 ns. No unit-time or
  host-read endpoint misses. The path has eleven repeaters; the one behind ``wire14819`` takes
  1.810 ns on a net that the routes drew round.
- Electrical: 29 slew pins at ss, worst ``wire14362/A`` 2.208 ns and ``wire14818/A`` 1.916 ns.
  No clock trunk pin is among them (run 025: nine). 3 pins at tt, 2 at ff, none over
  capacitance.
- Hold +0.088 ns. Power 91.0 mW, IR 0.278%. DRC, clocks and the other items pass.

Own checks:

- Clock report: clk_core 4.288 to 4.687 ns at ss, skew 0.399 ns. It fails on insertion (limit
  3.5 ns); run 025 gave 5.403 and 0.553 ns.
- Gray report, floorplan check, utilization (0.550), gates, power sources and hand-off pass.

Run 029: the touch-up with macro-short reroutes
================================================

What ran: 6177ba4, ``make touchup`` then ``make signoff`` on run 028's build up to the ECO
stage, touch-up at 6 threads, the rest at 8.

- Touch-up: ``net14693`` and ``net14494`` routed again within L-shaped guides below bank[0]
  and in the gap; 0 violations after the reroute.
- The three antenna rounds left one net, ``net9990`` on met2 into
  ``thread[1].u_thread.stage3_data[4]`` (ratio 537.6, at most 400).
- Sign-off: SIGNOFF OPEN, 26 passed; open: antenna, slack, electrical.
  - Routing (0 violations), DRC and LVS pass.
  - Antenna: the one net.
  - Slack -0.923 ns on the same bank[1] read path.
  - 29 slew pins at ss.
  - Hold +0.088 ns, power 91.0 mW, IR 0.278%.

Run 029d: the touch-up with slew-net reroutes and six antenna rounds
=====================================================================

What ran: c19e5eb, ``make signoff`` on run 028's build up to the ECO stage, 7 threads.

- Touch-up: 17 two-pin nets into slew pins and the 2 macro-short nets got L-shaped guides,
  and three of them kept the global router's guides because both L paths cross a macro. 0
  violations after the reroute. Two antenna nets before its rounds.

- Sign-off: SIGNOFF FAIL, 26 passed; failed: antenna; open: slack, electrical.
  - Antenna: no net over the rule. The check failed only because the pending row for two
    antenna nets had nothing left under it.
  - Slack -0.227 ns at ss (run 028: -0.920 ns), ``bank[1].u_bank.u_sram/dout1[1]`` to
    ``u_arbiter.bank_read[1].word[1]``, 10 of 16,393 endpoints, TNS -0.914 ns.
  - 14 slew pins at ss (29), worst ``wire14362/A`` 2.234 ns, one of the nets whose L paths both
    cross a macro; 1 pin at tt, 1 at ff; none over capacitance.
  - Routing (0 violations), DRC and LVS pass. Hold +0.088 ns, power 91.0 mW, IR 0.278%.
- Own checks: the clock report fails on insertion, 4.287 to 4.684 ns at ss, skew 0.397 ns;
  Gray report, floorplan check, utilization (0.550), gates, power sources and hand-off pass.
- Run time: the touch-up took 24 minutes, ``make signoff`` from it 16:01 to 16:26 for the
  sign-off command and own checks.
- Main's stage inputs equal c19e5eb. The picture ``esc_routed_029.png`` is of this run's GDS.

Still open
==========

- Slack: the bank[1] read over port 1, which faces the edge channel, through the gap and eleven
  repeaters to the arbiter in the band, within the macro's half cycle.
- Electrical: 14 slew pins at ss on long repeater nets.
- clk_core insertion: 4.684 ns against 3.5 ns.
- Global-route overflow: 369 tracks.
