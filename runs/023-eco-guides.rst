==================================================================
Run 023: the ECO reroute on the routed database's guides, trials
==================================================================

Two trials and one run on run 020's routed database, which run 022 made again to the byte
(runs/022). They test the cause that run 021's record named: each ECO pass sizes the register
read on extracted parasitics, and its reroute takes the gain back by detours of the nets it sized.

The cause
=========

The detailed router follows the global route's guides, and the ECO stage gets those from
``global_route -end_incremental``, which plans each changed net on the capacity that the other
nets' guides leave. Over the DC unit the first global route already ends with overflow, so a net
whose driver was only resized is sent round the congestion. Comparing each net's guides in
run 020's routed database with those after its first ECO pass (an own dump of every signal net's
pins and guides, in a scratch folder, not committed):

.. list-table::
   :header-rows: 1

   * - net
     - routed database
     - after ECO pass 1
     - after ECO pass 2
   * - ``u_dc._04063_`` (mux2i driver, 60 um pin box)
     - 9 guides, 55.6 um of wire
     - 84 guides, 919.6 um (mux2i_2)
     - 111 guides, 779.7 um (mux2i_4)
   * - ``u_dc._04398_``
     - 11 guides, 58.5 um
     - 119 guides, 840.3 um
     - 14 guides, 85.1 um
   * - ``u_dc._05824_`` (o22ai_4 output)
     - 38 guides, 319.6 um, to ``wire3271``
     - 13 guides, 133.0 um, to the new ``wire18183``
     - 84 guides, 1,148.6 um

