=======================
esc integration notes
=======================

The ``esc`` block is placed in the chip as one hard macro of 2,572.32 x 1,732.64 um, beside the
application MCU. Its MII ports face west, its register port, latch, SYNC and interrupt pins face
east, and the MCU's flash bus crosses it from north to south through one register stage. The chip
supplies six clocks and six resets, ties the test pins in mission mode and feeds VDD and VSS at
the ends of the block's met5 straps on its west and east edges.

The die outline is fixed. The floorplan inside it, the clock tree and the ECO stage that repairs
the routed layout are still being changed in timing closure, so every position, delay and drop
below is quoted from the run that measured it, run 021, unless another source is named. Run 021 is
run 020's build completed with the touch-up stage, which moved one cell and routed its four nets
again. Release 1.0 comes from run 022, a clean ``make signoff`` of the same stage inputs. It made
the same placed and routed database as run 020, so the pins, bands, scan chains and feed points
below hold for it unchanged; its ECO stage came out otherwise, so its timing, slew and clock
figures differ a little from run 021's. They have not been quoted here one by one: the run 022
record gives its sign-off and clock report figures (setup -0.993 ns at ss, hold +0.058 ns at ff,
clk_core insertion 5.526 ns and skew 1.204 ns at ss). The chip should take the figures from the views of the run it integrates, which are listed
at the end of these notes. Limits called the specification's are those of the esc frame-processing
block specification and the esc interface document, which also give the function behind every pin.

These notes describe release 1.0. Main has changed since (run 025, runs/025): the register file
now holds the threads' read data in 64 flops, ``u_regs.treg_rdata_dc_q`` and
``u_regs.treg_rdata_units_q``, in place of the 32 ``u_regs.treg_rdata`` flops named below, and
clk_core's tree has copies of wide clock gates (``*_copy*`` cells). ``clk_core`` now enters on
the north edge above the gap between the two north banks, so the east edge has 91 pins and the north
edge 141; the pin table below gives release 1.0's place on the east edge. The bands, the feed
points and the outline are unchanged; the timing and clock figures below are not those of main.


Pins
====

All 454 signal pins sit on the die edge. We counted them by edge from the abstract of run 021
(``esc.lef``). The sides are fixed by the specification, while the positions within a side are
those of run 021 and can move.

.. list-table::
   :header-rows: 1
   :widths: 8 7 55 10 20

   * - edge
     - pins
     - content, in order
     - layer
     - span in run 021
   * - west
     - 54
     - MII ports 0 to 3 from north to south, each with its ``rx_clkN`` and ``rst_rxN_n``, and
       ``tx_clk`` and ``rst_tx_n`` at mid-height (y = 874.14 and 858.50 um)
     - met3
     - y = 56.78 to 1,675.86 um
   * - east
     - 92
     - ``latch_in``, ``sync_out``, ``irq``, ``reg_ack``, ``reg_rdata``, ``rst_core_n``,
       ``clk_core`` (y = 871.42 um), ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_be``,
       ``reg_wdata``, from south to north
     - met3
     - y = 486.54 to 1,247.46 um
   * - north
     - 140
     - ``flash_in[0]`` to ``flash_in[139]`` from west to east, 0.92 or 1.38 um apart (1.284 um
       on average)
     - met2
     - x = 330.97 to 509.45 um
   * - south
     - 168
     - ``flash_out[0]`` to ``flash_out[139]`` under the same x as ``flash_in``, then
       ``test_mode``, ``scan_en``, ``scan_in[12:0]`` and ``scan_out[12:0]`` to the east
     - met2
     - x = 330.97 to 677.81 um

Each MII port keeps its eleven data pins, its receive clock and its reset within one band of the
west edge, so a PHY can be routed to one band. In run 021 the bands were port 0 from y = 1,323.62
to 1,675.86 um, port 1 from 901.34 to 1,253.58 um, port 2 from 479.06 to 831.30 um and port 3
from 56.78 to 409.02 um.

Signal pins are 0.8 um deep, 0.3 um wide on met3 and 0.28 um wide on met2. The abstract
obstructs met5 over the whole span of the straps and met1 to met4 wherever the block has a shape,
so the chip routes nothing across the block.


Interfaces and their timing
===========================

