==========================================================================
Run 025: copies of wide clock gates, and the read data registered in parts
==========================================================================

Two changes, each judged at the stage where it acts, then one ``make signoff`` from an empty
build with both and with run 023's ECO guides (runs/026).

The latest clk_core sink
========================

Run 024's latest clk_core sink at ss on its sign-off extraction, stage by stage (an own script
that walks the clock path back from ``thread[3].u_thread.entry_data[4]`` in run 024's final
database, in a scratch folder). Arrivals are of the edge that reaches the register's rising clock;
the inverting levels see the falling edge of the port.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - pin box (um)
     - arrival at the loads (ns)
   * - ``clk_core_root``
     - clkinv_16 at the east edge (2541, 868)
     - 1
     - 614.9
     - 0.395
   * - ``clock_repeater_0_net``
     - clkbuf_16
     - 1
     - 614.6
     - 0.957
   * - ``clock_tree_0_net`` (centre)
     - clkinv_16 (1328, 857)
     - 3
     - 819.7
     - 1.383
   * - ``clock_repeater_2_net``
     - clkbuf_16
     - 1
     - 407.9
     - 1.877
   * - ``clock_tree_0_0_net`` to ``clock_tree_0_0_2_0_0_net``
     - four clkinv_16 levels
     - 2 to 7
     - 255 to 1,199
     - 2.092, 2.673, 3.031, 3.268
   * - ``clock_delay_709_net``
     - clkbuf_2 (balancing)
     - 1
     - 3.1
     - 3.478
   * - ``thread[3].u_thread.entry_clock``
     - sdlclkp_4 (535, 490)
     - 1
     - 10.1
     - 3.801
   * - ``clock_gate32_driver_0_net``
     - clkbuf_16 beside the gate
     - 4 leaves
     - 824.7
     - 4.868, slew 1.071 ns
   * - ``clock_gate32_3_net``
     - clkbuf_16 leaf (1344, 506)
     - 5 registers
     - 225.2
     - 5.534

So 1.73 ns of the 5.526 ns lie behind the gate, on one driver that serves four leaves up to
800 um apart: thread[3]'s entry registers lie on both sides of the threads' area. Those pins are
also among the sign-off's slew misses (``clock_gate32_0/A`` to ``clock_gate32_3/A``, 1.01 to
1.08 ns). Balancing holds every node back to the latest: at the tree stage the nodes spread from
3.286 to 4.608 ns (median 3.680 ns) and were balanced at 4.116 to 4.356 ns with 742 delay cells.

Two trees for wide gates
========================

Each from run 024's placed database (the build of runs 020, 022 and 024) through flow/cts.tcl at
one thread, then global routing alone (an own script: the flow's layer settings, 15 rounds, no
repair) with the register clock pins' arrivals at ss on placement and global-route parasitics.
A gate is wide when its leaves exceed the branch budget (0.10 pF of pins and estimated wire),
the same test that groups the free registers' leaves; 23 of the 149 clk_core gates are.

.. list-table::
   :header-rows: 1

   * - tree
     - nodes
     - tree stage: nodes built, balanced (ns)
     - delay cells
     - register clock pins, global route (ns)
     - setup at ss, global route, no repair
   * - run 024's tree
     - 248
     - 3.286 - 4.608, 4.116 - 4.356
     - 742
     - 4.128 - 5.143 (median 4.390)
     - -0.85 ns (``u_regs.treg_rdata[13]``), TNS -27.98 ns
   * - X: a driver at the middle of each group of a wide gate's leaves, all on the gate
     - 248
     - 3.286 - 5.423, 5.110 - 5.357
     - 1,995
     - 5.038 - 6.548
     - -0.91 ns (``u_host.reg_rdata[12]``), TNS -28.52 ns
   * - X2: the group nearest a wide gate stays on it, each other group gets a copy of the gate
       at its middle, as a node of its own
     - 289 (41 copies)
     - 3.184 - 3.953, 3.737 - 3.978
     - 536
     - 3.876 - 4.576 (median 4.121)
     - -0.88 ns (``u_regs.treg_rdata[30]``), TNS -35.38 ns

