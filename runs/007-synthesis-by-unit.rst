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
   * - by unit, units above 2,500 gate equivalents kept, before flattening
     - 65,608
     - about 1,980,000

Mapping each unit alone costs 9,540 cells and 2.3% of area: constants and equal gates are no
longer shared across unit boundaries. Keeping only the large units saved about 1,200 cells, but the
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

Fifteen rounds of global routing left 4,414 tracks of overflow (8.81 M um of wire), nearly all over
the DC unit (x 1,800 to 2,200 um, y 800 to 1,000 um), against 388 in the trial before the tree. The
trial had none of the tree's 1,168 clock nets, the buffered scan enable or the repair buffers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            713792        365822           51.25%             4 /  1 / 739
    met2            618024        342028           55.34%             1 /  4 / 1812
    met3            460617        198182           43.03%             4 /  1 / 1031
    met4            289392        104135           35.98%             1 /  3 / 832
    Total          2081825       1010167           48.52%            10 /  9 / 4414

The picture shows the placed cells of this run (flops green, other logic blue, macros violet)
under the overflowing cells of its global route, pink for 1 to 3 tracks, red for 4 to 9
(``klayout -zz -r flow/layout_picture.py -rd layout_def=build/flow/4_place.def -rd
picture=runs/esc_congestion_007.png -rd congestion=build/flow/5_grt_congestion.rpt``).

.. image:: esc_congestion_007.png
   :width: 100%

Setup on global-route parasitics read -4.135 ns (TNS -75.1 ns, 93 endpoints) at
``u_host.reg_rdata[21]``, whose path runs from the host's address register through the DC unit's
read multiplexer and the register file's; it read +0.629 ns on placement parasitics, so the routes
over the crowded DC unit carry most of the loss. Repair brought setup to -1.034 ns (8 endpoints)
and hold to the 0.1 ns margin with 64 buffers. Antenna repair found 2,116 violations, 1,334 after
jumpers, and put in 3,581 diodes; its second round ran for 15 minutes without output and was
stopped. The stage now runs one round and leaves the rest to the detailed router.

A trial at a density of 0.35 with the east band (global placement, placement, tree, then the
stage's fifteen rounds of global routing, no repair) left 1,746 tracks of overflow over the DC unit
(9.71 M um of wire) and read -5.60 ns of setup on global-route parasitics, at a thread's clock-gate
enable: spreading the whole core does not clear the DC unit, and it lengthens the thread paths.

Clock trees and Gray buses
==========================

``make reports`` on the tree of this run (placement parasitics)::

    clock       port_ns   mean_ns insert_ns  limit_ns   skew_ns  limit_ns   result
    clk_core      0.000     3.940     4.604       3.5     1.479       0.6   fail
    rx_clk0       0.000     1.336     1.394       3.0     0.118       0.5   pass
    rx_clk1       0.000     1.344     1.405       3.0     0.112       0.5   pass
    rx_clk2       0.000     1.323     1.378       3.0     0.112       0.5   pass
    rx_clk3       0.000     1.367     1.415       3.0     0.093       0.5   pass
    tx_clk        0.000     1.870     1.903       3.0     0.508       0.5   fail

At ff ``clk_core`` reads 1.816 ns and 0.527 ns and passes, and ``tx_clk`` 0.185 ns of skew. The
earliest ``clk_core`` sink is an SRAM clock pin (3.126 ns at ss), the latest a gated thread register.

The first Gray report on this tree printed ``inf`` and ``-inf`` for the first stages of the four
transmit write pointers and still passed them. Run alone, the same buses gave figures: after the
receive buses' queries the arrivals found on demand were missing at the ``tx_clk`` stages. The
report now times the whole design before it measures, and fails a first stage without a finite
arrival; before that first change it failed with 12 misses. All 16 buses then pass at both corners,
with at most 0.659 ns of bit-to-bit skew (``transmit[1].u_buffer.read_gray``) and at most 5.086 ns
from launch to capture (``transmit[1].u_mac.underrun_gray``) at ss.

A trial of a scripted ``clk_core`` tree on this run's placed database (clkinv_16 binary tree from
the east pin to 64 tips, leaves split by load, late clock gates moved up the tree, early leaves
weakened) gave 3.562 ns and 1.064 ns at ss and 1.579 ns and 0.548 ns at ff, with setup +0.07 ns
and hold +0.09 ns after repair (placement parasitics). It misses at ss too; its script is not in the repository yet.

Gate-level runs
===============

``make gates`` on the netlist of this run's tree database (``make gates-netlist
GATES_ODB=build/flow/5_cts.odb``): all 13 chains shift (7,874 scan flops, 1,121 shifts), and the
copy with chain 9 cut fails on that chain alone; the four-state run leaves no control output
unknown after reset (655 accesses, all acknowledged), and the copy with a floating reset behind
``reg_ack`` is reported.

Detailed routing
================

``make route`` first ran with 20 rounds on 8 threads and was stopped halfway through its first
round, since 20 rounds could not end in the session. It was run again as a time-boxed copy of
flow/route.tcl with four rounds (``-droute_end_iter 3``) on 14 threads and without the antenna
round. Its fourth round ran slower
than the others and was stopped at 40% so that the session could land, so this run wrote no routed
database. The router's counts after each round::

    round   violations   time
    0          181,140   17 min 50 s
    1          165,901   about 16 min
    2          162,525   about 15 min
    3          144,408 at 40%, then stopped

After the first round the markers were mostly shorts on met1::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    258      0      0      0     67      0      1      0
    Metal Spacing        0      0  15022      0   7085      0   4010      0     44
    Min Hole             0      0     25      0      0      0      0      0      0
    Recheck             85      0   4945      0   2584      0   1545      0    840
    Short                0      4 107274    103  25612     16   9581     15   2024

The rounds after the first remove few markers: the routing over the DC unit does not fit. Global
routing of this tree with the adjustments that keep wires off met1 (0.6, 0.45, 0.2 and 0.15 on met1
to met4, fifteen rounds, no repair) overflowed 97,359 tracks at 70% usage, so the design needs less
wire over the DC unit rather than another share of the layers.

``make floorplan-check`` on the legalized database of this run passes (starting utilization 0.460,
8,741 of 8,741 port-unit cells in their bands, all 13 chains) and catches each of its five planted
faults; the five cells outside their bands in run 002 are gone now that the bands hold each port's
logic as well as its flops.