The block's constraints (constraints/func.sdc and constraints/shift.sdc) give each interface its
budget at the pins. Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and every
output to load 20 fF. In scan shift all clocks run at 25 MHz and every port has 16 ns (40% of the
period) outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 26 14

   * - interface
     - pins
     - clock
     - functional mode, at the pins
     - counted from
   * - MII receive N
     - ``miiN_rxd``, ``miiN_rx_dv``, ``miiN_rx_er``
     - ``rx_clkN``
     - setup 8 ns, hold 6 ns (input delay 6 to 32 ns)
     - the ``rx_clkN`` pin
   * - MII transmit
     - ``miiN_txd``, ``miiN_tx_en``
     - ``tx_clk``
     - clock to output 2 to 20 ns
     - the ``tx_clk`` pin
   * - register port inputs
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_be``, ``reg_wdata``
     - ``clk_core``
     - input delay 0 to 5.4 ns
     - mean ``clk_core`` arrival at the flops
   * - register port outputs, SYNC, interrupt
     - ``reg_ack``, ``reg_rdata``, ``sync_out``, ``irq``
     - ``clk_core``
     - output delay 0 to 5.4 ns, all registered
     - mean ``clk_core`` arrival
   * - flash bus
     - ``flash_in``, ``flash_out``
     - ``clk_core``
     - input and output delay 0 to 6.0 ns
     - mean ``clk_core`` arrival
   * - latch inputs
     - ``latch_in``
     - none
     - asynchronous, each level held at least 24 ns, at most 8 ns from pin to the synchronizer
     -
   * - resets
     - ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_tx_n``
     - none
     - asynchronous, at most 8 ns from pin to the first flop, no hold check
     -
   * - scan
     - ``scan_in[k]``, ``scan_out[k]``
     - clock of chain k
     - 40% of that clock's period outside
     - mean arrival of that clock
   * - test
     - ``test_mode``, ``scan_en``
     - static
     - both held at 0
     -

The register port, SYNC, interrupt and flash budgets count from the mean arrival of ``clk_core``
at the block's port registers, which was 4.370 ns after the pin at ss, 2.480 ns at tt and
1.654 ns at ff in run 021 (sign-off, clocks). The chip must therefore clock its own flops on these
interfaces about that much later than the block's ``clk_core`` pin. The Liberty models carry the
insertion as the clock tree path of ``clk_core`` (3.88 to 5.07 ns at ss in run 021), so the chip's
clock tree tool can balance against it. The MII budgets count from the clock pins, as the PHYs
see them, and need no balancing.

We timed the models of run 021 in the one-instance top of ``make handoff-check`` with the budgets
above and no chip wiring. The MII interfaces were timed with every clock arriving at the block's
pins at 0 ns and the ``clk_core`` interfaces with ideal clocks, which stand for a balanced chip
clock. The table gives the worst slack of each interface in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - interface
     - setup, ss model
     - hold, ff model
   * - MII receive
     - 6.030 (``mii0_rxd``, ``mii0_rx_er``)
     - 5.647 (``mii2_rxd``)
   * - MII transmit
     - 11.156 (``mii0_txd``)
     - 0.201 (``mii1_txd``)
   * - register port inputs
     - 4.060 (``reg_addr``)
     - 0.708 (``reg_addr``)
   * - register port outputs, SYNC, interrupt
     - 5.346 (``reg_ack``)
     - 0.326 (``reg_rdata``)
   * - ``flash_in``
     - 3.358
     - 0.509
   * - ``flash_out``
     - 4.708
     - 0.523

The block's own sign-off of run 021, on the netlist with extracted parasitics and 5% OCV, finds
that the MII transmit outputs meet the 2 ns minimum clock to output at ff by only 0.113 ns (worst
``mii1_txd[0]``), so the model is 0.09 ns more optimistic there, and the sign-off figure is the
one to use. The read-back session also shows why the ``clk_core`` interfaces need the balancing.
With ``clk_core`` at the block's pin and at the chip's flops at the same time, the register port
inputs miss hold by up to 2.81 ns at ss and ``flash_out`` misses setup by 0.32 ns.

Inside the block, run 021 does not meet timing. Setup misses by 1.270 ns at ss on the threads'
register read (``thread[2]`` ``treg_addr`` to ``u_regs.treg_rdata[21]``, 28 of 16,277
endpoints), while tt and ff meet setup, hold is met at every corner, and the scan shift mode meets
setup and hold at every corner (sign-off, slack). The sign-off also leaves the electrical limits
open, with 90 pins over the slew limit and 5 over the capacitance limit at ss (worst on the net
``u_dc._05824_``). Both open items are listed in signoff/pending.