Of the nets whose guides changed in pass 1, 40 reached more than 50 um beyond their cells and
25 of those had not before; the worst grew from 5.3 to 187.9 um. The resizer times a resized
net on a placement estimate, since its extracted parasitics no longer fit its pins, so the sizing
looked met (+0.020 ns in run 020's pass 1) where the route then made -2.44 ns. In run 020's
middle extraction the register read ran through ``u_dc._09724_/Y`` at 0.202 pF and 4.09 ns of
slew, 3.44 ns of cell delay, on ``u_dc._04063_``.

The change (1bfb762): flow/eco_guides.tcl keeps every signal net's guides when the ECO pass reads
its database. After the incremental global route, a rerouted net whose new guides reach more than
20 um beyond its cells takes its old guides back when they reach every pin (within 10 um) and are
compact, or at least 10 um shorter than the new detour. The detailed router joins a pin that moved
by a few microns to the nearest guide itself. The same runs after each antenna round's reroute.
The ECO's tie-cell count no longer counts an antenna diode as a load.

Trial 1: old guides only, then a box in pass 2
==============================================

Both passes at 6 threads in a scratch checkout on run 020's routed database, while run 022 ran at
14 threads beside them. Pass 1 had the old guides only; pass 2 also gave a detoured net without
usable old guides one guide a layer over its pins' box (one net, ``net18240``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - trial 1
   * - pass 1: old guides taken back
     - none
     - 38 nets (2 more had a pin over 10 um away)
   * - pass 1: touched nets over 50 um beyond their pins
     - 70
     - 53
   * - pass 1: routing rounds, then antenna nets after rounds 1 to 3
     - 19,426 to 41; 36, 1, 0
     - 19,187 to 25; 38, 5, 0
   * - setup at ss after pass 1 (extraction)
     - -2.44 ns, TNS -9.08 ns
     - -0.68 ns, TNS -3.41 ns
   * - slew, capacitance pins at ss after pass 1
     - 180, 6
     - 169, 0
   * - pass 2: tie cells replaced
     - all 1,942
     - none (0 tie outputs to repair)
   * - pass 2: sizing
     - -2.44 to -0.286 ns
     - -0.676 to -0.033 ns
   * - setup at ss after pass 2 (extraction)
     - -1.28 ns, TNS -6.41 ns
     - -0.63 ns, TNS -2.41 ns
   * - slew, capacitance pins at ss after pass 2
     - 90, 5
     - 70, 0
   * - routing violations, antenna nets after the ECO stage
     - 3, 0
     - 7, 1 (``net1898`` at ``u_flash.flash_out[4]``)

After pass 2 the register read ran through ``u_dc._05824_``, now 528 um of wire for a
36 x 103 um pin box: pass 1 had given it a new driver buffer, so it had no old guides to take back.
The sizing of pass 2 did not hold either: the path after the reroute was that of pass 1 within
0.05 ns, since the resizer had timed ``u_dc._05824_`` on a placement estimate.

Trial 2: the first route's detours as well
==========================================

812 signal nets of the routed database have guides more than 50 um beyond their cells, most of
them repeater nets of the global-routing stage's repair: ``net17859`` runs 2,470 um between a
``buf_16`` and a ``buf_16`` 202 x 457 um apart, and its load's input slew was 1.69 ns at ss. Trial 2
sent 800 of them (not the SRAM pin nets) to pass 1's reroute as well, and gave each detoured net
without compact old guides a guide a layer over its pins' box up to 600 um a side: 807 nets got a
box and 34 their old guides. The detailed route did not converge and was stopped after its fifth
round:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - trial 1, violations
     - 19,187
     - 3,847
     - 3,005
     - 962
     - 591
   * - trial 2, violations
     - 61,637
     - 25,435
     - 22,265
     - 17,642
     - 14,928

The router does not fit those nets inside their boxes where the first global route found no room.
Trial 2's code did not land.

Run 023
=======

``make signoff`` with run 020's command line in a clone at 1bfb762 whose build held run 020's
stages up to the routed database. That commit has the old guides and, for a detoured net without
usable old guides, the box over its pins up to 150 um a side, in both passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - pass 1: old guides back, boxes, new guides kept
     - (none)
     - 36, 21, 105
   * - pass 1: routing rounds
     - 19,456 to 34
     - 19,477 to 79
   * - setup at ss after pass 1 (extraction)
     - -1.01 ns, TNS -6.44 ns
     - -0.26 ns, TNS -2.53 ns
   * - slew, capacitance pins at ss after pass 1
     - 227, 4
     - 156, 0
   * - pass 2: sizing
     - -0.984 to -0.850 ns; all tie cells replaced
     - -0.261 to +0.010 ns; no tie cell replaced (18 cells added, 55 resized)
   * - setup at ss after pass 2 (extraction)
     - -1.00 ns, TNS -6.00 ns
     - -0.15 ns, TNS -0.96 ns
   * - slew, capacitance pins at ss after pass 2
     - 99, 5
     - 64, 0
   * - routing violations after the ECO stage
     - 4
     - 42 (38 shorts)

Of the 42 violations, 18 were ``net13965`` against bank[0]'s obstructions and the supply nets at
its corner (y 1,254 to 1,284 um), as in runs 016 to 019; 13 were among DC-unit nets at y 745 to
753 um (``u_dc._00765_``, ``fanout_net_332``, ``u_dc._00662_``, ``net17957``, ``net9213``,
``u_dc._00741_``, ``u_dc._00757_``, ``u_dc._04945_``), of which only ``u_dc._04945_`` had a box
guide, though the 21 boxed nets of pass 1 lie in the same part of the DC unit; the rest were
``net13621`` to ``net13624`` and ``u_dc._02515_`` with VDD, as in the route of run 020. The last antenna round's
ten routing rounds stayed at 42. The touch-up stage then stopped: no free site within 12 sites of
``u_arbiter._07632_``. There is no sign-off of run 023.

The timing gain holds: setup at ss after the ECO went from -1.00 to -0.15 ns and the capacitance
misses from 5 to none. That the box guides cost the routing is not shown net by net: pass 1 ended
its rounds at 79 violations against 34 in run 022, and trial 2's boxes did not converge at all, but
of the DC-unit shorts only one net had a box. The commit message of 356928c says 13 of the
violations were at nets with box guides; that is wrong, as above. 356928c takes the boxes out (a
detoured net without usable old guides keeps its new guides) and lets the touch-up stage leave a
cell that has no free site where it is and go on. Run 024 runs that on the same routed database.