In X the gate itself drove the new drivers on wires of up to 400 um, the wire that run 009's
tree had taken off the sdlclkp_4 (up to 1.2 ns at ss), and its latest node came out 0.8 ns later.
X2 keeps the driver beside every gate and copy. Its gates' copies took the tail off: none of the
289 nodes was more than 0.6 ns behind the median, so none moved up the tree, and the balanced
nodes came out 0.38 ns earlier with 206 fewer delay cells. The level-1 trunk wires (755 um)
then fall under the 800 um repeater spacing, so the tree has one trunk repeater in place of
three. On global-route parasitics the latest register came 0.57 ns earlier and the spread went
from 1.015 to 0.700 ns. After the tree stage's own repair setup at ss on placement estimates was
+0.01 ns (``u_regs.treg_rdata[27]``) against -0.11 ns.

X2 is 72eb824 (flow/cts.tcl). The copies share the gate's clock, enable and test enable, as the
port gates' copies do.

X2 then went through the flow's own tree and global-routing stages (``make signoff`` at
7 threads in a clone of 72eb824, from run 024's placed database), beside run 026, and was
stopped in detailed routing to give its threads to run 025:

.. list-table::
   :header-rows: 1

   * - global-routing stage
     - run 024 (14 threads)
     - X2 (7 threads)
   * - overflow (tracks)
     - 666
     - 648
   * - setup at ss before repair
     - -0.95 ns (``u_host.reg_rdata[12]``), TNS -30.5 ns
     - -1.78 ns (``thread[2].u_thread.byte_count[11]``), TNS -106.0 ns
   * - setup at ss after repair
     - -0.27 ns (``u_regs.treg_rdata[26]``), TNS -1.71 ns
     - -0.93 ns (``u_regs.treg_rdata[14]``), TNS -2.45 ns

As with run 017's tree A, the earlier tree did not carry over into setup: the register read is
again the worst path after repair, and 0.66 ns worse. The tree that is late at the gates of the
threads' entry registers also delays their read registers' capture, and the ECO stage's useful
skew on the read registers is bounded by the latest other sink (5.537 ns in run 026), so a tighter
tree leaves it less room. The register read is therefore taken at its cause below, and X2 goes
into run 025 with it.

The read data registered in parts
=================================