Clocks
======

The chip supplies every clock. The five port clocks are asynchronous to ``clk_core`` and to each
other, and the block needs no phase relation between any two of them, because every crossing goes
through a synchronizer or a Gray-coded elastic buffer. Each elastic buffer absorbs 100 ppm at
either end over a 1,518-byte frame, so a port clock may differ from ``tx_clk`` by up to 200 ppm.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 24 24

   * - clock
     - source
     - period
     - setup uncertainty
     - insertion at ss, run 021 (skew)
     - insertion at ff, run 021 (skew)
   * - ``clk_core``
     - chip PLL, 83.33 MHz
     - 12.0 ns
     - 0.4 ns
     - 4.321 to 5.525 ns (1.205 ns)
     - 1.632 to 2.043 ns (0.412 ns)
   * - ``rx_clk0`` to ``rx_clk3``
     - recovered by the PHY of each port, 25 MHz
     - 40 ns
     - 1.0 ns
     - 1.174 to 1.563 ns (at most 0.343 ns)
     - 0.453 to 0.570 ns (at most 0.099 ns)
   * - ``tx_clk``
     - board reference shared with the PHYs, 25 MHz
     - 40 ns
     - 1.0 ns
     - 1.592 to 1.761 ns (0.169 ns)
     - 0.602 to 0.684 ns (0.082 ns)

Hold uncertainty is 50 ps on every clock. The insertion delays are the late arrivals at every
register and macro clock pin on the extracted parasitics of run 021 (``make reports``). The
specification allows 3.5 ns of insertion and 0.6 ns of skew on ``clk_core`` and 3.0 ns and 0.5 ns
on the port clocks. In run 021 ``clk_core`` exceeded both at ss and met both at ff, while every
port clock met both at both corners. The ``clk_core`` tree is still an open item, so the chip must
take the insertion from the delivered models rather than from this table.

In run 021 the ECO stage also delays the clock of the register file's 32 read-data flops
(``u_regs.treg_rdata``) through nine ``clkdlybuf4s25_1`` cells, as useful skew for the threads'
register read. The delay is bounded by the latest other ``clk_core`` sink, so neither the
insertion nor the skew grows by it.

Each clock pin drives one buffer at the core edge (an inverter for ``clk_core``, 0.044 pF in the
ss model of run 021). A clock should keep running whenever its domain is to leave reset,
since the release is synchronized to that clock.


Resets
======

Each of the six resets is active low, asserted asynchronously and released through a two-flop
synchronizer in its own clock. A pulse of any length is seen, and the chip may assert any one of
them alone. The table gives what the chip sees at the pins
while one reset is asserted and the others are not. It follows the RTL (``reset_sync``,
``mii_tx``, ``host_port``, ``dc_unit``, ``irq``, ``flash_stage``) and the specification's
Resets section.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - clears
     - seen at the pins while asserted
   * - ``rst_rxN_n``
     - receive MAC N and the write side of receive buffer N at once, then the core side through the
       buffer's reset exchange
     - Frames on port N are ignored. A frame from port N that was being sent leaves cut short with
       a failing FCS on its transmit port. Every other pin works as usual.
   * - ``rst_tx_n``
     - the four transmit MACs and the read side of every transmit buffer at once, then their core
       sides
     - ``miiN_tx_en`` and ``miiN_txd`` are low on all four ports at once. Frames arriving meanwhile
       are dropped whole. The register port, SYNC, interrupt and flash bus work as usual.
   * - ``rst_core_n``
     - threads, arbiter, register file, mailboxes (EMPTY), DC unit (system time 0), host port and
       the core side of every buffer
     - ``reg_ack``, ``reg_rdata``, ``sync_out`` and ``irq`` are low, and latch edges are ignored.
       Each transmitter ends a frame in flight by dropping TX_EN within three ``tx_clk`` cycles.
       Received frames are dropped.

The flash stage has no reset, so ``flash_out`` follows ``flash_in`` through every reset. Process
memory and mailbox contents are kept. After ``rst_core_n`` is released, the register port samples
requests from the third ``clk_core`` edge, and a request held through the reset is served then. A
frame whose RX_DV rises 400 ns or more after any reset is released is forwarded intact within
600 ns. An earlier frame is dropped whole or forwarded intact, never in part.

In test mode the reset synchronizers are bypassed, so each reset pin clears its flops directly.
The tester must hold all six resets high during shift.


