==============================================
Run 015: macro orientation and the gap mouths
==============================================

Run 014's global routing overflowed 4,236 tracks, 91% of them between x = 750 and 1,500 um over
the whole central band, at the mouths of the gaps between the banks. Each macro then turned its
port-0 face (din0, dout0, wmask0: 68 pins, and two addr0 pins) to the 40 um edge channel, so the
arbiter's data and mask wiring to all six macros ran along the edge channels and back through the
gaps. Port 1 (dout1, clk1 and two addr1 pins) faced the band for the threads' reads.

Trials in clones of 173d64f's parent, each from its own floorplan through the tree (make cts,
6 to 8 threads), then global routing alone on the tree database (the flow's layer adjustments, 15
rounds, no repair; build/probe). Placed setup is at ss on placement parasitics, and global-route
slack is before repair.

.. list-table::
   :header-rows: 1

   * - floorplan
     - placed setup (ns)
     - worst placed path
     - overflow
     - met1 / met2 / met3 / met4
     - global-route setup, TNS (ns)
   * - port 0 to the edge (run 014)
     - +0.108
     - thread register read
     - 4,236
     - 1,704 / 613 / 1,723 / 196
     - -2.32, -36.2
   * - port 0 to the band, all six macros
     - -0.500
     - read mailbox dout1 to u_arbiter.mailbox_word (half cycle)
     - 1,905
     - 610 / 282 / 882 / 131
     - -2.34, -51.3
   * - the same at placement density 0.40
     - -0.563
     - the same
     - 545
     - 135 / 59 / 315 / 36
     - -1.82, -51.2
   * - banks turned, mailboxes as before, density 0.40
     - -0.036
     - thread register read, treg_addr to u_regs.treg_rdata
     - 666
     - 223 / 103 / 310 / 30
     - -0.95, -30.5

Turning the rows halves the overflow and cuts the routing demand by 5% (917,539 against 965,968).
What is left lies in the same columns but mostly in the south half of the band (x = 1,000 to
1,500 um, y = 250 to 750 um). The read path that pays for it is the read mailbox's port-1 read
into the arbiter, a half-cycle path from the falling edge: with dout1 facing the south edge
channel at the east end, its data crosses 1.2 mm on a chain of 19 buf_6 repeaters (5 ns). The
tree's spread on global-route parasitics stayed as in run 014 (clk_core 4.42 to 5.99 ns before
repair); tx_clk's sinks spread 0.16 ns (1.686 to 1.850 ns), against 0.53 ns in run 011, from the
leaf balancing of 82bf9ce.

At density 0.40 the placer spreads the band's logic further and the routing demand falls to
902,954; the overflow left is mostly met3 in the same columns. The flow's own global-routing
stage with repair on it (355ec97's scripts with all six turned, 6 threads, 1,575 s) mended 339 slew and
11 capacitance violations (214 buffers, 286 resized) and ended at -1.63 ns of setup (TNS -73.19 ns)
on thread[0].u_thread.remaining[6] and -0.01 ns of hold, against -0.24 ns and +0.02 ns in run 014:
the threads' port-1 reads now come round the rows from the edge channels. The tree's insertion on global-route
parasitics was 4.70 to 6.29 ns before repair (clk_core) and 1.66 to 1.88 ns (tx_clk).

The last trial keeps the mailboxes as before (port 1 toward the band) and turns only the four
banks. The mailboxes sit at the east end, where routing has room, and their half-cycle reads into
the arbiter no longer go round the row: placed setup is back to -0.04 ns, setup before repair at
global routing -0.95 ns, and clk_core's insertion on global-route parasitics 4.16 to 5.34 ns, for
121 more tracks of overflow than with all six turned. Its first placement failed on a fault of the
new band hold (two held cells on one site), which b32e518 fixes; the figures are of the rerun.

The flow takes the turned banks with the mailboxes as before (0292357) and the density of 0.40
(b32e518). Repair at global routing was run only on the all-turned floorplan. Not run on any of
these floorplans: detailed routing and sign-off.

.. image:: esc_place_015.png
   :width: 100%

The placement of the banks-only trial at density 0.40 (make place's picture): the port strip on
the west edge, the flash column beside it, the bank rows with their gaps, the mailboxes at the
east end of each row, and the central band with the DC unit's block at its east end.
