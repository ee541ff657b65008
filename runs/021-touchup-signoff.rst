==========================================================
Run 021: run 020 completed with the touch-up stage, v1.0
==========================================================

``make signoff`` with run 020's command line, in a clone at e99af93 whose build was a copy of run
020's. Every stage up to the ECO stage had the same inputs, so only the new touch-up stage, the
finish, the hand-off views, the sign-off run and the own checks ran. The sign-off run was started
once with run 020's pending rows, stopped, and run again from the start at 91c766e, which takes
out the rows that nothing failed under any more. A clean ``make signoff`` of the tag repeats runs
020 and 021 in one go at 14 threads.

The touch-up stage
==================

The short of ``u_dc._02515_`` with the VDD rail came back after the route and after both ECO
reroutes of the net:

::

    violation type: Short
        srcs: net:u_dc._02515_ net:VDD
        bbox = (2353.9800, 845.6800) - (2354.1200, 846.1600) on Layer met1

The net joins ``u_dc._08172_/Y`` (an ``a21oi_1`` in the row below the rail) to the D pin of a flop
in the row above, 2.7 um apart, and the router kept crossing the rail on met1. The touch-up stage
(flow/touchup.tcl) moves each placed combinational cell of a net at a violation along its row, to
the nearest free site at least one site away, with every other cell locked, and routes its nets
again. Here ``u_dc._08172_`` moved one site (0.46 um) and its four nets were routed again, with
no violation left and no antenna net. The stage read 5_eco_2_drc.rpt and wrote 5_touchup.odb,
which the finish now reads.

Sign-off
========

``SIGNOFF OPEN``: 27 checks passed; slack and electrical open.

.. list-table::
   :header-rows: 1

   * - check
     - run 020
     - run 021
   * - routing
     - 1 short
     - clean
   * - lvs
     - 1 short, VDD with ``u_dc._02515_``
     - clean
   * - drc
     - clean
     - clean
   * - slack (setup at ss)
     - -1.272 ns
     - -1.270 ns, thread[2] ``treg_addr[2]`` to ``u_regs.treg_rdata[21]``, 28 of 16,277
       endpoints, TNS -6.51 ns
   * - hold
     - met
     - met, +0.061 ns at ff (``flash_in[55]``)
   * - electrical at ss
     - 90 slew, 5 capacitance pins
     - the same: worst ``wire18183/A`` 2.557 ns on ``u_dc._05824_``, ``u_dc._11535_/Y`` 231.1 fF
   * - power at tt, static IR drop
     - 91.0 mW, 0.278%
     - 91.0 mW (48.9 mW of it in the SRAMs, from their typical view), 0.278% (5.0 mV)

Utilization is 56.3% of the core with 73,298 placed cells; synthesis gave 47,032 cells.

Own checks
==========

Scan shift passed through all 13 chains (862 and 863 flops on ``clk_core``, 155 on each receive
clock, 354 on ``tx_clk``, 1,119 shifts), and the four-state run passed; both caught their planted
faults. The Gray bus report passed on all 16 buses at ss and ff (worst skew 0.937 ns and launch to
capture 6.467 ns, ``transmit[3]``'s read pointer). The floorplan check passed on the final
database, the 248 feed points agree, and the hand-off read-back passed; each caught its planted
faults. The clock report failed on ``clk_core`` only:

::

    FAIL clk_core insertion delay 5.525 ns over 3.5 ns at thread[3].u_thread.entry_data[4]$_DFF_P_/CLK
    FAIL clk_core skew 1.205 ns over 0.6 ns, from receive[0].u_buffer.rx_time[27]$_DFF_PN0_/CLK to thread[3].u_thread.entry_data[4]$_DFF_P_/CLK

The port clocks pass (at most 1.761 ns of insertion at ss, ``tx_clk``). make signoff ended in
error on the clock report.

What it leaves
==============

- Setup at ss misses by 1.27 ns on the threads' register read. The ECO passes size it to within
  0.3 ns and their reroutes take it back, by detours of a few nets in the congested DC unit.
- 90 slew and 5 capacitance pins at ss, on those same detoured nets.
  ``u_dc._05824_`` (144 um between its pins) has 84 guides over 345 x 310 um. A trial on run
  021's touch-up database took its wires off, disconnected and reconnected a pin inside an
  incremental global route, and found the guides unchanged; whether the router took the same
  detour or did not route the net again was not told apart. Two trials ran the first ECO pass on
  run 020's routed database up to its reroute with ``global_route -end_incremental`` given
  ``-critical_nets_percentage 10`` or ``-resistance_aware``. They left 70 and 71 touched nets with
  guides over 50 um beyond their pins, worst 549.2 um, as run 020 had without them (70, 549.2 um),
  so neither option changes the incremental reroute here. The detours point to the DC unit's
  congestion itself, which the placement has to relieve.
- ``clk_core`` insertion delay 5.525 ns and skew 1.205 ns at ss, against 3.5 ns and 0.6 ns.
- A tie cell with an antenna diode makes the ECO stage replace every tie cell (runs/020).
