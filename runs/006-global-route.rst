=====================================
Run 006: global routing of the tree
=====================================

Commit 37277a7 with the changes to flow/grt.tcl recorded below, on the RTL of fd415b7 (57,211
synthesized cells), ``make grt`` on 8 threads after ``make cts``. Placement density 0.70 as in run
002, since the trials of run 004 showed that a lower density does not move the overflow.

Clock tree and repair
=====================

The tree stage of run 004 on the new netlist repaired setup to +0.064 ns at ss (6 endpoints had
failed) and inserted 415 hold buffers at ff, all with placement parasitics. The shift-mode hold
session then inserted 167 hold buffers for 211 endpoints, all on chain links (SCD pins) and the
port reset synchronizers.

``make reports`` on that tree (placement parasitics), from its reports at ss::

    clock       port_ns   mean_ns insert_ns  limit_ns   skew_ns  limit_ns   result
    clk_core      0.000     3.875     4.607       3.5     1.589       0.6   fail
    rx_clk0       0.000     1.342     1.410       3.0     0.151       0.5   pass
    rx_clk1       0.000     1.342     1.413       3.0     0.156       0.5   pass
    rx_clk2       0.000     1.363     1.420       3.0     0.123       0.5   pass
    rx_clk3       0.000     1.313     1.390       3.0     0.169       0.5   pass
    tx_clk        0.000     1.764     1.884       3.0     0.211       0.5   pass

At ff ``clk_core`` reads 1.836 ns and a skew of 0.607 ns, so its skew misses there too, by 7 ps.
The earliest sink is an SRAM clock pin (3.02 ns at ss) and the latest a gated thread register
(4.61 ns). All 16 Gray buses pass at both corners: at ss the largest bit-to-bit skew is 0.716 ns
(``transmit[2].u_buffer.write_gray``) and the longest launch to capture 4.909 ns
(``transmit[0].u_buffer.read_gray``). Utilization is 0.523 of the core with the macros (68,465
cells, 682,521 um2, taps not counted).

Global routing
==============

The stage went through four versions in this run, each stopped for a cause seen in its log:

.. list-table::
   :header-rows: 1

   * - version
     - what happened
     - change
   * - 30 rounds, adjustments 0.2
     - pin access 7 min, then rounds of 1 to 7 min each; at round 19 after 50 min
     - 5 rounds
   * - 5 rounds
     - after each set of rounds the router dropped the tree's non-default rule on one more
       clock net (GRT-0273, 22 nets) and started its rounds again
     - non-default rules removed before routing, pin access left to the detailed router
   * - repair inside the incremental router
     - ``repair_design`` made no progress in 15 minutes, rerouting each touched net in the
       crowded area
     - repair_design dropped (done with margin at placement and after the tree), repair_timing
       outside the incremental router, as the stock flow does
   * - antenna repair
     - ``DPL-0017 cannot place instance u_flash.flash_out[47]``: the diodes took the sites of
       the flash fence, which only its flops may use
     - the fence is removed once its flops are placed

Final congestion report of the first global route (five rounds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            690534        314324           45.52%            16 /  2 / 33370
    met2            596403        315042           52.82%             2 / 14 / 26274
    met3            444589        193350           43.49%             7 /  2 / 14860
    met4            279205        100900           36.14%             1 /  9 / 7311
    Total          2010731        923616           45.93%            26 / 27 / 81815

Timing on global-route parasitics, before and after repair (func):

.. list-table::
   :header-rows: 1

   * - check
     - before repair
     - after repair
   * - setup at ss
     - -2.182 ns, TNS -45.3 ns, 116 endpoints
     - -0.270 ns, TNS -0.3 ns, 1 endpoint (``u_regs.treg_rdata[17]``)
   * - hold at ff
     - 482 endpoints below the 0.1 ns margin
     - -0.267 ns (``thread[2].u_thread.datagram_address[3]`` scan input)

The worst setup path ends in the register read mux of ``esc_regs``, as in earlier placements; it
crosses the crowded area and grows with its detours. Antenna repair found 1,878 violations, put
651 jumpers on 564 nets and then 3,011 diodes; 1,390 remained after the first round. Its next
round, rerouting those nets in the crowded area on one thread, printed nothing for 44 minutes and
was stopped, so this run wrote no global-routing database.

The picture shows the placed cells of this run (flops green, other logic blue, macros violet)
under the overflowing cells of the routing grid from the first global route, pink for an overflow
of 1 to 3 tracks, red for 4 to 9 and dark red for 10 or more. It was drawn by
``klayout -zz -r flow/layout_picture.py -rd layout_def=build/flow/4_place.def -rd
picture=runs/esc_congestion_006.png -rd congestion=build/flow/5_grt_congestion.rpt``. Most overflow
lies between the port strip and the main logic, over the threads; the router also sends wires over
the two western banks, where met1 to met4 are blocked.

.. image:: esc_congestion_006.png
   :width: 100%

A trial of flow/route.tcl on a global route of the same tree without the antenna step first
stopped at once on ``DRT-0509 -bottom_routing_layer is deprecated`` (fixed: the layers come from
``set_routing_layers``). Run again on 8 threads, pin access took 5 minutes and the first round of
detailed routing reached 10% after 9 minutes, so a round takes about an hour and a half here; the
session ended before it finished.

What is open
============

Global routing ends with 81,815 of overflow, nearly all in the west half of the central band,
where no placement density or padding tried in run 004 moved it. Detailed routing, fill, the GDS
and the first full sign-off were not reached in this session. The next pass needs less wiring
there rather than more settings: the unnamed logic nets of the flat netlist, of 5 to 11 pins over
300 to 400 um, lead mostly to the registers of the DC unit, the register file and the host port.
Hierarchical synthesis would keep module names on that logic so that it can be placed by unit,
and the plan's east-end placement of those units can be tried again with their logic, not only
their flops, in the region. The RTL of those units decodes and reads the register space separately
for each of the four threads and for the host (in ``dc_unit`` a 256-way write decode per thread and
a read multiplexer per thread), so the first place to look for less wiring is there; that would be
an RTL change after the freeze, with this report as its reason.
