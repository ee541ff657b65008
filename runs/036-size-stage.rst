==========================================
Run 036: a size stage after the drive stage
==========================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 1be76e5, from 17:21, on a copy of
run 035's flow build. The stamps up to the drive stage matched, so ``make`` started at the new size
stage. The run was stopped at 18:10 in the hand-off views, once the size stage's extraction had
read worse setup than run 035's sign-off. It has no sign-off verdict.

Trial
=====

Outside the flow, on run 035's drive database with the drive stage's SPEF read over placement
estimates, ``repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap`` sized
up 22 cells and swapped pins on 18. It added no cell. Setup on that SPEF went from -0.11 ns
(TNS -0.70 ns) to +0.06 ns, and hold stayed at +0.10 ns. Without a global route started first, the
repair stopped with signal 11 in ``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``.

Size stage of 1be76e5
=====================

- The stage ran the same repair, with the same result as the trial: 22 cells resized, 18 with pins
  swapped, none moved by the legalizer.
- It routed 2,304 nets again: 144 nets of the changed cells and 2,160 with extension points. The router
  ended with no violation.
- One antenna round left no net over the rule. The stage took 2,128 s.
- On the new extraction, setup was -0.24 ns at ss, at ``u_regs.treg_rdata_units_q[23]``. There were
  5 slew pins (2 SRAM ``din0``), and hold was +0.10 ns.

Cause
=====

On that endpoint's path, two arcs took longer after the stage:

.. list-table::
   :header-rows: 1

   * - cell
     - swap
     - delay before (ns)
     - delay after (ns)
   * - ``u_regs._4632_`` (nor4_4)
     - ``u_regs._1610_`` from pin D to pin A
     - 0.57
     - 0.80
   * - ``u_regs._4646_`` (or4_4)
     - ``u_regs._1621_`` from pin D to pin C
     - 1.07
     - 1.20

The extracted parasitics are annotated to the pins for which they were extracted. The likely
cause, which was not tested further, is that after a swap the repair read the net's wire against
the other pin, and so rated the swaps better than the layout made them.

Change
======

The size stage now sizes and does not swap pins (``-sequence sizeup``), so every pin keeps the
net that the SPEF was extracted for. ``make size`` then ran with the new script, in the same build,
from 18:17:

- On the drive stage's SPEF, 26 cells were sized up and setup went from -0.11 ns to +0.06 ns; hold
  stayed at +0.10 ns.
- The stage routed 2,222 nets again: 62 nets of the resized cells and 2,160 with extension points.
  The router ended with no violation, and one antenna round left no net over the rule. The stage
  took 1,645 s.
- On the new extraction, setup was +0.04 ns at ss, with its worst endpoint at
  ``u_regs.treg_rdata_units_q[23]``, and TNS was 0. There were 4 slew pins, one of them an SRAM
  ``din0``, and none was over capacitance. Hold was +0.10 ns.