Every endpoint that missed setup at sign-off in runs 022 and 024 was a ``u_regs.treg_rdata``
flop, on the threads' register read: a thread's ``treg_addr`` register, through the DC unit's
read multiplexers at the east end of the band (about 5.5 ns of run 024's path, with its wires),
then through the register file's OR and its wires (about 3.5 ns) to the read register. The paths
that start at those registers, to the threads' stage 6, had 6.9 ns or more to spare at ss on
run 024's extraction (an own query of its final database). 037d917 moves the OR past the
register: the register file registers the DC unit's byte as it arrives (``treg_rdata_dc_q``) and
the other units' bytes ORed (``treg_rdata_units_q``), and each thread gets the OR of the two
registers. The thread still sees the OR of all units one cycle after its request, so the
registers' contents and the ports' behaviour do not change; the cost is 32 flops. The ECO
stage's useful skew takes the 64 read registers in place of 32.

``signoff run --only lock,design,bench,coverage,mutants`` on 037d917 (one job, in a clone)
passed every item: bench 18 of 18 (99.997 Mb/s, 536.9 ns, 40.5 ns of spread, as before), 99.3%
of lines and 98.6% of branches, 29 of 30 mutants and 18 of 20 in control.

Run 025
=======

``make signoff`` in a fresh clone of 5eb3f6d (branch ``run025``: the gate copies of 72eb824, the
read registers of 037d917 and the box-guide ECO stage of run 026), with an empty build, at
8 threads, with run 020's command line otherwise::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0 \
      FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3

Run 026 and the CI run of this branch ran beside it for its first 70 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - run 022 (14 threads)
     - run 025 (8 threads)
   * - synthesis
     - 47,032 cells
     - 47,085 cells, 624 s
   * - placement: setup at ss, ideal clocks
     - -0.036 ns (register read), 2 endpoints
     - -0.21 ns, 1 endpoint: the read mailbox's half-cycle port-1 read
       (``u_read_mailbox_ram`` to ``u_arbiter.mailbox_word[18]``); the register read +0.04 ns,
       now through a window (``treg_rdata_units_q[4]``)
   * - tree stage
     - 248 nodes, balanced 4.116 - 4.356 ns, 742 delay cells; -0.11 ns after its repair (register read)
     - 21 wide gates, 37 copies, 296 nodes; built 3.156 - 4.221 ns, one moved up, balanced
       3.893 - 4.137 ns with 763 delay cells; +0.08 ns after its repair
   * - global routing: overflow
     - 666
     - 181
   * - global routing: setup at ss after repair
     - -0.27 ns, TNS -1.71 ns
     - -0.27 ns, TNS -0.27 ns, one endpoint (``u_arbiter.mailbox_word[3]``)
   * - detailed routing
     - 21 violations after 20 rounds
     - 0 violations after 20 rounds, 2,410 s
   * - setup at ss on the routed extraction, before the ECO stage
     - -0.86 ns (``u_regs.treg_rdata[26]``), TNS -18.01 ns
     - -0.51 ns (``u_host.reg_rdata[5]``), TNS -14.91 ns

The ECO stage:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - run 026 (boxes, old tree, release netlist)
     - run 025
   * - pass 1: old guides back, boxes, new kept
     - 35, 21, 105
     - 35, 12, 95
   * - useful skew on the read registers
     - nine delay cells (clkdlybuf4s25_1)
     - none: every read register's clock arrived within 0.5 ns of the latest other sink
       (5.411 ns, ``u_dc.receive_port[2].value[22]``)
   * - setup at ss after pass 1
     - -0.30 ns, TNS -2.23 ns
     - -0.62 ns (``u_host.reg_rdata[2]``), TNS -9.24 ns; 239 slew pins
   * - setup at ss after pass 2
     - -0.16 ns, TNS -1.39 ns
     - -0.64 ns (``u_dc.unit_time_q[61]``), TNS -6.21 ns
   * - slew, capacitance pins at ss after pass 2
     - 64, 0
     - 63, 0
   * - routing violations, antenna nets after the ECO stage
     - 4, 0
     - 0, 2
   * - stage times
     - 2,447 s and 1,993 s (7 threads)
     - 1,671 s and 1,310 s (8 threads)

The ECO stage's third antenna round of pass 2 left two nets over the rule (``net1835`` and
``net1838``, into ``u_flash.flash_out[119]`` and ``[121]``), and the stage went on, as its round
count allows: the flow does not stop on them. The touch-up stage found no routing violation and
passed the database on without a check of its own.

