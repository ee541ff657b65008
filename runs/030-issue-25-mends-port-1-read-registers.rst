=====================================================================
Run 030: the RTL mends of the defect issue and port-1 read registers
=====================================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone with an empty build, 06:54 to
10:06 (192 minutes). The clone was at 5bcf0be and was moved to 435c829 while synthesis ran. That
commit changes only the floorplan and global placement scripts, whose stages had not started, so
every stage ran on 435c829's inputs. Main's stage inputs equal 435c829.

The RTL carries the nine mends of the defect issue (transmit buffer depth and room check, start
threshold, seven-cycle thread pipeline, processing limit at b16 + length, read strobe and read
copies, latch edges after reset, SYNC1 schedule, mailbox commit at the port's report). Synthesis
gave 50,235 cells, against 46,941 in run 028.

Port-1 read registers
=====================

Run 029d missed setup on the bank[1] read over port 1: the half cycle from the macro's falling
edge ran through the gap on eleven repeaters to the arbiter's read register in the band. The
floorplan now sets each of the arbiter's port-1 read registers beside its ``dout1`` pin, like the
wrappers' port-0 read registers, for the four banks and the read mailbox, and releases them after
global placement. Trials on b13b495's RTL at 4 threads (placement parasitics, then global route):

.. list-table::
   :header-rows: 1

   * - floorplan
     - bank[1] into the register (ns)
     - from the register (ns)
     - overflow
     - global-route setup after repair (ns)
   * - registers left to the placer (b13b495)
     - +0.98
     - +2.95
     - 369
     - -0.28, bank[1] read
   * - registers at ``dout1``, merge in front
     - +4.13
     - +1.23
     - 3,285
     - not run
   * - registers at ``dout1``, merge behind (106bf99)
     - +3.99
     - +2.44
     - 123
     - -0.18, read mailbox read

With the forwarding merge in front of the register, the write data ran out through the gaps and
routing demand rose by 10%. 106bf99 registers the macro's data alone and merges the forwarded
bytes after the register, with the same value in every cycle. 435c829 adds the read mailbox's
registers, the worst path of the last trial.

Flow
====

- Placement: setup -0.14 ns, on ``u_regs.treg_rdata_units_q[15]`` (run 028: +0.114 ns).
- Global route: overflow 219 (met1 28, met2 40, met3 121, met4 30), against 369 in run 028.
  Setup -6.07 ns before repair on a thread's stage-4 clock-gate enable, and -0.54 ns after it,
  TNS -1.14 ns.
- Detailed route: 1 violation after 2,432 s.
- ECO stage: slew pins 567, 133 and 55 over its passes. Useful skew added no cells, since the read
  flops' clock came 0.16 to 0.28 ns before the latest sink, under the 0.5 ns that a delay pair
  needs. Setup -0.367 ns after its repair. 0 routing violations after the second pass.
- Touch-up: 19 two-pin nets routed again within L-shaped guides, two antenna nets fixed in one
  round.

Sign-off
========

``SIGNOFF OPEN``, 27 passed, open: slack and electrical.

- Slack: -0.477 ns at ss, ``u_host.address_q[3]`` to ``u_host.reg_rdata[0]``, 31 of 18,435
  endpoints, TNS -6.411 ns. Twenty endpoints are the MCU's register read, five the threads' read
  into ``u_regs.treg_rdata_units_q``, one of them from the transmit underrun count, which now
  adds the frames that the room check cut, and six are thread and arbiter write-data flops. No
  bank or mailbox read misses.
- Electrical: 43 slew pins at ss, worst ``u_arbiter._08973_/A0`` 1.023 ns (run 029d: 14 pins,
  worst 2.234 ns). None at tt or ff, none over capacitance.
- Hold +0.086 ns. Power 95.0 mW (estimate, typical SRAM views). Routing, DRC, LVS, antenna, the
  grid, IR, crossings, equivalence, gate simulation, coverage and mutants pass.

Own checks: the clock report fails on insertion, ``clk_core`` 5.121 ns at ss (limit 3.5 ns),
skew 0.534 ns (run 029d: 4.684 and 0.397 ns). Gray report, floorplan check (utilization 0.568),
power sources, gates (scan through 13 chains, four-state run) and hand-off pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 029d
     - run 030
   * - synthesized cells
     - 46,935
     - 50,235
   * - global-route overflow
     - 369
     - 219
   * - setup at ss (ns)
     - -0.227, bank[1] read
     - -0.477, MCU register read
   * - TNS (ns)
     - -0.914
     - -6.411
   * - slew pins at ss
     - 14
     - 43
   * - clk_core insertion, skew (ns)
     - 4.684, 0.397
     - 5.121, 0.534

Cause and next step
===================

The register read paths, which the ECO stage's useful skew had held in runs 019 to 028, now have
more logic (the read copies' choice and the underrun count's adder) and a later clock at their
launch flops, while the read flops' own clock gives no room for a delay cell. The tree itself is
0.44 ns later than in run 029d. Not tried in this session: a later clock for the read flops from
a tree level above the leaf, or a smaller delay cell than the pair the ECO stage uses.
