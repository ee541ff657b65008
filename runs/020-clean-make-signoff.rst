======================================================================
Run 020: make signoff from a clean checkout, constant gates, clkbuf_8
======================================================================

``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clone with an empty build/ (the machine had
been replaced again). The clone started at 6eb2b09 with ``FLOW_ECO_ANTENNA_ROUNDS=1``. make was
stopped when the ECO stage was about to start, the clone was brought to 2303170 and make started
again with three antenna rounds; every earlier stage stood, since their inputs had not changed.
The first ECO attempt stopped in its middle extraction (below), and the ECO stage ran again from
its start at fdea373. Every stage input is that of fdea373. This machine is about twice as fast
as the last one: the route took 29 minutes at 14 threads against 63.

What changed since run 019
==========================

- 6ad820e: cells that the antenna repair moved go back with their own orientation.
- 19485a1: the useful-skew leaf ahead of the ``treg_rdata`` flops is a ``clkbuf_8``.
- 2303170, fdea373: the ECO stage takes out every gate whose output the tie cells make constant
  and gives each of its loads a tie cell of its own (flow/constant_gates.tcl). Units are
  synthesized one at a time, so a unit's constant output reached logic in another unit that
  synthesis could not fold. repair_design leaves constant nets alone, and the ``or2_0`` at the east
  edge that drove 510 um to ``u_regs._5686_/B`` (5.07 ns of slew at ss in run 019) was never
  repaired. On the globally placed database 217 cells had a constant output for every input,
  117 of them the buffers that the placement stage already takes out and 8 the SRAM pin drivers
  of the write mailbox's unused port 1.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 466
     - 47,038 cells
   * - floorplan, global placement, placement
     - 9, 84, 475
     - as run 019
   * - clock trees, scan-shift hold
     - 174, 29
     - as run 019
   * - global routing and repair, antenna
     - 510, 83
     - overflow 666 (met1 223, met2 103, met3 310, met4 30), TNS -30.52 ns before repair and
       -1.71 ns after
   * - detailed routing, 20 rounds
     - 1,741
     - 21 violations: 16 shorts of net14922 against bank[0]'s obstructions and VSS, 4 of
       net13623 and net13624, 1 of ``u_dc._02515_`` with VDD
   * - ECO pass 1
     - 113 + 1,532
     - 160 antenna nets, 380 diodes; 92 constant gates out, 108 tie cells in, 140 out; useful
       skew on 9 leaves (``clkdlybuf4s25_1``, flops at 5.21 to 5.43 ns against the latest other
       sink at 5.537 ns); setup sized from -0.524 to +0.020 ns; 28 hold buffers; 3,538 nets
       rerouted, 70 with guides over 50 um beyond their pins; 43 violations; antenna 36, 1, 0
       nets after the three rounds
   * - ECO pass 2
     - 107 + 1,714
     - setup -2.44 ns after pass 1's reroute, sized to -0.286 ns; 4,312 nets rerouted;
       3 violations, all the short of ``u_dc._02515_`` with VDD; no antenna net
   * - extraction after the ECO
     - about 110
     - setup -1.28 ns, ``u_regs.treg_rdata[21]``, TNS -6.41 ns

The two nets at bank[0]'s south-east corner that had shorted in runs 016 to 019 were routed
cleanly by the first ECO pass, which routes the nets at the last route's violations again.

First ECO attempt
=================

The first attempt stopped after pass 1, in the middle extraction's log check:

::

    [WARNING STA-1652] build/flow/5_eco_mid_ss.spef line 3541366, pin constant_tie_101:24 not found.
    log_check: 216 problem lines in build/flow/logs/5_eco_mid.log

Each new tie cell and its net had the same name, so the SPEF name map gave both one index and the
reader took the net's internal nodes for pins of the cell. fdea373 names the nets
``constant_net_N``.

The reroute
===========

Each ECO reroute again took back what its sizing had gained. After pass 1 the worst path ran
through ``u_dc._04063_``, the net of a ``mux2i_2`` output whose two pins are 60 um apart: the
reroute gave it guides 146 um beyond its pins, and in the first attempt's middle extraction it read
177 fF and 3.6 ns of slew, for -1.97 ns at ``u_host.reg_rdata[4]`` (-2.44 ns at the same endpoint
in the second attempt). Pass 2 repaired that, and its own reroute left ``u_dc._05824_`` (144 um
between its pins) at 231 fF and the register read at -1.27 ns.

A trial on run 020's routed database ran pass 1 up to its global reroute and then timed the
touched nets on their new guides and every other net on the extraction (a SPEF without the touched
nets). It read -0.17 ns, where the extraction after the first attempt's pass 1 read -1.97 ns, so the
guides do not show what the detailed router makes of the congested DC unit. repair_design on
global-route parasitics then stopped with RSZ-0074 on a net whose guides the router had read back
from the database. The trial did not land.

In pass 2, one tie cell (``constant_tie_84``, at a pin of the read mailbox's SRAM) drove an
antenna diode of pass 1 besides its load. The stage counted that as a tie cell with
more than one load and ran flow/constant_nets.tcl, whose repair_tie_fanout replaced all 1,942 tie
cells (753 low, 1,189 high). Their nets went to the reroute with the rest. Diodes should not count
as loads there; this is not fixed.

Sign-off
========

``SIGNOFF FAIL``: 20 checks passed; grid, antenna, ir, drc and clocks failed, each only on its
pending row, which nothing failed under any more; routing, lvs, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - check
     - run 019
     - run 020
   * - slack (setup at ss)
     - -0.865 ns, 28 endpoints, TNS -5.24 ns
     - -1.272 ns, thread[2] ``treg_addr[2]`` to ``u_regs.treg_rdata[21]``, 28 of 16,277
       endpoints, TNS -6.51 ns
   * - hold at ff
     - +0.067 ns
     - +0.061 ns (``flash_in[55]``)
   * - electrical at ss
     - 129 slew, 2 capacitance pins, worst ``u_regs._5686_/B`` 5.07 ns
     - 90 slew, 5 capacitance pins, worst ``wire18183/A`` 2.557 ns on ``u_dc._05824_``
   * - antenna
     - 8 nets
     - none
   * - routing
     - 38 violations
     - 1, ``u_dc._02515_`` with VDD on met1 at (2,354.05, 845.92) um
   * - grid, ir
     - fail (47 cells in rows of the other orientation)
     - pass
   * - clocks (150 ps at tt)
     - 7 pins over
     - pass
   * - drc
     - nwell, implant, hvtp and m4.2 rules
     - clean
   * - lvs
     - 1 short, VDD with VSS
     - 1 short, VDD with ``u_dc._02515_`` at ``u_dc._08172_/Y``

The short stayed through the route and both ECO passes, since the router only reroutes the net
and the pins stay where they are. Run 021 adds a touch-up stage for it.

Own checks
==========

Scan shift through the 13 chains and the four-state run passed and caught their planted faults.
The own checks were then stopped by mistake while the clock report ran, after its ss session had
finished, so the ff clock report, the planted faults of the reports, the floorplan check and the
feed-point check did not run on run 020. make handoff-check ran on its own afterwards and passed:
the abstract with each of the three models (454 signal and 2 supply pins agree) and both SDC files
on the netlist; its planted faults did not run. Run 021 runs every own check.
