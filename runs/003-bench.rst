=====================================
Run 003: signoff bench and mutants
=====================================

``signoff run signoff/esc.toml --only lock,design,bench`` on commit 58bff34 (build/bench3), and the
mutants run on the tree of 07:53 (between 90260a6 and its successor, build/bench2).

All ten bench runs end BENCH PASS in 22.5 s of simulation (the limit is 40 s); the bench builds
in about 40 s. The workload run prints::

    FIGURE forward_mbps 99.997
    FIGURE latency_max_ns 536.9
    FIGURE latency_spread_ns 40.5

against the goals 99.9, 600 and 60. The worst port spans 496.4 to 536.9 ns. The spread rose from
20.6 ns on the RTL of ac9c8d6 to 40.5 ns; it stays inside the 52 ns that the two clock crossings
allow, and we have not looked further.

Before these passed, the first signoff bench run (ac9c8d6) failed resets,
loop and line. All three were bench faults: the resets run queued its first-cycle frame with no gap
behind the previous one, so the two frames ran together; line held a looped frame's two passes to
the 600 ns bound; loop was run with the transmit claims tied off.

Mutants: 28 of 30 caught over all modules (93%, bar 85%) and 15 of 20 in control logic (75%, bar
70%), in 568 s on 4 cores. Survivors: the port 1 nibble-pairing flag of ``mii_rx`` (open), the rx3
``reset_sync`` bypass (moves a release by two edges, which the 400 ns reset window hides), three
thread decodes whose behaviour the specification leaves open (EOF without SFD, bytes at or past the
FCS tag), a thread write-buffer hit that needs one port writing non-consecutive words alone (no
test yet), and the transmit gap counter, which only matters for a port claim timed inside the gap.
The mutants run predates the first-byte mailbox rule (73acde4); CI reruns it on every landing.

Not run: coverage, gate-level simulation, the four-state Icarus run.

Model counterexamples as bench cases (commit after 58bff34, build/bench4). The mailbox, loop and
overlong runs now check B1 and B2 (an MCU access to a mailbox in the middle of a datagram's data:
the datagram is ignored whole), B5 (the owning frame's TX_EN falls 206 to 301 ns before the
commit is seen), B6 (``rst_core_n`` in the middle of an MCU mailbox read and write) and part of P8.
B7 and B8 were already covered by the mailbox case and run. Not covered yet: B3 (a second port
already past the first byte when the owner is cut), the second part of B7, and P1 and P3 to P7 as
directed cases; P1's spacing and the arbiter's wait bounds are RTL assertions. B4 is the R5 window,
which the specification accepts, so it is no test. All ten runs pass in 21.3 s of simulation.
