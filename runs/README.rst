====
Runs
====

One row for each run that decided something. Stages are those of the flow (synth, floorplan,
gplace, place, cts, route, final) or of sign-off. Slack figures are at ss 100C 1.60 V unless the
record says otherwise; hold is at ff n40C 1.95 V.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 9 9 8 8 10 13

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - 001
     - 3bc1c6b
     - place
     - -4.791
     - -456.2
     - +0.053 (-1.666 MII out)
     - not routed
     - not run
     - 54.2% utilization
     - 001-first-placement.rst
   * - 002
     - 2e3dfda
     - place
     - +0.191
     - 0
     - +0.055 (-1.658 MII out)
     - not routed
     - not run
     - 52.6% utilization
     - 002-placement-closed.rst
   * - bench
     - 58bff34
     - signoff bench
     -
     -
     -
     -
     -
     -
     - 003-bench.rst
   * - 004
     - 860c6ae
     - global route, stopped
     - +0.064 (cts)
     - 0 (cts)
     - +0.10 (cts)
     - 155,137 at the first pass
     - not run
     - 52.2% utilization
     - 004-clock-tree-and-congestion.rst
   * - 005
     - fd415b7
     - signoff bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 005-bench-reset-release.rst
   * - 006
     - 37277a7
     - global route and repair; second antenna round stopped
     - -0.270 (global route)
     - -0.3 (global route)
     - -0.267 (global route)
     - 81,815 after five rounds
     - not run
     - 52% utilization
     - 006-global-route.rst
   * - 007
     - 42cb9c4
     - detailed route, time-boxed, stopped in its fourth round
     - -1.63 (global route)
     - -7.3 (global route)
     - +0.10 (global route)
     - 4,414 after fifteen rounds
     - 162,525 router markers after three rounds
     - 52.9% utilization
     - 007-synthesis-by-unit.rst
   * - 008
     - 9878654
     - GDS and whole sign-off; detailed routing time-boxed to one round and one antenna reroute
     - -3.837 (extracted, make handoff)
     - -84.4 (extracted, make handoff)
     - -0.034 at tx_clk outputs (extracted)
     - 2,862 after fifteen rounds
     - 23,575 (signoff drc); router count 320,687 after the antenna reroute
     - 54.0% (signoff), 46,746 synthesized cells
     - 008-lookahead-mapping.rst
   * - 009
     - 18ecf27
     - make signoff from a clean checkout: GDS and whole sign-off; detailed routing time-boxed to two rounds and one antenna reroute
     - -4.447 (signoff, extracted)
     - -202.8 (signoff, extracted)
     - -0.017 at tx_clk outputs (signoff)
     - 2,615 after fifteen rounds (met1 0.45, met2 0.35)
     - 12,049 (signoff drc); router count 29,257 after two rounds, 111,151 after the antenna reroute
     - 53.8% (make reports), 46,740 synthesized cells
     - 009-routability.rst
   * - 010
     - 39b9fa1
     - global routing; stopped in the antenna repair's reroute
     - -2.117 (global route)
     - -37.6 (global route)
     - +0.101 (global route)
     - 2,354 after fifteen rounds
     - not run
     - not measured
     - 010-antennas-at-global-route.rst
   * - 011
     - 9247888
     - make signoff from a clean checkout: GDS and whole sign-off; fifteen detailed-routing rounds, no ECO stage
     - -3.251 (signoff, extracted)
     - -119.5 (signoff, extracted)
     - -0.017 at tx_clk outputs (signoff)
     - 2,496 after fifteen rounds (met1 0.45, met2 0.35)
     - 57 (signoff drc); router count 127 after fifteen rounds
     - 54.5% (make reports), 46,740 synthesized cells
     - 011-converged-route.rst
   * - 012
     - 16313c5 with the bench of its record
     - signoff lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 012-bench-debts.rst
   * - 013
     - 9247888's databases, then 82bf9ce
     - trials at placement and global routing on run 011's databases and a new placement
     - -0.112 (place, timing-driven); -2.84 (global route of run 011's tree, new grid, no repair)
     -
     -
     - 516 on run 011's placement with the 108.56 um strap pitch (2,496 with the stock pitch); 58,080 with timing-driven placement
     - not run
     - 67,388 placed cells (timing-driven)
     - 013-closure-trials.rst
   * - 014
     - 82bf9ce
     - global routing and repair, stopped before detailed routing
     - +0.108 (place); -0.24 (global route)
     - 0 (place); -1.18 (global route)
     - +0.02 (global route)
     - 4,236
     - not run
     - 46.2% starting utilization, 47,038 synthesized cells
     - 014-prefix-placement-to-global-route.rst
   * - 015
     - 173d64f's floorplan on 82bf9ce's flow
     - tree and global routing alone, no repair
     - all turned: -0.500 (place), -2.34 (global route, before repair); at density 0.40: -0.563, -1.82, and -1.63 after repair; banks only at 0.40: -0.036, -0.95
     - -4.39 (place); -51.3 (global route); banks only at 0.40: -0.04, -30.5
     - -0.01 (all turned at 0.40, after repair)
     - 1,905; 545 at density 0.40; 666 with the banks only
     - not run
     - 63,144 placed cells
     - 015-macro-orientation.rst
   * - 016
     - 7683fcb, then 99cb5e0 and de4bd3b (antenna fixes)
     - make signoff's stages and sign-off, ECO with nine reroute rounds and one antenna round
     - -2.368 (sign-off; -0.84 before the ECO stage, -0.27 after repair at global routing)
     - -37.71 (sign-off)
     - met, outputs included
     - 666
     - 6 (sign-off)
     - 55.2% utilization after routing, 73,217 placed cells
     - 016-full-run-banks-turned.rst
   * - 017
     - de4bd3b's flow with five trees; tree A through make grt at f84628c
     - tree and global routing alone, no repair; tree A through the global-routing stage
     - tree A: -0.83 (global route alone), -0.99 before and -0.64 after the stage's repair (run 016's tree: -0.95, -0.27)
     - tree A: -4.78 after repair (run 016's tree: -1.71)
     - tree A: -0.06 after repair
     - 711 (tree A, make grt)
     - not run
     - clk_core insertion 4.105 to 5.006 ns on global-route parasitics (tree A), 4.157 to 5.337 (run 016's tree); no tree adopted
     - 017-clock-tree-trials.rst
   * - 018
     - 9f3e709 (antenna stage, route); 8d2d0de's ECO steps tried on run 016's route
     - antenna stage and detailed routing from run 016's global route; ECO trials up to the first pass's legalization
     - ECO trial: +0.02 (after useful skew and sizing, before the reroute; -0.84 before)
     - ECO trial: 0
     - ECO trial: +0.10
     - run 016's (666)
     - not run (28 routing violations after 20 rounds)
     - 114 locked cells put back by the antenna stage; floorplan check 0 FAILs after it
     - 018-antenna-locks-and-eco-trials.rst
   * - 019
     - ec93d13 (clean checkout, empty build)
     - make signoff: every stage, two-pass ECO, sign-off
     - -0.865 (sign-off; -0.90 on the routed database, +0.02 and -0.13 after each ECO pass's sizing)
     - -5.24 (sign-off)
     - +0.067 (sign-off)
     - 666
     - nwell, implant and hvtp rules at 47 wrongly oriented cells; m4.2 (2)
     - 38 routing violations, 8 antenna nets; clk_core skew 1.248 ns with the useful skew (run 016: 1.266)
     - 019-clean-make-signoff.rst
   * - 020
     - fdea373 (clean checkout, empty build)
     - make signoff: every stage, two-pass ECO with constant gates and three antenna rounds,
       sign-off
     - -1.272 (sign-off; +0.020 and -0.286 after each ECO pass's sizing)
     - -6.51 (sign-off)
     - +0.061 (sign-off)
     - 666
     - clean
     - 1 routing short and LVS short (``u_dc._02515_`` with VDD); no antenna net; 90 slew pins;
       grid, ir and clocks pass
     - 020-clean-make-signoff.rst
   * - 021
     - 91c766e (run 020's build, touch-up stage)
     - make signoff: touch-up, finish, views, sign-off, own checks; SIGNOFF OPEN
     - -1.270 (sign-off)
     - -6.51 (sign-off)
     - +0.061 (sign-off)
     - 666
     - clean
     - 27 checks pass; slack and electrical open; 73,298 cells, 56.3% of the core; clk_core
       insertion 5.525 ns, skew 1.205 ns
     - 021-touchup-signoff.rst
   * - 022
     - 65ef719 (clean checkout, empty build; the stage inputs of 72b4d5a)
     - make signoff in one piece; SIGNOFF OPEN
     - -0.993 (sign-off; -1.01 and -1.00 after each ECO pass)
     - -6.09 (sign-off)
     - +0.058 (sign-off)
     - 666
     - clean
     - 27 checks pass; slack and electrical open (99 slew, 5 capacitance pins at ss); the same
       routed database as run 020, then another ECO result; clk_core insertion 5.526 ns, skew
       1.204 ns
     - 022-clean-make-signoff.rst
   * - 023
     - 1bfb762 (run 020's build up to the routed database)
     - ECO stage with the routed database's guides for detoured nets and box guides; two trials
       before it
     - -0.15 (extraction after the ECO; -0.26 after pass 1)
     - -0.96 (extraction after the ECO)
     - +0.10 (extraction after the ECO)
     - 666
     - not run
     - 42 routing violations after the ECO; touch-up stopped on a cell without a free site; no
       sign-off; 64 slew pins, no capacitance pin at ss
     - 023-eco-guides.rst
   * - 024
     - 356928c (run 020's build up to the routed database)
     - ECO stage with the routed database's guides for detoured nets, no boxes; touch-up;
       SIGNOFF OPEN (27 pass; slack -0.935 ns, TNS -3.71 ns, 73 slew and 3 capacitance pins)
     - -0.94 (extraction after the ECO; -0.88 after pass 1)
     - -3.62 (extraction after the ECO)
     - +0.10 (extraction after the ECO)
     - 666
     - clean
     - 50 routing violations after the ECO, none after the touch-up stage; 75 slew and 3
       capacitance pins at ss after the ECO; the change was taken out again (f2bee48)
     - 024-eco-old-guides.rst
   * - 026
     - 4284c9f (run 024's build up to the routed database)
     - ECO stage with old guides and box guides, as run 023, with the mended touch-up stage,
       7 threads; SIGNOFF OPEN (27 pass; slack -0.155 ns, TNS -1.47 ns, 64 slew pins, none over
       capacitance)
     - -0.155 (sign-off)
     - -1.47 (sign-off)
     - +0.058 (sign-off)
     - 666
     - clean
     - 4 routing violations after the ECO, none after the touch-up; clock report 5.528 ns and
       1.206 ns; the box guides went back into the flow (d6774cd)
     - 026-eco-boxes-again.rst
   * - 025
     - 5eb3f6d (empty build)
     - make signoff with clk_core gate copies, the read data registered in parts and the box-guide
       ECO stage, 8 threads, 173 min; SIGNOFF FAIL (26 pass; antenna failed on 2 nets; slack
       -0.658 ns, 64 slew pins)
     - -0.658 (sign-off); -0.27 after repair at global routing
     - -6.48 (sign-off)
     - +0.073 (sign-off)
     - 181
     - clean
     - 0 routing violations after the route's 20 rounds; clock report: insertion 5.403 ns,
       skew 0.553 ns (within its bound); main's stage inputs since 9137b6f
     - 025-gate-copies-and-read-registers.rst
   * - 027
     - c813713 (run 025's build up to placement)
     - make eco with run 020's tree, the box guides and the read registers, 7 threads; stopped in
       the second ECO pass at the end of the session
     - -0.58 (extraction after ECO pass 1); -0.09 after repair at global routing
     - -5.74 (after ECO pass 1)
     - not measured
     - 194
     - not run
     - 2 routing violations after 20 rounds; -0.87 ns on the routed extraction (run 025: -0.51)
     - 025-gate-copies-and-read-registers.rst
   * - 028
     - 15d639d, then c175a25 from the ECO stage on (empty build)
     - make signoff with the unit-time latch (bc9cb20), trunk repeaters by driver, useful skew on
       the host read flops and antenna rounds in the touch-up stage, 8 threads, 162 min;
       SIGNOFF FAIL (24 pass; routing and LVS failed on net14693's shorts with bank[0]; slack
       -0.920 ns, 29 slew pins)
     - -0.920 (sign-off); +0.114 at placement; -0.28 after repair at global routing
     - -1.777 (sign-off)
     - +0.088 (sign-off)
     - 369
     - clean
     - 41 routing violations after the ECO stage, 43 after the touch-up; no antenna net; clock
       report: insertion 4.687 ns, skew 0.399 ns
     - 028-unit-time-latch-trunk-sums-touch-up-guides.rst
   * - 029
     - 6177ba4 (run 028's build up to the ECO stage)
     - touch-up with L-shaped guides for two-pin nets at shorts against a macro, then make
       signoff; SIGNOFF OPEN (26 pass; antenna 1 net, slack -0.923 ns, 29 slew pins)
     - -0.923 (sign-off)
     - -1.854 (sign-off)
     - +0.088 (sign-off)
     - 369
     - clean
     - routing, DRC and LVS clean
     - 028-unit-time-latch-trunk-sums-touch-up-guides.rst
   * - 029d
     - c19e5eb (run 028's build up to the ECO stage)
     - touch-up with L-shaped guides also for two-pin nets into slew pins, six antenna rounds,
       then make signoff, 7 threads; SIGNOFF FAIL (26 pass; antenna failed only on its pending row,
       no net over the rule; slack -0.227 ns, 14 slew pins)
     - -0.227 (sign-off)
     - -0.914 (sign-off)
     - +0.088 (sign-off)
     - 369
     - clean
     - 14 slew pins at ss; no antenna net
     - 028-unit-time-latch-trunk-sums-touch-up-guides.rst
   * - 030
     - 435c829
     - sign-off (SIGNOFF OPEN, 27 passed; slack -0.477 ns, 43 slew pins)
     - -0.477 (sign-off)
     - -6.411 (sign-off)
     - +0.086 (sign-off)
     - 219
     - clean
     - 43 slew pins at ss; no antenna net
     - 030-issue-25-mends-port-1-read-registers.rst
   * - 031
     - 314d992, from the drive stage 84f9ac3
     - sign-off (SIGNOFF OPEN, 27 passed; slack -0.336 ns, 16 slew pins)
     - -0.336 (sign-off)
     - -2.658 (sign-off)
     - +0.084 (sign-off)
     - 628
     - clean
     - 16 slew pins at ss; no antenna net
     - 031-register-reads-clock-pin-trunk-guides-drive.rst
   * - 032
     - 79212a5, from the straighten stage on run 031's build
     - sign-off (SIGNOFF OPEN, 27 passed; slack -0.183 ns, 8 slew pins)
     - -0.183 (sign-off)
     - -0.625 (sign-off)
     - +0.084 (sign-off)
     - 628
     - clean
     - 8 slew pins at ss; no antenna net
     - 032-straighten-repeater-chains.rst
   * - 033
     - 260b2ec, moved to f220bf8 during synthesis; empty build
     - ECO stage, first pass (stopped for CI before the session's end)
     - -0.13 (global route)
     - -1.23 (global route)
     - +0.10 (global route)
     - 628
     - clean after the detailed route
     - reproduces run 031 up to the ECO stage's first extraction; trials at placement and the tree stage, none adopted
     - 033-empty-build-tree-trials.rst
   * - 034
     - 2324271, on run 033's build
     - straighten (stopped before the session's end)
     - -0.35 (after the touch-up)
     - -2.99 (after the touch-up)
     - +0.10 (after the touch-up)
     - 628 (run 033)
     - clean after the touch-up (210 left by the ECO stage)
     - the flush mend (a3e22be) as a functional ECO on run 033's routed layout; sign-off's equiv, rtl and gatesim pass on the patch stage's database; clock nets at double spacing: not adopted
     - 034-flush-at-limit-functional-eco.rst
   * - 035
     - 80fe823, from the straighten stage on run 034's build
     - sign-off (SIGNOFF OPEN, 27 passed; slack -0.113 ns, 4 slew pins)
     - -0.113 (sign-off)
     - -0.724 (sign-off)
     - +0.084 (sign-off)
     - 628 (run 033)
     - clean
     - 4 slew pins at ss; no antenna net; first sign-off of the patch stage and of da20691's straighten stage
     - 035-patched-layout-signoff.rst
   * - 036
     - 1be76e5 and 2f28418, from the size stage on run 035's build
     - size (stopped in the hand-off views; then ``make size`` with 2f28418)
     - +0.04 (size stage's extraction; -0.24 with pin swaps)
     - 0 (size stage's extraction)
     - +0.10 (size stage's extraction)
     - 628 (run 033)
     - clean after the size stage
     - 26 cells sized up, no cell added; 4 slew pins at ss; pin swaps not adopted
     - 036-size-stage.rst
   * - 037
     - 2f28418, from the final stage on run 036's build
     - sign-off (SIGNOFF FAIL, 27 passed; slack failed on the pending row alone, setup +0.034 ns; 4 slew pins)
     - +0.034 (sign-off)
     - 0 (sign-off)
     - +0.084 (sign-off)
     - 628 (run 033)
     - clean
     - 4 slew pins at ss; setup met; the slack check failed on the stale pending row for setup, removed since
     - 037-size-stage-signoff.rst
