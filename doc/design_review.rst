=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it and recomputing
its budgets. Each fault below was shown with a failing case and fixed in the plan, and the table names
the bench run (``+test=NAME`` of the ``signoff`` bench) or flow run that covers it, with the last run
record in which it passed. The bench runs are workload, contention, mailbox, resets, loop, line,
long_frame, overlong, dc and errors, and all ten passed in run 012. Where part of the test that the
finding asked for has no run yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - In a line a frame passes node X twice, through thread 0 on the way out and thread 1 on the
       way back, and both execute it. A BRD counts three for two nodes, an LRW counts 9 instead of
       6, overlapping windows copy inputs into outputs and a mailbox can be emptied twice.
     - A process enable per port in DL control, set for port 0 only at reset. A disabled thread
       forwards with the same timing and executes nothing.
     - line (port 1 looped back: BRD, APRD, overlapped LRW, FPWR and FPRD of both mailboxes, FRMW
       0x0910), expected frames from the reference model; run 012
   * - R2
     - high
     - Eight one-byte windows in bank 0 and an LRW on all four ports need 1.2 accesses per cycle
       from a one-port bank. Read waits reach 8 to 41 cycles and the transmit buffers run dry.
     - Thread reads on macro port 1, write-backs and MCU on port 0, round robin per port, a
       one-word write buffer per thread and forwarding. A read waits at most three cycles.
     - contention: six one-byte windows in bank 0 (``WINDOWS`` is 6, not eight), LRW on all four
       ports, the MCU polling bank 0, a second round with every receive clock at +100 ppm, and the
       ``mem_arbiter`` assertions on read and write waits; run 012. The pipeline model (``make
       model``) last ran for the protocol document (Runs), not in run 012
   * - R3
     - high
     - A late byte of a 1,518-byte frame can trail the first by 124 ns, but the start reserve was
       88 ns, so the transmitter underruns. The latency table counted the buffer read twice.
     - A reserve of four ``tx_clk`` cycles (160 ns) against 112 ns after R2, and the table
       recounted from the pins.
     - long_frame (1,518-byte frames at -100 and +100 ppm against ``tx_clk``), the underrun counter
       read after every run, and the latency figures of workload (536.9 ns, spread 40.5 ns); run 012.
       Missing: the receive phases are spread 10 ns apart rather than forced to the worst case, and
       no read is held for three cycles in that run
   * - R4
     - high
     - After port 2 opens, frames of two threads choose port 3 at once. Its transmit buffer
       overflows and the transmitter closes the mixture with a good CRC.
     - A thread claims its port at SOF until the transmitter has ended the frame, and drops its
       frame, before any access, when the port is claimed.
     - loop (1,518-byte frames on ports 1 to 3 while loops open and close by the MCU and by BWR at
       eight offsets) and errors (port claims inside the transmit gap); run 012
   * - R5
     - high
     - ``rst_tx_n`` pulses during an FPRD of the full read mailbox. The frame never leaves, but the
       thread sees a good receive FCS and empties the mailbox, so the retry finds nothing.
     - A transmit reset aborts all frames in flight. A hand-over commits when the frame's transmit
       port reports the frame sent whole, and a transmit reset before that report drops it.
     - mailbox (``rst_tx_n`` inside the data, after the last byte and after the frame's end on RX,
       for both mailboxes, each with a retry, and just after TX_EN fell, where the hand-over
       commits, for both mailboxes, a frame returning on its own port included) and resets; run
       012. The commits after TX_EN fell have no run yet
   * - R6
     - high
     - A reset of one side alone leaves an elastic buffer's pointers apart (the reader sees 12
       entries in 8), or moves a Gray pointer several bits in one step.
     - Both sides of each buffer restart together, and the reader restarts at an SOF entry.
     - resets (each reset alone four times at moving pointer values, a frame in the first cycle
       and one 400 ns after each release, receive resets released under and inside a frame); run 012
   * - R7
     - medium
     - RX_DV held high for 10 ms during a mailbox write keeps the mailbox owned, and the transmit
       buffer underflows after about 4,000 bytes.
     - Receive ends a frame at 1,530 bytes with an error and drops the rest until RX_DV falls.
     - overlong (RX_DV held for 2,000 and for 6,000 byte times); run 012. Missing: the hold of
       100,000 byte times, which takes 38 s of simulation against the bench's 40 s for all ten runs
   * - R8
     - medium
     - Macro address and mask pins allow 0.04 ns of slew, but 185 um of wire from the central band
       gives 64 to 102 ps behind the strongest drivers.
     - A ``buf_8`` per pin, placed beside the pin by the floorplan script and fixed there, with a
       ``dont_touch`` net to the pin.
     - signoff timing and electrical on the routed database and the floorplan check, run 011: all
       128 address and mask pins exceed the Liberty's 0.04 ns at ss (worst 0.085 ns), and the
       sign-off holds them to the design's 0.75 ns with a written reason. The floorplan check of run
       011, which holds each pin's driver within 20 um, fails only on the flash flops and two port
       cells, as that run's record lists them

