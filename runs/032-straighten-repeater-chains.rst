=====================================================
Run 032: repeater chains put back on their line
=====================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 79212a5, from 22:56 to 00:28 (the
sign-off command ended at 00:20), on a copy of run 031's build. The stamps of the stages up to the
touch-up matched, so ``make`` started at the new straighten stage and ran it, the drive stage, the
final stage, the hand-off views, the sign-off command and our own checks. The stages up to the
touch-up are those of run 031 (one ``make signoff`` from an empty build on 314d992, whose inputs to
those stages main's equal).

Cause
=====

The worst path of run 031 ran from ``thread[3].u_thread.stage6_valid`` at 1,309 um to an OR gate
at 440 um and back to ``remaining[3]`` at 1,560 um. The repair at global routing had buffered both
legs along their global routes, which went round the congested band: the four buf_16 of the first
leg stood at the south edge (683, 22 um) and in the band, on 2,998 um for 938 um between the ends,
and the five of the second leg ran up to 1,069 um on 3,213 um for 865 um. The two legs took 4.6 of
the path's 11.0 ns. ``wire17765`` was put there by the global-route stage's repair, and the
detailed router then followed the repeaters. Other misses had the same pattern: the write-mailbox
data behind ``write_buffer[2].waiting_target[4]`` came through seven repeaters on 3,869 um for
455 um.

Fix
===

79212a5 adds a straighten stage after the touch-up, on a new extraction. For each path within
0.1 ns of failing at ss it takes the runs of repeaters between two gates. A run whose repeaters
each drive only the next one and whose cells lie on a path of more than 1.5 times, and 300 um more
than, the distance between the gates is put back on an L between them that crosses no macro: a
buf_16 beside the driver and one more for each 600 um, and the rest removed. Their nets are routed
again, the two-pin ones within L-shaped guides, and their antenna diodes are taken off, to be put
back by the drive stage's antenna rounds where the new routes need them. The same commit lets the
drive stage split a net that its half-way rule leaves half way along the net's route to the
farthest load (run 031's ``fanout_net_1512``, four pins at 0.94 ns).

The first trial of the stage stopped with signal 11 in ``RepairAntennas::setDiodeLoc``. The
antenna repair names a new diode ``ANTENNA_`` and the count of diodes plus one, and that name was
taken once diodes had been removed (8,328 left, the highest named 8,356). The stage now renames the
diodes above the count into the freed names.

Flow
====

- Straighten stage: 66 endpoints within 0.1 ns at ss on its extraction; eight chains put back on
  their line, 25 repeaters removed; two chains left because both Ls cross a macro (from the port-1
  read registers of bank[1] and bank[3] in the channels outside the banks, where the route round
  the bank is already near the shortest). The reroute of 16 chain nets and 2,171 nets with
  extension points ended with no violation after 1,533 s.
- Drive stage: setup -0.17 ns, TNS -0.56 ns and 48 slew pins on its extraction (run 031 there:
  -0.33 ns, -2.52 ns, 46); seven drivers resized, ten nets buffered (four by the route split, among
  them ``fanout_net_1512``), one left; two antenna rounds put in 21 diodes and left none. After
  it: 8 slew pins, setup -0.18 ns.

Sign-off
========

``SIGNOFF OPEN``, 27 passed, open: slack and electrical.

- Slack: -0.183 ns at ss, ``u_arbiter.bank_read[3].held_mask[0]`` to
  ``thread[3].u_thread.tx_entry[3]``, 22 of 18,496 endpoints, TNS -0.625 ns. Our report of the
  failing endpoints on the final database and the hand-off SPEF at ss (19 endpoints) gives 11
  ``u_dc.sync1_time_q``, 5 ``u_arbiter.write_buffer[3].waiting_data``, 2
  ``u_regs.treg_rdata_units_q`` and ``thread[3].u_thread.tx_entry[3]``.
- Electrical: 8 slew pins at ss, worst ``u_arbiter._08991_/A0`` 0.873 ns, and one SRAM data pin,
  ``bank[2].u_bank.u_sram/din0[28]`` at 0.788 ns; none over capacitance; none at tt or ff.
- Hold +0.084 ns. Power 95.0 mW (estimate, typical SRAM views). IR 0.282% (5.07 mV). Clock slew
  at tt 134.8 ps. Routing, DRC, LVS, antenna, grid, crossings, equivalence, gate simulation,
  coverage (99.4%, 98.7%) and mutants (29 of 30, 19 of 20 in control) pass.

Own checks: the clock report fails on insertion, ``clk_core`` 4.453 ns at ss (limit 3.5 ns), skew
0.496 ns; the port clocks pass (at most 1.634 ns). Gray buses pass (at most 1.071 ns and
6.380 ns). Utilization 0.569. Scan shift and the four-state check pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - run 032
   * - setup at ss (ns), TNS (ns), endpoints
     - -0.336, -2.658, 35
     - -0.183, -0.625, 22
   * - slew pins at ss
     - 16
     - 8
   * - clk_core insertion, skew (ns)
     - 4.440, 0.495
     - 4.453, 0.496
   * - hold at ff (ns)
     - +0.084
     - +0.084
   * - wire length (m)
     - 6.689
     - 6.671

Trials
======

On run 031's touch-up database, a first version also rebuilt daisy chains, runs whose repeaters
each feed the next and loads of their own, as the slew repair built for the DC unit's SYNC1 time
select (eleven repeaters in a row under 48 multiplexer selects, 2.4 ns). Their loads were split
into groups of ten across the longer side of their box, each with a buf_8 at its middle, under a
buf_16 beside the driver (33 chains in all with the straightened ones, 84 repeaters removed). On
the next extraction setup was -0.60 ns, TNS -6.73 ns, with 79 slew pins: the groups' buffers drove
loads spread over the band, up to 1.25 ns of slew at ``u_arbiter._09106_/A2``. It was not
adopted.

What is left
============

The SYNC1 time misses come from that daisy chain and need a balanced tree from the repair rather
than this stage's geometry. ``tx_entry[3]`` misses on the next path to it, whose chain
(``u_arbiter._08820_`` to ``_09363_``, 1,421 um for 774 um) was not on the worst path of the
extraction that the stage read.
