===================================================
Run 007: synthesis by unit and a lower density
===================================================

The overflow of run 006 came back at every placement setting tried in run 004, so this run looked
at the netlist instead. ORFS synthesis now maps each unit on its own (``SYNTH_HIERARCHICAL = 1``)
and ``flow/flatten.tcl`` joins the mapped units into one module, so every cell keeps its unit's
instance path (``u_dc._22965_``). The RTL is unchanged (fd415b7).

Netlist
=======

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2, macros included)
   * - flat (runs 002 to 006)
     - 57,211
     - 1,940,122
   * - by unit, every unit kept
     - 66,751
     - 1,984,749
   * - by unit, units above 2,500 gate equivalents kept
     - 65,608
     - 1,980,000

Mapping each unit alone costs 9,540 cells and 2.3% of area: constants and equal gates are no
longer shared across unit boundaries. Keeping only the large units saved 1,100 cells, but the
small units (MACs, elastic buffers) then lose their names and their logic drops out of the port
bands, so every unit is kept. With the names, the port bands now hold each port's logic as well as
its flops (2,136 to 2,168 cells each).

The floorplan script sizes the core at 46% starting utilization, so the core grew from the
2,515.28 x 1,675.52 um of the RTL freeze to 2,543.80 x 1,697.28 um (die 2,584.28 x 1,740.80 um).
The flow was first run at the freeze outline, where the new netlist gives 47.1%; the floorplan check
failed that against 46%, and the outline follows the netlist again. The trials below used the
freeze outline, except the two at 0.70 that name the larger core or the east region.

Trials at global placement
==========================

Each trial ran global placement on the same floorplan and then ten rounds of global routing
(``congestion_iterations 10``, adjustment 0.2 on met1 to met4), without clock trees. The scan
enable was left unconnected, since it is buffered only later.

.. list-table::
   :header-rows: 1

   * - netlist, density, setting
     - overflow after one round
     - after ten rounds
     - wire (um)
   * - flat, 0.70 (run 004)
     - 66,600
     - not run
     - 6.56 M
   * - by unit, 0.70, core of 2,543.80 x 1,697.28 um
     - 23,422
     - 7,823
     - 6.87 M
   * - by unit, 0.70, larger core, DC, register, host and interrupt units in an east region
     - 30,354
     - not run
     - 6.56 M
   * - by unit, 0.70
     - not run
     - 8,784
     - 6.98 M
   * - by unit, 0.70, routability-driven
     - not run
     - 10,082
     - 10.07 M
   * - by unit, 0.55
     - not run
     - 3,457
     - 7.22 M
   * - by unit, 0.45
     - not run
     - 1,056
     - 7.41 M
   * - by unit, 0.45, scan chains stitched
     - not run
     - 1,323
     - 7.83 M
   * - by unit, 0.45, scan chains, routability-driven with global routing, inflation at most 1.5
     - not run
     - 16,109
     - 10.21 M
   * - by unit, 0.45, scan chains, DC, register, host and interrupt units in an east band
     - not run
     - 388
     - 7.86 M

Without the flat netlist's shared gates the threads, windows and register file route freely. What
is left lies over the DC unit (``u_dc``, 14,494 cells, 95,000 um2), whose register image is read
by four threads and four host byte lanes through separate multiplexers, so each of its roughly
1,000 register bits has eight loads. The east region moved the same hot spot east with the unit.
The routability-driven placer inflated the cells by 114% and spread the overflow over the macro
rows. Partial placement blockages over the unit could not be used: the global placer counted each
blockage inside every region, and the flash fence then read 287% full (GPL-0301). A lower target
density over the whole core was kept: 0.45.

Without the east band
=====================

``make cts`` and ``make grt`` on 8 threads at a density of 0.45, before the east band existed.
After the tree and its repair, setup was -0.02 ns at ss (``u_regs.treg_rdata[12]``) on placement
parasitics. Fifteen rounds of global routing took 11 minutes and left 5,975 tracks of overflow
(8.97 M um of wire), again over the DC unit, west of the central band. On global-route parasitics
setup read -4.701 ns (TNS -222 ns, 164 endpoints) and repair brought it to -1.366 ns at
``u_host.reg_rdata[9]`` (20 endpoints) in about 20 minutes. The worst path starts at the host's
address register by the east edge, reads a window's register at mid-band and passes the register
file's read multiplexer at the west end before it returns to the host, crossing the band twice
through eight long-wire buffers. Antenna repair found 2,135 violations, then 1,320, and had put in
4,230 diodes when the stage was stopped in its second round for the east band below.


With the east band
==================

The DC unit, register file, host port and interrupt unit were then placed in a band at the east
end of the central band (``flow/floorplan.tcl``, removed after global placement like the port
bands), on the core sized at 46%. The placed design had -0.421 ns of setup at ss with ideal
clocks, on the port-0 receive buffer's ``rx_data`` and ``rx_time`` registers, which now take the
system time from the east end. The tree stage repaired setup to +0.01 ns on placement parasitics.

Fifteen rounds of global routing left 4,414 tracks of overflow (8.81 M um of wire), against 388
before the tree in the trial: the tree's 1,168 clock nets, the buffered scan enable and the repair
buffers fill the DC unit's area again (x 1,800 to 2,200 um, y 800 to 1,000 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            713792        365822           51.25%             4 /  1 / 739
    met2            618024        342028           55.34%             1 /  4 / 1812
    met3            460617        198182           43.03%             4 /  1 / 1031
    met4            289392        104135           35.98%             1 /  3 / 832
    Total          2081825       1010167           48.52%            10 /  9 / 4414

Setup on global-route parasitics read -4.135 ns (TNS -75.1 ns, 93 endpoints) at
``u_host.reg_rdata[21]``, whose path runs from the host's address register through the DC unit's
read multiplexer and the register file's; it read +0.629 ns on placement parasitics, so the routes
over the crowded DC unit carry most of the loss. Repair brought setup to -1.034 ns (8 endpoints)
and hold to the 0.1 ns margin with 64 buffers. Antenna repair found 2,116 violations, 1,334 after
jumpers, and put in 3,581 diodes; its second round ran for 15 minutes without output and was
stopped. The stage now runs one round and leaves the rest to the detailed router.