After the ECO stage the worst paths ran from a thread's ``treg_addr`` into the DC unit's time
register (``u_dc.unit_time_q``, the threads' writes to system time) and from the host port's
address register through the DC unit's host read to ``u_host.reg_rdata``. On both the launching
clock was the later one: 5.364 ns at ``thread[1].u_thread.treg_addr[0]`` against 4.791 ns at the
capture, and 5.256 ns at ``u_host.address_q[2]`` against 4.600 ns after pass 1. The threads'
read registers were no longer among the misses: the worst of them, ``treg_rdata_units_q[1]``
(through a window), was at -0.06 ns after the ECO stage, and no ``treg_rdata_dc_q`` flop missed.

Sign-off
========

``SIGNOFF FAIL``: 26 checks passed; antenna failed; slack and electrical open. The run took
173 minutes from the empty build to the end of the own checks.

.. list-table::
   :header-rows: 1

   * - check
     - run 022 (v1.0)
     - run 026 (boxes)
     - run 025
   * - slack (setup at ss)
     - -0.993 ns, 23 endpoints, TNS -6.09 ns
     - -0.155 ns, 22 endpoints, TNS -1.47 ns
     - -0.658 ns, ``thread[1].u_thread.treg_addr[0]`` to ``u_dc.unit_time_q[61]``, 30 of 16,378
       endpoints, TNS -6.48 ns; then ``u_host.reg_rdata[2]`` -0.610 ns
   * - hold
     - +0.058 ns
     - +0.058 ns
     - +0.073 ns
   * - electrical at ss
     - 99 slew pins, 5 capacitance pins
     - 64 slew pins, none over capacitance
     - 64 slew pins (worst ``wire14718/A`` 1.268 ns; nine of them on clk_core's tree, worst
       ``clock_tree_0_0/A`` 1.183 ns), none over capacitance
   * - electrical at tt and ff
     - 22 and 10 slew pins
     - 3 and 1
     - 3 and none
   * - antenna
     - pass
     - pass
     - **fail**: ``net1835`` and ``net1838`` on met4 into ``u_flash.flash_out[119]`` and ``[121]``
       (ratio 7,883 and 7,413, at most 5,047 and 6,438)
   * - routing, drc, lvs, grid, ir, clocks, power
     - pass
     - pass
     - pass (IR 0.278%, clock slew 126.3 ps, 91.8 mW, 73,591 cells)

Own checks: the Gray report, utilization, floorplan check, hand-off read-back, scan and
four-state runs passed, each with its planted faults caught. The clock report failed on
``clk_core`` insertion alone: 5.403 ns (latest ``thread[1].u_thread.treg_addr[8]``), skew
0.553 ns (4.850 to 5.403 ns), within its 0.6 ns bound for the first time (run 026: 5.528 ns and
1.206 ns). The port clocks passed as before.

The layout picture is runs/esc_routed_025.png (met1 to met4 of the run's GDS,
``klayout -zz -r flow/gds_picture.py -rd gds=build/flow/6_final.gds -rd picture=... -rd
layers=68/20,69/20,70/20,71/20``).

What it decided
===============

- **Clock tree.** The gate copies meet the skew bound on extraction and take the latest sink
  0.12 ns earlier; they stay in the flow (9137b6f). Insertion is still 1.9 ns over its bound.
  The level-1 trunk wires need their repeaters back: at 755 um they fall under the 800 um
  spacing, and on extraction they drew 1.16 to 1.18 ns of slew.
- **Read registers.** No ``treg_rdata_dc_q`` flop is among the misses; the threads' register read
  through the windows (``treg_rdata_units_q``) came within 0.06 ns. The change stays (037d917).
- **Slack.** Run 025 is 0.50 ns worse than run 026 at sign-off. Its worst path, a thread's write
  into the DC unit's time register, had 10.06 ns of data path in run 026 (+0.231 ns there, an own
  query of run 026's final database on its sign-off extraction) and 11.32 ns in run 025: the
  placement of the new netlist drew it longer, while its clocks moved from 0.76 ns against it to
  0.57 ns. The host read (``u_host.address_q`` through the DC unit to ``u_host.reg_rdata``) had its
  launching clock 0.66 ns after its capture. Run 027 (below), run 020's tree on run 025's placement, puts
  the loss mostly in the placement.
- **Antenna.** The ECO stage's third antenna round left two nets, and neither the ECO stage nor
  the touch-up stage stops on them; sign-off failed on them. The touch-up stage needs an antenna
  repair of its own, or the ECO stage more rounds, and a failure when nets remain.

Run 027: main without the gate copies
=====================================

``make eco`` at 7 threads in a clone of c813713 (main with the box guides and the read
registers, run 020's tree), from run 025's placed database (same stage inputs up to placement),
beside run 025's sign-off. It was stopped by the end of the session in its second ECO pass, so it
has no sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - run 025 (gate copies)
     - run 027 (run 020's tree)
   * - tree stage
     - 296 nodes, balanced 3.893 - 4.137 ns, 763 delay cells
     - 259 nodes, balanced 4.221 - 4.464 ns, 925 delay cells, 3 trunk repeaters
   * - global routing: overflow; setup at ss after repair
     - 181; -0.27 ns, TNS -0.27 ns
     - 194; -0.09 ns (``thread[1].u_thread.byte_count[11]``), TNS -0.12 ns
   * - detailed routing after 20 rounds
     - 0 violations, 2,410 s (8 threads)
     - 2 violations, 2,740 s (7 threads)
   * - setup at ss on the routed extraction
     - -0.51 ns, TNS -14.91 ns
     - -0.87 ns (``thread[0].u_thread.ethertype_high``), TNS -34.05 ns
   * - after ECO pass 1: setup at ss; slew pins
     - -0.62 ns, TNS -9.24 ns; 239
     - -0.58 ns (``u_arbiter.bank_read[1].word[11]``), TNS -5.74 ns; 265
   * - useful skew in pass 1
     - none
     - eight delay cells, bounded by the latest other sink at 5.215 ns

On the same placement the earlier tree was worse on the routed extraction and about even after
the first ECO pass, so run 025's loss against run 026 lies mostly in the new placement, not in
the gate copies.