The architecture changes that followed were reviewed in the same way, with these results.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - Ownership of a mailbox ended at the owner's frame end, but the hand-over commits only after
       the frame has been sent. In between a datagram of another thread, or a later datagram of
       the same frame, overwrites the message and the MCU reads a mixture of two. The read mailbox
       fails in the same way.
     - Reaching the last byte starts a settling state. Ownership is kept until the commit or drop,
       and every later datagram access is ignored, the owner's included.
     - mailbox (a second datagram after the last byte in the same frame, and port 1's FPWR at 0x3000
       while port 0's hand-over settles); run 012. The message model (``make model``) last ran for
       the protocol document (Runs), not in run 012
   * - S2
     - high
     - A reset of one domain cleared flops of another domain at once while that domain kept running
       (``rst_rx0_n`` the core side of RX buffer 0, ``rst_tx_n`` the core side of all TX buffers,
       ``rst_core_n`` the ``tx_clk`` side feeding ``mii_tx``). Static timing checks only the
       release.
     - Cross-domain reset assertion is synchronized by two flops in the receiving clock, and the
       pointer synchronizers are three flops deep so that the reset arrives first. The delay bound
       becomes 574 ns.
     - resets (run 012), the crossings check of the sign-off (run 011), and the latency figures of
       workload (run 012)
   * - S3
     - high
     - After a link loss cuts a segment off from the master, frames circulate in it forever and are
       executed on each lap.
     - A frame passing a port 0 closed by auto mode gets the circulating bit in its datagram
       headers. A frame that already has it is cut.
     - loop (a frame past a closed port 0 gets the bit, and one that has it is cut); run 012
   * - S4
     - high
     - A receive clock that stops in mid-frame leaves its thread holding the transmit port and the
       mailbox for good.
     - A 32-cycle timeout in each thread aborts the frame and releases the port and the mailbox
       without a hand-over.
     - loop (``rx_clk1`` stops for 6 us inside an FPWR of the write mailbox, and port 2 then writes
       the mailbox), and errors (pauses of 240 ns, inside the timeout); run 012

The Murphi models of the hand-over later found faults in the mailbox rules themselves. Ownership
taken by the first access to any byte loses or mixes messages, so ownership is now taken only at a
mailbox's first byte. These findings and their bench cases are given in Mailbox hand-over protocol
(Findings and bench cases).

Two risks were not shown as faults and are measured early. The ``clk_core`` insertion delay from
the east pin was estimated at 3.0 to 3.4 ns against the 3.5 ns bound, and the clock tree run reports
it. The macros have typical views only, and a hot-corner view of a similar macro would not fit the
half-cycle read, so all figures through the macros are marked as an estimate.
