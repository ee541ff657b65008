======================================================================
Run 033: an empty build on a new machine, and trials at the tree stage
======================================================================

What ran: ``make signoff NUM_CORES=10 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0
FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3`` in a clean clone at 260b2ec with an empty build, from
00:42. The build of runs 031 and 032 was lost with the machine that held it. During synthesis the
clone was moved to f220bf8, which changes only the straighten stage's script (da20691) and the bench
(f220bf8); no input of the stages that ran changed. The run was stopped at 05:48 in the ECO stage's
first pass, in its third antenna round, so that CI could run alone before the session's end; it has
no sign-off verdict. CI on f220bf8 ran beside it on the same 15 cores until 01:50, and the trials
below, at 2 to 4 threads each, until 04:56.

Reproduction
============

Every figure that run 031's record gives for the stages up to the ECO stage's first extraction
recurs here; the inputs to those stages are the same:

- Synthesis: 51,190 cells (1,428 s).
- Placement: setup +0.162 ns at ss (1,266 s).
- Tree stage: nodes balanced at 4.054 to 4.296 ns on placement estimates (400 s).
- Global route: overflow 628 (met1 180, met2 45, met3 382, met4 21); setup -6.20 ns before repair
  on ``thread[1].u_thread.u_stage4_gate.u_cell_copy4/GATE``, TNS -1.23 ns after it, worst
  ``u_dc.sync1_time_q[18]`` at -0.13 ns (1,726 s).
- Detailed route: no violation after 14 rounds, in 7,944 s (run 031: 3,799 s). Rounds 0 to 3 took
  13 minutes each, and later rounds 3 to 13 minutes; round 11 used 19 minutes of CPU time in its
  13.
- ECO stage, first extraction: 1,167 pins over the slew limit (three of them SRAM ``din0``
  pins), one over capacitance, setup -0.79 ns at ss, as in run 031 (294 s). The first pass's
  repairs and reroute took 2,224 s; its antenna rounds were still running at 05:48.

Clock tree: where the insertion goes
=====================================

The latest clk_core sink on run 033's tree-stage database (placement parasitics, ss) is
``u_dc.sum_q[16]``, at 4.296 ns. Stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - load (pF)
     - delay (ns)
   * - pin and root clkinv_16
     - 0.120
     - 0.281
   * - level-0 repeater (clkbuf_16, middle of 914 um)
     - 0.126
     - 0.395
   * - top clkinv_16
     - 0.172
     - 0.276
   * - level-1 repeater (clkbuf_16, middle of 734 um)
     - 0.115
     - 0.427
   * - two clkinv_16 levels
     - 0.211, 0.096
     - 0.469
   * - two level-3 repeaters (clkbuf_16, on 539 um)
     - 0.047, 0.073
     - 0.661
   * - clkinv_16, then the tip clkinv_16 with 11 nodes
     - 0.160, 0.404
     - 0.623
   * - clock gate copy (sdlclkp_4) at 0.43 ns of input slew
     - 0.009
     - 0.519
   * - branch clkbuf_16 and leaf clkbuf_16
     - 0.069, 0.060
     - 0.647

The four trunk repeaters take 1.48 ns, the root and the five trunk inverters 1.65 ns, and the
node below the tip 1.17 ns. Delays include the wire to the next pin; the figures add up to the
4.298 ns along the reported path (the sink's arrival property reads 4.296 ns).

Trials
======

None of these was adopted. Each ran on run 033's databases, in a clone of its own.

- Clustered nets at placement: each net of 32 to 148 loads within a 400 um box got a buf_4 per group
  of at most 12 loads ahead of repair_design, which had made the DC unit's SYNC1 time select (64
  multiplexer selects in a 171 x 135 um box) into a chain of twelve buf_6. 239 nets got 1,392
  buffers. At placement the slack of the SYNC1 time registers rose from +0.238 to +0.255 ns and the
  worst slack stayed +0.162 ns. At the global route, overflow went from 628 to 711 and TNS after
  repair from -1.23 to -20.73 ns. A first version that used the 100 um bins of the high-fanout
  builder for these nets gave some nets a buffer per load and was stopped.
- ``repair_design -buffer_gain 4.0`` at placement stopped with EST-0104.
- Tree stage, judged on nodes balanced on placement estimates at ss and trunk slew at tt
  (placement parasitics, limit 150 ps, against 146 ps for the present tree):

  .. list-table::
     :header-rows: 1

     * - trial
       - balanced nodes (ns)
       - worst trunk slew at tt (ps)
     * - present tree
       - 4.054 to 4.296
       - 146
     * - a repeater at the start of each wire where the sum behind a driver needs more
         repeaters than the longest wire
       - 3.814 to 4.062
       - 208 (level-1 wire of 734 um)
     * - the same on the level-3 wires only (longest wire at most 600 um)
       - 3.851 to 4.098
       - 165 (level-3 wires of 539 um)
     * - the same as the first, repeater spacing 1,000 um (no level-0 repeater)
       - 3.554 to 3.801
       - 165 at the top inverter, 207 on level 1
     * - the first, with the tips split into copies of at most 0.15 pF (0.10 pF)
       - 4.088 (4.098) latest before balancing
       - not measured
     * - 64 tips (splits 2 2 4 4)
       - 4.170 to 4.439
       - not measured
     * - the first, with nodes over the median by 0.3 ns moved two levels up
       - latest 4.426 before balancing
       - not measured

  A wire driven from one end for longer than about 500 um breaks the tt slew limit, and
  repeaters in the middle of the wire cost 0.33 to 0.42 ns each at ss. The trials that save time
  do so by driving longer wires.

- Tree stage with other clock wire figures. The placement estimate of a clock wire uses the
  flow platform's met3 figures (0.157 ohm and 0.215 fF per um). These trials set the figures of
  clock wires in the estimate only; nothing was routed or extracted with them:

  .. list-table::
     :header-rows: 1

     * - clock wire figures and tree
       - balanced nodes (ns)
       - worst trunk slew at tt (ps)
     * - half the resistance, 1.2 times the capacitance (a stand-in for double width), present
         tree
       - 4.445 to 4.701
       - not measured
     * - 0.8 times the capacitance (a stand-in for double spacing), present tree
       - 3.735 to 3.973
       - 133
     * - 0.8 times the capacitance, a repeater at the start of the level-3 wires
       - 3.518 to 3.754
       - 143

  The tree's delay is set by the capacitance that its drivers see more than by wire
  resistance: the wider wire is slower. Whether double spacing on met3 and met4 gives 0.8 times
  the capacitance was not measured; a routed and extracted trial of clock nets under a
  non-default rule with double spacing would show it.

What is left
============

Sign-off figures stay those of run 032 (signoff/pending). Main's straighten stage, which takes up
to 20 paths to each endpoint, and the bench case for mutant 18 have not been through a sign-off run.
The bench case was run on the RTL: bench 18 of 18, and mutants 30 of 30 and 19 of 20 in control
in ``make ci`` on f220bf8.
