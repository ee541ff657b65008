==================================================================
Run 018: locked cells through the antenna stage, and ECO trials
==================================================================

Two pieces of work on the flow after run 016, each run from a build of that run. The build of
run 018 was on a machine that was replaced before its ECO stage ran; its logs went with it, and
the figures below are those read from its logs while it ran. Run 019 (runs/019) makes the flow
of this record again from a clean checkout.

The antenna stage and the route
===============================

A clone of 9f3e709 (build/ on /var/cache), with run 016's synthesized netlist and its stages up
to the global route (``5_1_grt.odb``; their inputs hash the same), then the new antenna stage and
``make route NUM_CORES=10 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0``.

Run 016's final database failed the floorplan check with 37 flash flops outside their fence.
The antenna stage had locked only the PLACED cells while it legalized its diodes, and the flash
flops are FIRM from global routing on. 20f220a locks the FIRM cells too. A trial of it on run
016's global route showed that repair_antennas moves locked cells all the same: 94 FIRM flash
flops and 20 other cells. 9f3e709 adds ``restore_locked_cells`` (flow/routing.tcl), which puts
each locked cell back at its location and status, legalizes the diodes round them, and wires
the moved cells' nets again in an incremental global route.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - antenna stage
     - 298 s; 114 locked cells put back; 5 nets over the antenna rule after it; setup TNS -1.48
       ns at ss on global-route parasitics (run 016: 223 s, 7 nets, -1.48 ns)
   * - floorplan check on the database after the antenna stage
     - 0 FAILs (run 016's final database: 37 flash flops outside the fence, and a diode counted
       as a second load on bank[0]'s addr1[5] pin net)
   * - detailed routing, 20 rounds at 10 threads
     - 106 minutes; 28 violations after the last round (46, 28, 28, 28 after the last four);
       133 nets over the antenna rule on the routed database

The floorplan check's SRAM driver rule now skips antenna diodes, since a diode on an SRAM pin
net is no second driver load. Its new planted fault ``sram_load``, a buf_4 input moved onto an
SRAM addr0 net, was caught on run 016's final database.

ECO trials on run 016's routed database
=======================================

Probe scripts outside the repository ran flow/eco.tcl's steps on run 016's routed database and
its extraction (``5_eco_before``), at 4 threads. Setup is at ss.

Layer adjustments of the ECO's incremental global route
--------------------------------------------------------

The ECO stage's reroute plans the touched nets with the global-routing stage's layer
adjustments, which leave part of each layer's tracks unused. On a routed database the other nets
already hold real tracks, so the adjustments only push the touched nets round. With the stage's
adjustments, 106 touched nets had guides more than 50 um beyond their pins (worst 549 um), and
setup read -0.45 ns (TNS -5.36 ns) on the reroute's global-route parasitics. With the adjustments
set to 0 on met1 to met4: 77 nets, -0.38 ns (TNS -2.63 ns). The ECO stage now sets them to 0 and
writes the detoured nets to ``<pass>_detours.rpt``.

Why run 016's ECO made setup worse
----------------------------------

Run 016's worst path after the ECO stage (-2.37 ns) ran from thread[0]'s treg_addr through
rebuffer18023, a buf_2 that setup repair at global routing had put in. The net that it drives
had 22 fF on the routed database's extraction and 254 fF after the ECO's reroute: its guides
went from 13 to 176 routing cells round the congested central band. The launching treg_addr
flops are on a gated clock branch, which reaches them 0.57 ns after the capturing treg_rdata
flops' clock. Nothing in that stage measured the nets again after the reroute. The stage now
runs in two passes, each with its own extraction before it (``5_eco_1`` on the routed database,
``5_eco_2`` on the first pass's result).

Useful skew on the register read
--------------------------------

The threads' register read, from each thread's treg_addr through the DC unit's read
multiplexers to the 32 u_regs.treg_rdata flops, is the worst path on every database since run
014. Every path that starts at a treg_rdata flop had 7.7 ns or more of slack. The ECO stage
therefore delays the capture clock of those flops alone: on each clock leaf net that reaches
them, a clkbuf_4 and a clkdlybuf4s50_1 go in ahead of their clock pins. On run 016's routed
database the insertion went on 9 leaf nets:

.. list-table::
   :header-rows: 1

   * - u_regs.treg_rdata[26], at ss
     - slack (ns)
   * - before the skew
     - -0.84
   * - after the skew, before repair
     - +0.17
   * - after the ECO's sizing (worst setup of the design)
     - +0.02, TNS 0
   * - paths from the treg_rdata flops, after the skew
     - +6.65 (7.7 before)

Hold at ff after repair was +0.10 ns, with 96 hold buffers; the treg_rdata scan inputs hold
+0.26 ns or more with scan_en at 1. The hold repair now runs without scan_en's case value, so
that the scan inputs are repaired too. These figures are from before the reroute; the full
two-pass stage first runs in run 019.

What it leaves
==============

- The antenna stage's fixes ran to the routed database in this run, but no final database was
  made from them here.
- The two-pass ECO stage, the useful skew and the zero adjustments are in 8d2d0de and were
  tried only up to the legalization of the first pass.
- The useful skew makes the treg_rdata flops' clock later than the rest of clk_core's sinks,
  which widens the skew that the clock report measures; clk_core's insertion is already over its
  bound (runs/016, runs/017).
