==========================================================================================
Run 031: register reads, the clock pin on the north edge, trunk guides and stronger drivers
==========================================================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 314d992 with an empty build,
from 16:40. It was stopped at 19:42, when the final stage started after the touch-up, and the
clone was moved to 05f54b2, which adds the drive stage between the touch-up and the final stage.
``make signoff`` then ran the drive stage, which stopped with five nets without wires (the new
buffers' nets, created before the incremental global route had started). 84f9ac3 starts that
route first, and ``make signoff`` ran again from the drive stage at 19:56 to the end at
20:55 (the sign-off command ended at 20:48). The stages up to the touch-up ran on 314d992's inputs, which main's equal, and the
later ones on 84f9ac3's.

Changes
=======

f002cd3, RTL
  ``tx_buffer`` registers the underrun sum (the decoded count from the tx side plus the frames
  that the room check refused), taking the lost count of the next cycle, so a refused entry still
  reaches ``underrun_count`` in the cycle after its write. ``host_port`` ORs the DC unit's read
  word itself, rather than through the register file's OR of the other units. Run 030's misses on
  these paths came from the add (5 endpoints) and from the MCU read going from the DC unit at the
  east end to the register file and back (20 endpoints). Bench 18 of 18; ``make ci`` on 314d992:
  coverage and mutants passed (2 survivors, one in each set).

314d992, clock pin and trunk guides
  In run 030 the root wire, its repeater's wire and the level-1 wire took 3,934 um of detailed
  routes for 2,120 um between their pins, and the tree's start was reached 1.63 ns after the pin
  at ss, against 1.16 ns on placement estimates. The pin moves to the north edge over the gap
  between the two north banks, and the detailed router routes each trunk net of up to five pins
  within guides along an L from its driver to each load.

05f54b2 and 84f9ac3, drive stage
  Each net still over the slew limit on an extraction of the touch-up's database gets the
  strongest driver of its kind, or a buf_16 half way to up to four loads 200 um or more away, and
  what changed is routed again. Most such nets in run 030 were buf_8 repeaters from the port-1
  read registers in the north channel to the arbiter, drawn 1.4 mm round bank[0] for 0.49 mm
  between their pins.

Trials
======

On run 030's placed database, the tree stage with the first version of the change, then a global
route without repair and the sink arrivals at ss on its parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - balanced nodes on placement estimates (ns)
     - latest clk_core sink on the global route (ns)
   * - run 030 (pin on the east edge)
     - 4.164 to 4.408
     - 5.012
   * - late nodes moved up from 0.25 ns over the median (23 nodes)
     - 4.619 to 4.865
     - not run
   * - pin on the north edge over the bank gap
     - 4.027 to 4.272
     - 4.397

The pin went into 314d992. On run 031's placement, copies of a tip inverter for nodes on the far
side of a macro row's inner edge (12 copies) took the latest sink on the global route from 4.805
to 4.932 ns, and were not adopted.

Flow
====

- Synthesis: 51,190 cells (run 030: 50,235).
- Placement: setup +0.162 ns at ss (run 030: -0.14 ns).
- Tree stage: nodes balanced at 4.054 to 4.296 ns on placement estimates (run 030: 4.164 to
  4.408 ns).
- Global route: overflow 628 (met1 180, met2 45, met3 382, met4 21), against 219 in run 030.
  Setup -6.20 ns before repair on a thread's stage-4 clock-gate enable, TNS -1.23 ns after it.
  clk_core sinks 3.930 to 4.805 ns at ss on its parasitics.
- Detailed route: no violation after 3,799 s. The root wire, its repeater's wire and the level-1
  wire took 518, 404 and 739 um (run 030: 1,157, 1,473 and 1,304 um). clk_core sinks at 3.953 to
  4.437 ns at ss on the ECO stage's first extraction (run 030: latest 5.130 ns there).
- ECO stage: slew pins 1,167, 195 and 64 over its passes; setup -0.79, -0.54 and -0.34 ns (TNS
  -2.68 ns). Useful skew added no cells (read flops 0.21 to 0.27 ns before the latest sink).
- Touch-up: 24 two-pin nets routed again within L-shaped guides, no antenna net.
- Drive stage: 46 slew pins on its extraction (16 nets); 7 drivers resized, 5 nets buffered, 4
  left; the reroute ended with no violation and no antenna net; 16 pins on the extraction after
  it (one an SRAM ``din0``), setup -0.33 ns, TNS -2.52 ns.

Sign-off
========

``SIGNOFF OPEN``, 27 passed, open: slack and electrical.

- Slack: -0.336 ns at ss, ``thread[3].u_thread.stage6_valid`` to
  ``thread[3].u_thread.remaining[3]``, 35 of 18,496 endpoints, TNS -2.658 ns. An own report of
  the failing endpoints on the final database and the hand-off SPEF at ss (33 endpoints) gave 11
  ``u_dc.sync1_time_q`` (the DC unit's SYNC1 time behind the threads' register writes), 9 thread
  stage-6 flops behind 0.6 to 0.75 ns repeaters on long wires, 7 ``u_arbiter.write_buffer``
  and 4 ``u_arbiter.write_mailbox_wdata0`` flops, and 2 ``u_regs.treg_rdata_units_q`` flops
  behind the mapping windows' read multiplexers. The MCU's register read is met (+0.06 ns after
  the ECO stage's first pass), and no read byte misses behind the underrun count.
- Electrical: 16 slew pins at ss, worst ``fanout_buffer_1484/A`` 0.941 ns. Four of them are the
  inputs of ``fanout_buffer_1481`` to ``1484``, on a net whose buf_16 driver has 9 loads 195 um
  away, which the drive stage leaves. None at tt or ff, none over capacitance.
- Hold +0.084 ns. Power 95.1 mW (estimate, typical SRAM views). IR 0.282% (5.07 mV). Clock slew
  at tt 134.8 ps. Routing, DRC, LVS, antenna, the grid, crossings, equivalence, gate simulation,
  coverage and mutants pass.

Own checks: the clock report fails on insertion, ``clk_core`` 4.440 ns at ss (limit 3.5 ns),
skew 0.495 ns; the port clocks pass (at most 1.634 ns, skew at most 0.324 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
     - run 031
   * - synthesized cells
     - 50,235
     - 51,184
   * - global-route overflow
     - 219
     - 628
   * - setup at ss (ns), TNS (ns), endpoints
     - -0.477, -6.411, 31
     - -0.336, -2.658, 35
   * - slew pins at ss
     - 43
     - 16
   * - clk_core insertion, skew (ns)
     - 5.121, 0.534
     - 4.440, 0.495
   * - hold at ff (ns)
     - +0.086
     - +0.084

Cause and next step
===================

The clk_core tree of run 030 was not later at the tree stage: its nodes were balanced within
0.03 ns of run 028's on placement estimates. The 0.44 ns over run 029d came with routing, where
the top three trunk nets ran 1,814 um longer than between their pins round the central band. With
the pin over the bank gap and the trunk in L-shaped guides, those nets took 1,661 um and the tree's
start came 1.04 ns after the pin. Insertion is still over 3.5 ns: the tree has 13 to 16 cells
from the pin to a register.

The register reads that missed in run 030 are met or nearly so, and the remaining misses are
spread over other paths. The worst, thread stage-6 paths and the DC unit's SYNC1 time, run on
long repeated wires, so they are a placement matter more than logic depth. The drive stage leaves
nets whose driver is already the strongest of its kind and that have more than four loads or loads
nearer than 200 um. Global-route overflow rose to 628, mostly met3, though detailed routing
converged without a violation.

Not checked in this run: the tip-copy trial's effect after detailed routing (it was judged on the
global route only). The setup figure is not back to run 029d's -0.227 ns and the slew pins are two
over its 14.
