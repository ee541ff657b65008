===============================================
Run 004: first clock trees and global routing
===============================================

The first pass past placement (``make cts``, ``make grt``, 8 threads) on the placement of run 002,
then a round of placement and global-routing trials on the same netlist to find why global
routing did not converge.

Clock trees
===========

The first tree was TritonCTS with default clustering on every clock net, gated branches included.
It built the clock gates and the SRAM clock pins as one tree ("for macros") and the free registers
as another, and then delayed the free registers to match the gated ones::

    Clock clk_core      min 3.76 (u_dc.sum_q[21])   max 5.70 (u_dc.config_byte[13].value[5])   ss
    Clock clk_core      min 1.44                    max 2.20                                     ff

Two causes stood out in the clock paths. The ``clk_core`` port drove the wire to the middle of the
die itself, 0.21 to 0.34 pF with 0.9 to 1.5 ns of slew at ss, and every gated branch of 8 to 11
registers got two more buffer levels below its gate. The stage now puts a ``clkbuf_16`` on the core
edge at each clock pin, locked there, upsizes every clock gate to ``sdlclkp_4`` and lets a gate
with at most 18 registers drive them directly; trees are built with ``-clk_nets`` on the root nets
and on the 41 larger gated nets only. With ``flow/clock_report.tcl`` on that tree (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion / skew at ss (ns)
     - insertion / skew at ff (ns)
     - limit
   * - ``clk_core``
     - 4.457 / 1.400
     - 1.756 / 0.518
     - 3.5 / 0.6
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.370 to 1.435 / 0.151 to 0.157
     - 0.522 to 0.551 / 0.042 at most
     - 3.0 / 0.5
   * - ``tx_clk``
     - 1.820 / 0.122
     - 0.750 / 0.059
     - 3.0 / 0.5

``clk_core`` misses both limits at ss. The free registers alone span 3.09 to 3.96 ns, so better
balancing of the gates cannot meet them. The wire from the east pin to the middle of the band costs
1.2 ns, and five to six levels of ``clkbuf_16`` follow at 0.35 to 0.48 ns each. The farthest
sinks, in the port strip, are 3,130 um from the pin, and at about 0.5 ns/mm for buffered met3 the
floor for this floorplan is 2.6 to 3.0 ns before the gate and leaf stages. A trial that reattached
each gate to the tree level whose arrival best cancels its own delay gave 3.09 to 4.21 ns and a skew
of 1.12 ns; a trunk of two ``clkinv_16`` from the pin, and a hand-built tree, were slower. The miss
stands in signoff/pending.

One session for both modes
==========================

The first clock-tree stage loaded both modes as scenes of one session. Repair then reported a
setup miss of 18 ns on a reset recovery path::

    u_regs.register_byte[18].value[0]$_DFF_PN0_/RESET_B    8.13   26.11  -17.98 (VIOLATED)

The required time is the functional mode's 8 ns ``set_max_delay`` from ``rst_core_n``, and the
arrival is the shift mode's 16 ns input delay through the bypassed reset synchronizer: this
OpenROAD applied one mode's exceptions to the other's paths. Every stage now holds one mode, and
shift-mode hold is repaired in a session of its own (``flow/shift_hold.tcl``). Shift paths between
clocks end on functional D pins that the scan enable deselects; their hold is now excluded in
``constraints/shift.sdc``, which took the shift hold repair from 420 buffers to 17.

Global routing
==============

Global routing of the clock-tree database with layer adjustments of 0.5, 0.35, 0.2 and 0.15 on met1
to met4 started from an overflow of 155,137 and had not converged after 15 of its 100 extra
iterations (about 20 minutes), so it was stopped. The overflow sat in the west half of the central
band, 600 to 1,200 um east and 600 to 1,200 um north (overflow summed over 200 um squares):

.. code-block:: text

     1000     0   285  1378  7412  4822  4088   548    21     0
      800     0   912  2956 11079 13125  8967  3750   453   697
      600     0    53    64  2409  8565  4324  1068   518  1246
              0   200   400   600   800  1000  1200  1400  1600

The cells there fill only about 40% of the area, and the east half of the band is empty. Trials of
global placement followed by one global-routing pass (``-allow_congestion``, first-pass overflow):

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - adjustments met1 to met4
     - wirelength (um)
     - overflow
   * - X0
     - density 0.70
     - 0.5, 0.35, 0.2, 0.15
     - 6.63 M
     - 119,294
   * - X4
     - density 0.70, two sites of padding
     - 0.5, 0.35, 0.2, 0.15
     - 7.12 M
     - 114,146
   * - X3
     - density 0.62
     - 0.5, 0.35, 0.2, 0.15
     - 6.89 M
     - 124,177
   * - 0.55R
     - density 0.55, routability-driven
     - 0.5, 0.35, 0.2, 0.15
     - 10.45 M
     - 177,634
   * - X0 A
     - density 0.70
     - 0.2 on all
     - 6.56 M
     - 66,631
   * - X5
     - density 0.70, routability-driven, inflation at most 1.4
     - 0.2 on all
     - 9.52 M
     - 52,811
   * - X7
     - density 0.45
     - 0.2 on all
     - 7.55 M
     - 54,345
   * - X6
     - density 0.35
     - 0.2 on all
     - 8.46 M
     - 47,378

Lower density spreads the cells evenly (about 20% of each square at 0.35) without moving the
overflow, which stays in the same squares. The routability-driven placer inflated the cells by 143
to 183% and spread the whole design. The nets there are almost all unnamed logic nets of 5 to 11
pins spanning 300 to 400 um, and the registers that they reach are mostly those of the DC unit,
the register file and the host port, which the plan puts at the east end of the band, by their
pins, and which the placer had pulled west towards the port strip.

A last trial put the 1,547 named cells of those units (their flops; the flat netlist leaves the
logic between them unnamed) in a region at the east end of the band. It made things worse: with
the adjustments at 0.2, the overflow rose from 66,631 to 112,281 at density 0.70 (94,210 at 0.45),
and the hot area moved east to lie between the region and the west end, since the logic stayed
tied to both. The flow keeps density 0.70 and takes the stock adjustment of 0.2 (run 006).
