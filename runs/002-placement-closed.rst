=========================================
Run 002: placement with clk_core met at ss
=========================================

Commit 2e3dfda (RTL of 73acde4, ``WINDOWS`` = 6), ``make place`` on 8 threads. Same synthesis
settings as run 001 (delay mapping: ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``, empty
``ADDER_MAP_FILE``, flat).

Three things changed since run 001. The RTL lost its cross-die paths (stored-register window
compare, registered port-strip inputs in ``dg_thread``, port-0 read capture at the SRAMs). Global
placement runs at a target density of 0.70 instead of 0.55, which pulled the logic from a blob about
1,800 um wide to about 1,450 um and cut legalized wirelength from 6.23 to 4.83 M um. The 160
port-0 read registers are fixed beside their ``dout0`` pins during global placement, because after
the first change the worst path was still the wire from ``bank[2]`` ``dout0`` to its register::

    11.37   data arrival time
    -0.24   slack (VIOLATED)

Small placement regions for those registers made global placement diverge (GPL-0305), so they are
placed by script instead. The place stage also runs repair_timing at ss after repair_design.

.. list-table:: Runs of this round (func; ss setup, ff hold; ideal clocks)
   :header-rows: 1

   * - run
     - settings
     - synthesized cells
     - clk_core setup WNS / TNS
     - tx_clk setup / hold
   * - 001
     - density 0.55, no repair_timing, eight windows
     - 64,607
     - -4.791 / -456 (473)
     - +0.758 / -1.666
   * - a
     - density 0.70, repair_timing
     - 57,080
     - -0.238 / -0.629 (8)
     - +1.126 / -1.659
   * - b
     - ORFS default mapping, otherwise as a
     - 42,707
     - -11.416 after repair_design (354); stopped
     -
   * - c
     - a, read registers in placement regions
     -
     - global placement diverged
     -
   * - d
     - a, read registers fixed at their pins
     - 56,414
     - +0.047 / 0
     - +1.167 / -1.661
   * - 002
     - d on the RTL of 73acde4
     - 57,211
     - +0.191 / 0
     - +1.206 / -1.658

The default mapping would come nearer the planned 39,000 cells but is far too slow at ss, so we
keep the delay mapping. The worst path of run 002 is inside ``host_port`` (``address_q[9]`` to
``reg_rdata[27]``, 10.61 ns arrival against 10.80 required). Run d's worst path, from the transmit
buffer's reset indication in the port strip to ``u_regs.treg_rdata``, had only +0.05 ns; registering
that status in the core would keep it from coming back after the clock tree.

Run 002 places 66,763 cells and 34,648 taps at 52.6% utilization. The rx clocks have about 5.9 ns
of setup slack and clean hold. Hold at ff fails on the 20 MII outputs (-1.66 ns), against the -2 ns
minimum output delay with an ideal ``tx_clk``; the tree should recover about 0.4 to 0.7 ns and hold
buffers the rest. In shift mode setup passes everywhere, and hold misses by 0.08 to 0.11 ns on the
``reset_sync`` stages fed by the port resets, also for repair after the tree.

Not checked here: clock trees, routing, extraction, and the floorplan check on the legalized
database, which fails on 5 of 1,942 port-unit cells that legalization pushed up to 9.5 um outside
their port band (the bands are released after global placement). CI holds the globally placed
database to the floorplan, where the check passes.