Flash bus
=========

The MCU's 140-bit flash bus enters on the north edge and leaves on the south edge at the same x,
in the MCU's bit order with bit 0 to the west. ``flash_out`` is ``flash_in`` one ``clk_core``
cycle later, through 140 flops that have no reset. The chip drives ``flash_in`` with 0 to 6.0 ns
and takes ``flash_out`` with 0 to 6.0 ns, both against the balanced ``clk_core`` described above.

The minimum input delay of 0 ns matters. The smallest register hold slack of the block at ff in
run 021 was on this bus (``flash_in[55]``, 0.061 ns, sign-off), so the chip must not let ``flash_in``
change before the mean ``clk_core`` arrival inside the block.

The flash flops are scan flops like every other flop, and in run 021 all 140 are in chain 4.
``flash_out`` therefore carries scan data during shift, and the MCU must not use the flash bus in
test mode.


Test mode and scan
==================

In mission mode the chip ties ``test_mode`` and ``scan_en`` low. For scan shift it sets both high:
``test_mode`` opens every clock gate and bypasses the reset synchronizers, and ``scan_en`` selects
the scan input of every flop. Every clock shifts at 25 MHz. Each chain stays within one clock, so
no lockup latch is needed and the clocks may be pulsed together.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - chains
     - clock
     - ports
     - flops per chain, run 021
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 862, 863, 862, 863, 862, 863, 862, 863
   * - 8 to 11
     - ``rx_clk0`` to ``rx_clk3``
     - ``scan_in[8]`` to ``scan_in[11]``, ``scan_out[8]`` to ``scan_out[11]``
     - 155 each
   * - 12
     - ``tx_clk``
     - ``scan_in[12]``, ``scan_out[12]``
     - 354

No document gave the lengths, so we took them from the stitching of flow/scan.tcl (one line a chain
in the global placement log, 7,874 flops in all, the block's whole register count in sign-off). The
stitching ran in run 020's part of the build, and run 021's floorplan check counted the same
lengths on the final database. The scan shift simulation of ``make gates`` on run 021's final
netlist shifted every chain at these lengths (1,119 shifts). The chains are stitched by location,
so a new placement gives new lengths and orders, and the tester must load them from the chain list
of the run it integrates (build/flow/scan_chains.txt). A load takes at least 863 shifts, the length
of the longest chain.

In run 021 the shift mode met setup by 13.852 ns at ss, an estimate since that path leaves an
SRAM, and hold by 0.061 ns at ff (sign-off, slack). ``scan_out[k]`` is driven by the last flop of
chain k, so in mission mode it toggles with that flop and must be ignored.


Power
=====

The block has one supply pair, VDD and VSS, on met5 only. Met5 straps cross the block from west to
east, 1.6 um wide, and the chip feeds them at both ends, on the west and the east edge. In run 021
there were 62 straps of each net at a pitch of 27.2 um, VDD from y = 48.96 to 1,708.16 um and VSS
from y = 35.36 to 1,694.56 um, which makes 124 feed points per net. The points are listed in
signoff/esc.toml under ``[power]``, copied from the floorplan's own list, which
``make power-sources-check`` compares with it (all 248 points agreed in run 021), and they are the
met5 pin shapes of the abstract. The met5 pitch is that of run 011, while the met4 straps under it have
moved to a pitch of 108.56 um, four times the flow's default of 27.14 um, to free routing tracks.
The grid may still change in closure, so the chip's met5 must follow the abstract of the run it
integrates.

The block's own static drop was computed with all 124 points of a net held at one ideal voltage,
at tt with the activity of the sustained workload, 91.0 mW in all (run 021, sign-off power and
IR):

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - rail
     - drop in the block
     - worst point
     - left to the levels above
   * - VDD
     - 0.270% (4.86 mV)
     - ``bank[3]`` SRAM, (1,630.47, 270.83) um
     - 2.730% (49.1 mV)
   * - VSS
     - 0.278% (5.01 mV)
     - ``bank[3]`` SRAM, (1,630.47, 270.83) um
     - 2.722% (49.0 mV)

The specification allows 3% per rail for the chip as a whole, and the drops of the levels add,
since the block's figure starts from the voltage at its feed points. The last column is therefore
3% less the block's drop, at 1.80 V, computed here. The chip's grid and package may drop that much
between the supply and the worst feed point, and a spread between the feed points counts against
it as well, because the block's analysis held them equal. The block draws about 50.6 mA at tt
(91.0 mW at 1.80 V, computed here). Both worst points lie at the same SRAM, whose power comes
from its typical view, so the block's drop is an estimate in that respect.


Hand-off views
==============

``make handoff`` writes the views of the final database to build/handoff/ (``HANDOFF_DIR``). The
corners are ss (``ss_100C_1v60``, max RC), ff (``ff_n40C_1v95``, min RC) and tt (``tt_025C_1v80``,
nominal RC). The SRAMs have only a typical view, which every corner uses.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - use in the chip
   * - ``esc.gds``
     - layout, with the cells and SRAMs merged
   * - ``esc.lef``
     - abstract for placement and routing
   * - ``esc_ss.lib``, ``esc_ff.lib``, ``esc_tt.lib``
     - timing model of the functional mode, one per corner
   * - ``esc.v``, ``esc_pg.v``
     - netlist without and with supplies, for flat timing and LVS
   * - ``esc_ss.spef``, ``esc_ff.spef``, ``esc_tt.spef``
     - parasitics extracted by OpenRCX, for flat timing with ``esc.v``
   * - ``esc_func.sdc``, ``esc_shift.sdc``
     - the block's constraints as the timer reads them after the clock tree
   * - ``esc_timing.rpt``
     - timing and crossings per clock, both modes at ss and ff

The SDC files carry the block's own boundary assumptions (the ``buf_4`` drivers, 20 fF loads and
reference pins inside the block for the mean clock arrival). They are meant for timing the block on
``esc.v`` and its SPEF, not for merging into the chip's constraints.

