=============================================
Run 005: bench after the reset-release fix
=============================================

Commit fd415b7, ``signoff run signoff/esc.toml --only lock,design,bench,coverage,mutants`` with
three jobs.

A new bench case found that ``mii_rx`` did not drop a frame that was already running when its
``rst_rxN_n`` was released. The input register cleared RX_DV in reset, so the MAC left DISCARD on
the first edge after the release and took the running frame from its next SFD nibble on. A
release inside the preamble let the frame out whole with a two-byte preamble, 922 ns after RX_DV;
a release inside the body let a fragment out. The interface asks for such a frame to be dropped
whole. RX_DV now reads high in reset, so the MAC leaves DISCARD only once the pin has been low.

The resets run now releases each port's reset inside the preamble and inside the body of a frame
that runs on for at least 1 us, and checks that nothing of it leaves on any port and that the next
frame passes. On the previous ``mii_rx`` the run fails::

    BENCH FAIL 934190.9 ns: 1 frames started on TX from rx0 send 131, which rose during rst_rx0_n released in its preamble

The same commit adds the directed cases that run 003 left open: B3 and the second part of B7 in the
mailbox run, P3 to P7 in the contention run. P1 is held by the RTL assertions in ``dg_thread`` and
``mem_arbiter``; its spacing part is not checked. Five former mutant survivors now have a test:
the receive pairing flag (preambles of 14 nibbles after idle gaps of both parities), the reset
synchronizer bypass, a thread command decode, the write-buffer hit and the transmit gap counter.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 005
   * - bench runs passing
     - 10 of 10
     - 10 of 10
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30 (one set aside)
   * - mutants caught, control logic
     - 15 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 98.1%, 96.1%
     - 99.3%, 98.4%
   * - workload forward rate, latency max, spread
     - 99.997 Mb/s, 536.9 ns, 40.5 ns
     - unchanged
   * - simulation of all runs
     - 22 to 24 s
     - 26 to 33 s, by machine load

Three mutants survive. Two in ``dg_thread`` look equivalent: one changes a flag only in the cycle
after EOF, when no new frame can start, and one can flag a command byte only at the FCS tag, after
which nothing reads the held word. The third inverts the test-mode bypass of the ``rx_clk3`` reset
synchronizer. With the new ``mii_rx`` it can only let through whole a frame that rises within
about 80 ns of the release, which the interface allows, so the pins cannot show it.

A short received gap also came up. After a frame that ends inside its FCS, a next frame that
follows within four byte times starts late in the transmit buffer and can leave more than 600 ns
after its RX_DV (802 ns at a one-byte gap). Ethernet senders keep a 12-byte gap, so the bench has
no such case.
