===============================================================
Run 035: sign-off of the layout with the flush mend
===============================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 80fe823, from 14:38 to 17:31
(the sign-off command ended at about 16:55), on run 034's build. Run 034 (2324271) had run the
patch, ECO and touch-up stages and was stopped in the straighten stage. The stamps of the stages up
to the touch-up matched, since main's flow inputs to them are run 034's (7680f0f only splits the
ECO stage's make target). ``make`` therefore started at the straighten stage and ran it, the drive
stage, the final stage, the hand-off views, the sign-off command and our own checks. This is the
first sign-off run of the patch stage (the flush mend of a3e22be as a functional ECO) and of the
straighten stage of da20691 (up to 20 paths to each endpoint).

Flow
====

- Straighten stage (270 s of extraction, 1,656 s): 171 paths within 0.1 ns of failing at ss. Nine
  chains were put back on their line, 26 repeaters removed and 9 moved. Three chains were left
  because every L crosses a macro: two from the port-1 read registers of bank[3] and bank[1], and
  one more from bank[1]. The reroute of 18 chain nets and 2,167 nets with extension points ended
  with no violation. Three nets were left over the antenna rule for the drive stage.
- Drive stage (289 s of extraction, 2,179 s): setup -0.11 ns and 87 slew pins at ss on its
  extraction (run 032 there: -0.17 ns, 48 pins). It resized 8 drivers and buffered 12 nets, and
  left 1: ``u_arbiter._09059_``, an a222oi_1, which is the strongest of its kind, with one load
  22 um away. It routed 2,204 nets again (2,163 for extension points). Its two antenna rounds put in
  29 diodes and left no net over the rule.
- After the drive stage, on its extraction: 4 slew pins at ss, setup -0.11 ns, hold +0.10 ns.

Sign-off
========

``SIGNOFF OPEN``, 27 passed, open: slack and electrical.

- Slack: setup -0.113 ns at ss, ``thread[3].u_thread.treg_addr[3]`` to
  ``u_regs.treg_rdata_units_q[31]``, 26 of 18,496 endpoints, TNS -0.724 ns. The failing endpoints
  are those in the report of the drive stage's extraction:
  - two of the register file's read flops, ``treg_rdata_units_q[31]`` and ``[30]``;
  - the DC unit's ``sync1_time_q``, behind the daisy chain of eleven repeaters from its select;
  - the arbiter's ``write_buffer[3].waiting_data``.

  The worst path has an or4_1 in the register file's read multiplexer that takes 1.44 ns.
- Electrical: 4 slew pins at ss in both modes. The worst are ``u_arbiter._09059_/Y`` and
  ``wire8441/A``, at 0.883 ns: the a222oi_1 that the drive stage left, and its clkbuf_1 load. The
  others are ``u_arbiter._08991_/A0`` at 0.857 ns, where a buf_16 drives 0.29 pF of wire round the
  band for 457 um between the pins, and ``bank[2].u_bank.u_sram/din0[28]`` at 0.798 ns. None is
  over capacitance, and none is at tt or ff.
- Hold +0.084 ns (shift mode at ff). Power 95.04 mW (an estimate: the SRAMs have typical views
  only). IR drop 0.282% (5.07 mV). Clock slew at tt 134.4 ps.
- Equivalence (6 of 6), rtl (6 of 6) and gate simulation (20 of 20) pass. They run on the
  patched netlist against 1_synth_rtl.v, the synthesis of the RTL as it is. Routing, DRC, LVS,
  antenna, grid, crossings, coverage (99.4% of lines, 98.7% of branches) and mutants (30 of 30,
  and 19 of 20 in control, survivor 110) pass as well.

Own checks:

- The clock report fails on insertion: ``clk_core`` has 4.440 ns at ss (limit 3.5 ns), latest
  ``u_arbiter.bank_read[1].held_data[30]``, and 0.502 ns of skew. The port clocks pass, at most
  1.635 ns (tx_clk) with at most 0.324 ns of skew. At ff, ``clk_core`` has 1.694 ns.
- Gray buses pass: at most 1.071 ns of skew and 6.360 ns from launch to capture at ss.
- Utilization is 0.569, with 79,173 cells.
- Scan shift and the four-state check pass, and each catches its planted fault. The floorplan
  check, the feed points and the hand-off views pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - run 035
   * - setup at ss (ns), TNS (ns), endpoints
     - -0.183, -0.625, 22
     - -0.113, -0.724, 26
   * - slew pins at ss
     - 8
     - 4
   * - clk_core insertion, skew (ns)
     - 4.453, 0.496
     - 4.440, 0.502
   * - hold at ff (ns)
     - +0.084
     - +0.084
   * - wire length (m)
     - 6.671
     - 6.671
   * - synthesized cells (sign-off's count)
     - 51,184
     - 51,083 (1_synth_rtl.v)

The bounds that the flush mend's issue set for this run are met. Setup is -0.113 ns against at
most -0.183 ns, there are 4 slew pins against at most 8, and clk_core's insertion is 4.440 ns
against at most 4.453 ns. TNS is 0.099 ns worse than run 032's, and four more endpoints fail.

The picture is runs/esc_routed_035.png, met1 to met4 of the GDS, drawn by flow/gds_picture.py.

What is left
============

Setup and the slew pins are still open, and so is clk_core's insertion delay. Outside the flow,
on the drive stage's database and SPEF, a trial of ``repair_timing -setup -sequence sizeup,swap``
with a 0.05 ns margin sized up 22 cells and swapped pins on 18. It added no cell. Setup went
from -0.11 ns to +0.06 ns on that SPEF, and hold stayed at +0.10 ns. 1be76e5 adds this repair to
the flow as the size stage, after the drive stage; run 036 tried it.