``make handoff-check`` reads the views back, and it was run on run 021's views. The LEF was read
with each of the three models in a top that holds ``esc`` as one instance, placed as a firm macro
in a die 50 um larger on every side. All 454 signal pins and both supply pins agreed between the
abstract, each model and the netlist, and every data pin except ``test_mode`` and ``scan_en`` had a
timing path across the macro. Each SDC was read on ``esc.v`` with the kit's views and left no
warning, so no object went unmatched. On this machine a model session took 1.2 to 1.5 s and an SDC
session 2.6 to 2.8 s, about 10 s for all five. ``make handoff-check-faults`` removes ``reg_ack``
from a copy of the abstract and of the ss model and adds a delay on a port that the block lacks to
a copy of the functional SDC. On run 021's views each planted fault was caught, since the pin
comparison failed on both copies without ``reg_ack`` and the SDC copy drew a warning for the
missing port. The three took about 4 s.


What was not checked
====================

- The SRAMs have a typical view only, derated by 10% each way in every corner. Every slack through
  a macro is an estimate: the thread reads on port 1 in half a cycle, the port-0 read data, and
  setup and hold at the macro pins. The worst setup paths of run 021 at tt and ff
  (``bank[1].u_bank.u_sram/dout1``, 2.154 ns and 3.199 ns) and in the shift mode at ss
  (13.852 ns) run through a macro and are estimates. No pin figure in these notes passes through a
  macro, since the register port registers its data on both sides.
- The IR drop is static only, at tt and with the workload's activity. Dynamic drop was not
  analysed, electromigration was not held to a rule, and the SRAM share of the power rests on their
  typical view.
- No constraint covers scan capture (``test_mode`` high, ``scan_en`` low) or the switching of
  ``scan_en``, which both modes hold constant. The Liberty models cover the functional mode only,
  so chip-level shift timing needs ``esc.v``, its SPEF and ``esc_shift.sdc``.
- The SRAMs are in no scan chain and have no memory test. They can be tested only through the
  register port.
- The abstract carries no antenna data for the block's pins, so the chip's antenna check cannot
  count the gates behind them.
- The model lists VDD and VSS as plain inputs without arcs. A chip netlist that leaves them
  unconnected may be flagged by the chip's tools.
- The GDS and SPEF were not read back by ``make handoff-check``. In the GDS of run 021 the
  sign-off found no DRC violation, no short or open in the routing or in LVS (the SRAMs unchecked
  inside) and no net over the antenna rule. Density was not checked.
- The read-back timed the models without chip wiring, without OCV and with the clocks either at the
  pins or ideal. It checks that the views read and time together, and the block's sign-off remains
  the timing reference.
- The reset behaviour above is exercised on the RTL by the testbench's resets run. The gate-level
  netlist was only checked for unknown control outputs after reset (``make gates``).
