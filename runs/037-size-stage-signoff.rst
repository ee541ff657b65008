==========================================================
Run 037: sign-off after the size stage, setup met at ss
==========================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 2f28418, from 18:50, on run
036's build. The stamps up to the size stage matched, and the size stage of 2f28418 had already
run there (runs/036). ``make`` therefore ran the final stage, the hand-off views and the sign-off
command.

Our clock and Gray reports ran beside the sign-off command, outside ``make``, on the final database
and the hand-off SPEF at ss and ff: ``flow/clock_report.tcl`` and ``flow/gray_report.tcl`` with
the settings of ``make reports``. A first try to run them through ``make reports`` without the
run's ``FLOW_ECO_ROUNDS`` and ``FLOW_ECO_ANTENNA_ROUNDS`` changed the patch stage's stamp and
started that stage. It was stopped at once, and the stamp was put back from run 034's build, whose
content it had. No database was written.

Sign-off
========

``SIGNOFF FAIL``, 27 passed, failed: slack, open: electrical. The sign-off command ended at 20:01.
The make was stopped then, in its own checks, since those had already run beside it (below).

- Slack: setup +0.034 ns at ss in mode func, and no endpoint misses. The slack check fails for one
  reason only: signoff/pending still had its row ``esc:slack``, and the command asks for a row
  under which nothing fails to be removed. This commit removes it. Hold is +0.084 ns (shift mode at
  ff), and +0.102 ns in mode func at ff.
- Electrical: 4 slew pins at ss, as in run 035. The worst are ``u_arbiter._09059_/Y`` and
  ``wire8441/A`` at 0.883 ns, then ``u_arbiter._08991_/A0`` at 0.862 ns and
  ``bank[2].u_bank.u_sram/din0[28]`` at 0.788 ns. None is over capacitance, and none is at tt or ff.
- These checks pass: routing, DRC, LVS, antenna, grid, IR drop (0.282%, 5.07 mV), power (95.0 mW,
  an estimate), clocks (clock slew at tt 134.4 ps), gate simulation (20 of 20), equivalence and
  rtl (6 of 6 each, on the patched netlist against 1_synth_rtl.v), crossings, coverage (99.4% and
  98.7%) and mutants (30 of 30, and 19 of 20 in control).

Own reports:

- The clock report fails on insertion: ``clk_core`` has 4.441 ns at ss (limit 3.5 ns), latest
  ``u_arbiter.bank_read[1].held_data[30]``, with 0.503 ns of skew. At ff it has 1.694 ns. The port
  clocks pass, at most 1.635 ns with at most 0.324 ns of skew.
- The Gray buses pass: all 16 at both corners, at most 1.071 ns of skew and 6.360 ns from launch to
  capture at ss.

The other own checks also ran beside the sign-off command, with the same make targets and settings
that ``make signoff`` uses. Scan shift and the four-state check pass, and each catches its planted
fault. The reports catch their planted faults, and utilization is 0.569. The floorplan check, the
248 feed points and the hand-off views pass.

The picture is runs/esc_routed_037.png, met1 to met4 of the GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 035
     - run 037
   * - setup at ss (ns), TNS (ns), endpoints
     - -0.113, -0.724, 26
     - +0.034, 0, 0
   * - slew pins at ss
     - 4
     - 4
   * - clk_core insertion, skew (ns)
     - 4.440, 0.502
     - 4.441, 0.503
   * - hold at ff (ns)
     - +0.084
     - +0.084
