=======================
esc release 1.0, notes
=======================

Release 1.0 of the ``esc`` block is the tag ``v1.0``. It holds the frozen RTL of the four-port
EtherCAT frame-processing core, its testbench and reference model, the flow from RTL to GDS in
sky130hd, the sign-off configuration and the run records. The block is **not signed off**: the
release's ``make signoff`` from a clean checkout in one piece (run 022) ended ``SIGNOFF OPEN``,
and the items below stay open. The release goes out after five ``make signoff`` attempts from a
clean checkout (runs 011, 016, 019, 020 and 022), as the requirements allow for targets that three
well-founded attempts have missed. The tag first stood on 72b4d5a, whose README quoted runs 020
and 021; it was moved to the commit that records run 022, which has the same stage inputs.

What is in it
=============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - content
   * - RTL
     - rtl/, top ``esc``, frozen at fd415b7: four MII ports, four datagram threads, six map
       windows, 8 KB of process memory in four SRAM banks, two mailboxes, the DC unit, the
       register file and host port, and the 140-bit flash pass-through
   * - verification
     - tb/ and tests/cases/ (ten bench runs, cases generated from model/), scan shift and a
       four-state run of the final netlist (``make gates``)
   * - flow
     - flow/ and constraints/: synthesis by unit, the fixed freeze outline, clock trees,
       routing, a two-pass ECO stage on extracted parasitics and a touch-up stage for the last
       routing violations
   * - views
     - ``make handoff``: GDS, LEF, Liberty and SPEF at ss, ff and tt, netlists, SDC per mode and
       the timing and crossing report per clock (doc/integration.rst)
   * - records
     - runs/ (run table and one record for each run that decided something), signoff/pending

Sign-off verdict
================

Run 022 ended ``SIGNOFF OPEN``: 27 checks passed and two are open. Passed are, among others, the
bench (99.997 Mb/s forwarding, 536.9 ns pin-to-pin delay at most, 40.5 ns spread), coverage
(99.3% lines, 98.6% branches), mutants (29 of 30, 18 of 20 in control), equivalence, clock-domain
crossings, hold in both modes at every corner (+0.058 ns at worst), clock slew (127.2 ps at
worst), routing, antennas, the power grid, static IR drop (0.278%), power (91.0 mW at tt), DRC and
LVS. Open are setup at ss and slew and capacitance at ss.

Of our own checks, scan shift through all 13 chains, the four-state run of the final netlist, the
Gray bus report, the floorplan check, the feed points and the hand-off read-back pass. The clock
report fails on ``clk_core``.

Open items
==========

These are the rows of signoff/pending at the tag, with run 022's figures, and the plan's overflow
target, which the sign-off does not measure.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - figure and cause
   * - setup at ss
     - -0.993 ns on the threads' register read (``treg_addr`` to ``u_regs.treg_rdata``), 23 of
       16,277 endpoints, TNS -6.09 ns. The ECO stage sizes the path, and its reroute takes that
       back by detours of a few nets in the congested DC unit.
   * - slew and capacitance at ss
     - 99 slew pins (worst 2.274 ns, limit 0.75 ns) and 5 capacitance pins, on the same detoured
       nets and on repeater nets that the first global route sent round the congestion; 22 slew
       pins at tt and 10 at ff.
   * - ``clk_core`` insertion and skew (our clock report)
     - 5.526 ns and 1.204 ns at ss, against 3.5 ns and 0.6 ns. The port clocks meet their limits.
   * - global routing overflow
     - 666 tracks at the global route, which the detailed router resolved.

One weakness of the flow is known and not fixed: when the antenna repair puts a diode on a tie
cell's net, the ECO stage takes that tie cell for one with several loads and replaces every tie
cell of the block, which adds about 1,900 nets to its reroute (runs/020; again in run 022).

How to rebuild
==============

From a clean checkout of ``v1.0``, with the tools that the README lists:

::

    make signoff NUM_CORES=14 SIGNOFF_JOBS=8 FLOW_ROUTE_ROUNDS=20 FLOW_ANTENNA_ROUNDS=0 \
      FLOW_ECO_ROUNDS=10 FLOW_ECO_ANTENNA_ROUNDS=3

The detailed router's result depends on its thread count, so the figures can repeat at 14 threads
only. Run 022 made the same files as run 020 up to the routed database, but the ECO stage's
incremental global route did not repeat, so the ECO stage's result and the sign-off figures may
differ from run 022's from one run to the next (runs/022). Run 022 took 188 minutes with trials
running beside it; run 020 took about 2 h 50 min alone. The views are then in build/handoff/ and the sign-off report in
build/signoff/esc/.
