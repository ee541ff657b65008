=====================================================
Run 026: the ECO stage with box guides, a second time
=====================================================

Run 023's ECO configuration once more, with the touch-up stage that run 024 mended, so that
run 023's gain can be told from the spread of the incremental global route (runs/024). The
checkout was 4284c9f (branch ``eco-boxes``): main at ee85362 with flow/eco.tcl, flow/eco_guides.tcl
and the ECO stamp list of flow/flow.mk taken back from 1bfb762, so that a rerouted net whose new
guides make a detour takes its old guides back, or gets guides over its pins' box when that box
is at most 150 um on a side (runs/023). The build held run 024's stages up to the routed database,
which are those of runs 020 and 022 (runs/022), and the command was run 020's at 7 threads::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=7 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0 \
      FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3

A second clone with the same command was stopped in its first ECO pass, to give its threads to
run 025; it left no figures.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - run 022 (v1.0, 14 threads)
     - run 023 (boxes, 14 threads)
     - run 024 (old guides, 14 threads)
     - run 026 (boxes, 7 threads)
   * - pass 1: old guides back, boxes, new kept
     - (none)
     - 36, 21, 105
     - 36, none, 126
     - 35, 21, 105
   * - setup at ss after pass 1
     - -1.01 ns, TNS -6.44 ns
     - -0.26 ns, TNS -2.53 ns
     - -0.88 ns, TNS -4.52 ns
     - -0.30 ns (``u_host.reg_rdata[13]``), TNS -2.23 ns
   * - setup at ss after pass 2
     - -1.00 ns, TNS -6.00 ns
     - -0.15 ns, TNS -0.96 ns
     - -0.94 ns, TNS -3.62 ns
     - -0.16 ns (``u_arbiter.bank_read[1].word[8]``), TNS -1.39 ns
   * - slew, capacitance pins at ss after pass 2
     - 99, 5
     - 64, 0
     - 75, 3
     - 64, 0
   * - routing violations after the ECO stage
     - 4
     - 42
     - 50
     - 4

Pass 1 gave back the same counts of old guides and boxes as run 023's, and both passes came out
within 0.04 ns of run 023's, so two runs now place the box-guide ECO stage near -0.15 ns after
its second pass, against -0.94 and -1.00 ns without the boxes. Unlike run 023, pass 2 ended at
4 routing violations (run 023: 42). The touch-up stage took up 2 cells at them (``u_dc._11489_``
had no free site and stayed), routed 11 nets again and ended at no violation and no antenna net.
Stage times at 7 threads, with other runs beside it: ECO pass 1 2,447 s, pass 2 1,993 s, touch-up
559 s; 139 minutes from the start of the ECO stage to the end of the own checks.

Sign-off
========

``SIGNOFF OPEN``: 27 checks passed; slack and electrical open, as in runs 022 and 024.

.. list-table::
   :header-rows: 1

   * - check
     - run 022 (v1.0)
     - run 026
   * - slack (setup at ss)
     - -0.993 ns, 23 endpoints, TNS -6.09 ns
     - -0.155 ns, ``bank[1].u_bank.u_sram/dout1[8]`` to ``u_arbiter.bank_read[1].word[8]``, 22 of
       16,277 endpoints, TNS -1.466 ns; then ``u_host.reg_rdata[13]`` -0.152 ns and
       ``u_regs.treg_rdata[21]`` -0.125 ns
   * - hold
     - +0.058 ns
     - +0.058 ns
   * - electrical at ss
     - 99 slew pins (worst 2.274 ns), 5 capacitance pins
     - 64 slew pins (worst ``wire13822/A`` 1.696 ns, then ``wire14712/A`` 1.471 ns), no capacitance
       pin
   * - electrical at tt and ff
     - 22 and 10 slew pins
     - 3 and 1 slew pins
   * - routing, antenna, drc, lvs, grid, ir, clocks, power
     - pass
     - pass (IR 0.278%, clock slew 127.2 ps, 91.0 mW)

Every own check ran and passed, with its planted faults caught, except the clock report:
``clk_core`` insertion 5.528 ns and skew 1.206 ns at ss, the tree being run 020's.

What it decided
===============

The box guides' gain repeats: -0.155 ns at sign-off, where the same routed database gave
-0.993 ns with v1.0's reroute (run 022) and -0.935 ns with old guides alone (run 024). The
routing cost that runs 023 and 024 saw was cleared by the touch-up stage here. The box-guide ECO
stage therefore goes back into the flow (1bfb762's flow/eco_guides.tcl and its calls in
flow/eco.tcl), with run 025 as its first run from an empty build.

The worst slew pins are now on long repeater nets (``wire13822``, ``wire14712``, ``wire17852``)
and on thread[3]'s entry gate (``clock_gate32_0/A`` to ``clock_gate32_3/A``, 1.01 to 1.07 ns),
which run 025's gate copies address.
