====================================================================
Run 034: the flush mend as a functional ECO on run 033's routed layout
====================================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 2324271, from 09:08, on run 033's
build (one ``make signoff`` from an empty build on 260b2ec and f220bf8, stopped in the ECO stage).
The ECO and touch-up stages ran to their ends; the run was in the straighten stage when it was
stopped at 14:05 so that the session's work could land. It has no sign-off verdict, and the sign-off
figures of the block are still run 032's.

Before it, two makes in the same clone synthesized the layout's RTL (1,738 s) and the RTL as it is
side by side. ``make synth`` then synthesized the RTL as it is once more (1,723 s, ending at 09:34
beside the run), since it had found that netlist missing while the other make was writing it:

- The layout's netlist, from the RTL with ``flow/eco/flush_at_limit.base.patch`` applied (the RTL
  of run 033), came out byte for byte equal to run 033's 1_synth.v (51,190 cells), so the stamps
  of the stages from the floorplan to the route matched and ``make`` started at the new patch
  stage.
- The RTL as it is (a3e22be) gave build/flow/1_synth_rtl.v, 51,089 cells, which sign-off takes as
  the synthesized netlist.

CI (``.ci/run`` with an empty HOME) ran beside it on 2324271 from 09:08 to 10:03 and on c53cbe5
from 12:44 to 13:13, and passed both times. A trial of clock nets under a non-default rule ran
beside it at 4 threads from 09:20 to 10:45.

Patch stage
===========

``flow/eco/flush_at_limit.tcl`` on run 033's routed database (708 s):

- In each thread it put an and2b_1 (``flush_stopped_and``: ``stage3_valid`` and not ``parse``)
  and an or2_1 (``flush_next_or``: the old D net of ``mem_flush`` or the and2b's output) in front
  of the D pin of ``mem_flush``. No flop was added or removed.
- The legalizer, with every other cell locked, placed the and2b_1 within 4 um of the point half
  way between ``parse`` and ``stage3_valid`` and the or2_1 beside ``mem_flush``. In thread 0 the
  and2b stands about 370 um (Manhattan) from the or2_1, since ``mem_flush`` lies 330 um south of
  the other two flops.
- The 20 nets whose pins changed were routed again from their guides: 133, 22, 13 and then no
  violations in four rounds. 182 nets were over the antenna rule, against 181 after the
  route; the ECO stage's antenna rounds took them up, as they do after the route.

ECO stage
=========

Both passes on the patch stage's database, as in runs 031 and 033:

.. list-table::
   :header-rows: 1

   * - extraction
     - slew pins at ss
     - setup at ss (ns)
     - run 031
   * - before the first pass (437 s)
     - 1,172 (3 SRAM ``din0``), 1 over capacitance
     - -0.79
     - 1,167, -0.79
   * - between the passes (469 s)
     - 164 (3 SRAM ``din0``)
     - -0.56
     - 195, -0.54
   * - after the second pass (224 s)
     - 99 (2 SRAM ``din0``)
     - -0.35, TNS -3.22
     - 64, -0.34, TNS -2.68

- First pass (8,530 s): 589 cells added, 337 resized, 17 moved and 254 removed, 3,887 nets routed
  again (2,196 of them for extension points); 563 s of repair and 4,167 s of detailed route,
  which ended its ten rounds with 169 violations. The antenna rounds put in 382, 136 and 21 diodes
  (182, 35, 5 and then 1 net over the rule); the second and third rounds' reroutes took 2,220 and
  1,546 s.
- Second pass (4,155 s): 24 cells added and 53 resized, 2,403 nets routed again (2,172 for
  extension points, 15 at the first pass's violations); 2,213 s of detailed route, which ended
  with 210 violations (158 shorts, 50 metal spacing, 2 cut spacing): 37 between ``net13586`` and
  the write-mailbox SRAM, and most of the rest among six nets round ``net13900``. Its antenna
  rounds put in 11 and 7 diodes and left no net over the rule.
- The latest clk_core sink outside the register file's read flops stayed at 4.435 to 4.437 ns on
  the extractions; useful skew added no cells.

Touch-up stage
==============

The touch-up (2,825 s) moved 13 cells at the ECO stage's 210 violations and routed their 56 nets
again (21 violations left after its first route), then routed 25 two-pin nets at shorts against a
macro or over the slew limit within L-shaped guides (two kept the global router's guides, since
both Ls crossed a macro). Its last route ended with no violation and no net over the antenna rule.
On the straighten stage's extraction of its database (191 s): setup -0.35 ns, TNS -2.99 ns, 84
slew pins at ss (2 SRAM ``din0``), none over capacitance, hold +0.10 ns.

Sign-off functions on the patch stage's database
=================================================

The sign-off command's equiv, rtl and gatesim checks were run with ``--only`` in a scratch clone
at 7680f0f whose build held build/flow/1_synth_rtl.v of this run and the patch stage's database
in place of the final one (an empty file stood for the GDS, which these checks do not read):

- equiv: 6 of 6 passed (66 s), the patched netlist proved equal to the synthesis of the RTL as it
  is, with scan_en at 0.
- rtl: 6 of 6 passed (1,111 s).
- gatesim: 20 of 20 passed (829 s), every bench run, the contention run's cases of the mend among
  them, on 1_synth_rtl.v and on the patched netlist.

These are not a sign-off run: they judge the functional ECO before the later stages, whose
repairs the next whole run judges again.

Trial: clock nets under a non-default rule
==========================================

Run 033's record estimated, by scaling the clock wires' capacitance to 0.8 in the placement
estimate, that clock nets at double spacing would take the latest clk_core sink from about 4.3 to
4.0 ns. A routed trial on run 033's routed database (in a folder of its own, not adopted):

- The 91 trunk and tip nets of clk_core (``clk_core_root``, ``clock_repeater_*``,
  ``clock_tree_*``) got a rule with twice the spacing on met3 and met4 and were routed again
  within their guides: 10 rounds, no violation left, 3,849 s at 4 threads.
- OpenRCX extraction at max RC, our clock report at ss:

  .. list-table::
     :header-rows: 1

     * - database
       - mean (ns)
       - latest (ns)
       - skew (ns)
     * - run 033's route
       - 4.221
       - 4.437
       - 0.484
     * - clock nets at double spacing
       - 4.216
       - 4.564
       - 0.619

  The mean moved by 5 ps, and the latest sink (``u_arbiter.bank_read[2].word[11]``) came 0.13 ns
  later. The extracted wires did not bear out the 0.8 of the estimate: wider spacing alone does
  not shorten this tree.

What is left
============

The straighten, drive and final stages, the hand-off views and the sign-off command on this
layout. The build keeps the touch-up's database, so ``make signoff`` with the same settings starts
at the straighten stage as long as the build survives. The issue's bounds (setup at ss no worse
than -0.183 ns, at most 8 slew pins, clk_core insertion no worse than 4.453 ns) are still to be
judged: after the touch-up the block stood where run 031's did before its straighten and drive
stages (-0.35 against -0.34 ns, 84 against 46 slew pins on the drive stage's extraction in run
031).
