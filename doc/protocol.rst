Mailbox hand-over protocol
==========================

The mailbox hand-over is the one protocol in ``esc`` where several agents race for shared
state: four datagram threads, the MCU on the register port, and the resets of three clock
domains. We checked it with two Murphi models before the RTL of ``dg_thread``,
``mem_arbiter`` and ``mailbox`` is trusted. The message model
(``model/mailbox_messages.m``) treats every access, frame end, commit and reset as one
message and checks ownership, data, order and progress. The pipeline model
(``model/thread_pipeline.m``) follows the thread's memory stages and the arbiter of one
macro cycle by cycle, with the write buffers, both forwarding paths and the commit delay.

The models found that the ownership rule of the plan lets a datagram take a mailbox in
the middle of its data, which loses or mixes messages, so ownership is now taken only at
the first byte of a mailbox. They also fixed the cycle in which a write enters the
write buffer, showed that the thread pipeline has no margin on the five-cycle byte
spacing, and showed that a commit at a fixed delay after EOF lets ``rst_tx_n`` drop the
hand-over of a frame that has already left whole, so the commit now waits for the
transmit port's report. Every counterexample is also written as a bench case.

``make -C model model`` runs both models (rumur, its C compiled with ``-O2 -mcx16``, two
threads, a limit of 300 s per run). It is not part of CI. ``make -C model model-broken``
runs eleven deliberately broken copies, each of which must stop with its counterexample.


Protocol as checked
-------------------

Both mailboxes are EMPTY or FULL. A datagram may write the write mailbox (0x3000 to
0x33FF) only while it is EMPTY and read the read mailbox (0x3400 to 0x37FF) only while
it is FULL.

1. A thread takes ownership of a mailbox with an access to its first byte (0x3000 or
   0x3400) while the mailbox has no owner and is in the right state. An access by a
   thread that does not own the mailbox is ignored, whatever byte it touches.
2. The owner's access to the last byte (0x33FF or 0x37FF) starts SETTLING. From then
   on every datagram access to the mailbox is ignored, the owner's included, in the
   same frame and in the owner's later frames, until the hand-over is committed or
   dropped.
3. The hand-over of a frame that was good at its EOF commits when the frame's transmit
   port reports that the frame's last byte has left whole: the write mailbox becomes
   FULL, the read mailbox EMPTY. Otherwise it is dropped and the state stays. Ownership
   ends at the commit or the drop. An owner whose frame ends before the last byte loses
   ownership at its EOF.
4. The MCU's read of the write mailbox that includes 0x33FF makes it EMPTY, and its
   write of the read mailbox that includes 0x37FF makes it FULL, both in the cycle the
   arbiter grants that access on port 0 of the macro.
5. ``rst_core_n`` makes both mailboxes EMPTY without owner. ``rst_tx_n`` drops every
   pending hand-over whose frame has not left whole. ``rst_rxN_n`` ends thread N's frame
   in flight as bad, which drops a hand-over only if that frame had not reached its EOF.

With an EtherCAT master, which writes and reads a mailbox from its first byte, rule 1
means that a mailbox datagram is either taken as a whole (WKC incremented) or ignored as
a whole (WKC unchanged).


Message model
-------------

Two threads, the MCU, both mailboxes, and the resets ``rst_core_n``, ``rst_tx_n`` and
``rst_rx0_n``/``rst_rx1_n`` are modelled. Each mailbox has two cells, its first byte and
its last byte. Each rule is one message, and its handler has a case for every state it
can meet, so a message that a state does not expect stops the run.

.. list-table:: Messages
   :header-rows: 1

   * - message
     - from, to
     - effect
   * - frame start, frame end good, frame end bad
     - thread, both mailboxes
     - a good end only after the frame's datagrams are complete; a bad end stands for
       an FCS, length or RX_ER error, the 32-cycle timeout and the 1,530-byte cut
   * - datagram start, datagram access
     - thread, mailbox
     - a datagram starts at cell 0 and runs in order; a frame may carry several
       datagrams to either mailbox
   * - frame tail sent, hand-over commit
     - transmit side, mailbox
     - the pending state: the transmit port reports the frame's last byte sent, then the
       commit
   * - MCU read, MCU write
     - MCU, mailbox
     - the MCU reads the write mailbox after it saw FULL and writes the read mailbox
       after it saw EMPTY, first cell first
   * - rst_rx_n, rst_tx_n, rst_core_n
     - reset, all
     - each alone, as one event

Data is checked with tags rather than values. A write mailbox cell holds stale data, the
data of a thread's current frame, the data of the pending hand-over, or the committed
message. A read mailbox cell holds the MCU's current message or stale data, and each
thread notes which cells of that message its frame has read.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - how it is checked
   * - never two owners
     - at most one thread is granted accesses between two releases
   * - no write into a FULL write mailbox
     - at every granted datagram write
   * - a datagram is taken or ignored as a whole
     - every access of a datagram gets the answer of its first access
   * - the MCU never reads a mixture of two messages
     - a message sequence bit, noted at the MCU's first read and compared at each
       later read; a read that finds the mailbox not FULL in mid-message stops the run
   * - the MCU reads what one good frame wrote
     - every cell is pending data of the owner at the commit, and the committed message
       at each MCU read
   * - a read mailbox message is removed only by a good frame that read all of it
     - at the owner's good EOF its frame has read every cell, and at the commit the
       frame has left TXD whole
   * - a hand-over is dropped by ``rst_tx_n`` only when its frame has not left whole
     - at every drop by ``rst_tx_n``
   * - ownership belongs to a frame in flight
     - invariant: an owner that is not pending is in its frame
   * - every ownership is released, no mailbox stays in SETTLING
     - liveness (from every state a state without owner is reachable), plus liveness of
       both hand-overs; a rule "resets over" stops all resets, so that these cannot lean
       on a reset
   * - deadlock
     - rumur's ``stuck`` detection
   * - reachability
     - covers: a commit; two threads in frames while a mailbox is owned; ``rst_tx_n``
       between a frame that left whole and its commit

The pending state lasts until the transmit port reports the frame's tail sent, and the
commit follows that report. The report is a toggle that ``mii_tx`` flips as the last
nibble is taken and that a transmit reset does not clear, so in the design too a reset
after the tail has left cannot drop the hand-over. The bench measures the order (case
B5).

Left out: a third thread and a middle cell (run once each, see Runs), per-port skew of
``rst_tx_n`` between transmit ports, the timing of accesses inside a frame, and masters
that start a mailbox datagram after the first byte (rule 1 ignores such a datagram).


Pipeline model
--------------

One rule firing is one ``clk_core`` cycle. The model holds one macro with its read port
(port 1, thread reads) and its write port (port 0, thread writes and the MCU), a round
robin per port, and per thread the memory stages below. Stage numbers are those of the
plan's cycle table.

.. list-table:: Memory stages of one byte
   :header-rows: 1

   * - stage
     - work in the model
   * - 3
     - mailbox check and ownership update; if the byte reads a word other than the one
       held, the fetch request is registered and the thread copies its own pending bytes
       of that word (write request register, then write buffer)
   * - 4 and waits
     - request presented and held until the round robin grants it
   * - 5
     - macro read; a port 0 write to the same word in the same cycle is forwarded into
       the read data, then the thread's own copy from stage 3 is laid over it, and the
       word is registered as the held word
   * - 6
     - merge from the held word; then the byte's own write goes through into the held
       word. Independently of any read wait, the byte's write enters the write buffer
       three cycles after stage 3; if it leaves the buffer's word, or at the datagram
       end, the buffer moves to the write request register, which must be free

Bytes of one thread come at least five cycles apart, with any longer gap. The held word
is dropped at the datagram end. Mailbox state is read at stage 3 and changed at the end
of the cycle; the MCU's state changes come at its port 0 grant, and the commit comes a
fixed delay after the owner's EOF, the earliest the design allows.

What a thread may see
~~~~~~~~~~~~~~~~~~~~~

A write of a thread or of the MCU is invisible to everyone else until its port 0 grant.
A read granted in the same cycle as that grant sees it, because the arbiter forwards it;
a read granted earlier does not. Nothing in a write buffer or a waiting write request is
ever visible to another thread or to the MCU. For each byte, a thread's read returns
either its own latest earlier write to that byte, which is required while that write is
not yet granted, or the byte as committed when the read's fetch was granted, or any
value committed to that byte after that grant, since the order between writers on one
byte is free. The fetch belongs to the byte's own datagram. The model keeps, for each
byte of a held word, the set of values these rules allow, and checks the held word at
every merge.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - property
     - how it is checked
   * - a thread reads the latest committed or its own data
     - the held word against the allowed sets at every merge
   * - a thread reads the MCU's message from the read mailbox
     - the held word equals the MCU's last written bytes at every merge
   * - the MCU reads what the owner wrote into the write mailbox
     - at the macro read of the MCU's access
   * - the commit comes after the owner's data left its write buffer
     - no byte of the write mailbox word in the owner's buffer or request at the commit
   * - read waits at most readers minus one, write and MCU waits at most writers minus
       one (3 and 4 with four threads)
     - a counter per waiting request
   * - the write request register is free when the buffer moves into it
     - at every move
   * - one fetch in flight per thread; the held word is neither overwritten nor dropped
       while an older byte needs it, nor used after the datagram end
     - at each request, arrival, datagram end and merge
   * - a datagram is taken or ignored as a whole; no write into a FULL write mailbox
     - at stage 3
   * - reachability
     - covers: same-cycle forwarding, own-write forwarding, each wait at its bound, a
       write mailbox handed over and read by the MCU, a read mailbox commit

Configurations and cuts
~~~~~~~~~~~~~~~~~~~~~~~

The pipeline with two threads, two process memory words and both mailbox words did not
finish within the limit (two threads with two process memory words alone passed 56
million states), so it was cut into the runs below. Data is kept for one byte of each word (byte 0 of process memory word 0, the last
byte of a mailbox word) with values 0 and 1, and every other byte stays 0. The design
handles lanes and words alike, so a fault on another byte shows on the tracked one.
Threads without data only load the ports. Each keeps a read and a write request up until
it is granted, and they raise new requests together or not at all, which still brings
every wait up to its bound.

.. list-table:: Runs of the pipeline model
   :header-rows: 1

   * - run
     - threads with data
     - threads without data
     - words
     - MCU
   * - two_threads
     - 2
     - 0
     - 1 process memory, tracked
     - whole-word writes
   * - write_mailbox
     - 2
     - 0
     - 1 process memory (writes only), write mailbox
     - whole-word writes, mailbox reads
   * - read_mailbox
     - 2
     - 0
     - 1 process memory (reads only), read mailbox
     - whole-word writes, mailbox writes
   * - four_threads
     - 1
     - 3
     - 2 process memory, tracked
     - whole-word writes
   * - four_threads_mailbox
     - 1
     - 3
     - 1 process memory (writes only), write mailbox
     - whole-word writes, mailbox reads

Further cuts:

- In a run, the process memory word and the mailbox word share one macro. In the design
  they are separate macros, and the read mailbox's port 0 serves the MCU alone, so the
  model has more contention on each port than the design.
- The MCU writes process memory by whole words and does not read it, because port 0
  serves one access at a time and a read there can only return the last committed
  word. Threads write single bytes.
- No resets (the message model has them), every frame is good, one datagram per frame,
  and the EOF comes right after the datagram's last byte, whereas a real frame has at
  least the WKC and FCS, six byte times, in between.
- The commit comes at the end of the eighth cycle after the EOF is in stage 3
  (``COMMIT_MIN`` 7). The design waits for the transmit port's report that the frame has
  been sent, which needs the EOF entry through the TX buffer's three-flop synchronizer,
  the last FCS byte on TXD and two flops back, well over 7 cycles, and is therefore safe
  for every property here.
- When a port 0 write and a port 1 read meet on one word in one cycle, the macro's read
  of the written bytes is modelled as the old data. The bytes the write does not touch
  are taken from the macro as correct, which is an assumption about the macro (see
  Decisions, item 10).
- Window compare, the register bus and the transmit side are not modelled.


Decisions
---------

These points were open in the plan and had to be fixed for the models.
The RTL and the interface document should follow them.

1. Ownership is taken only at the first byte of a mailbox (rule 1). The plan's rule,
   ownership by the first access to any byte, loses and mixes messages (Findings F1
   and F2).
2. SETTLING ignores the owner too, including its later frames while the hand-over is
   pending, and the owner's EOF in that time is ignored.
3. ``rst_rxN_n`` after the owner's EOF does not drop the pending hand-over, because the
   frame's receive part is complete and its transmit side is untouched.
4. ``rst_core_n`` leaves the macros' contents. The MCU must drop a write mailbox message
   that it was reading when the core was reset, since the mailbox is EMPTY afterwards
   and further reads return 0. A read mailbox message that the MCU was writing may be
   completed after the reset.
5. In one cycle a thread's stage 3 sees the mailbox state from the start of the cycle.
   Two threads reaching a free mailbox's first byte in one cycle: the lower-numbered one
   owns it.
6. The MCU's FULL and EMPTY changes take effect at the port 0 grant of its access, not
   when ``host_port`` accepts the request (Finding F7).
7. A byte's write enters the write buffer three cycles after its stage 3, whatever its
   read waits, and a flush loads the write request register at that moment (Finding F6).
8. Own-write forwarding copies the thread's pending bytes of the word at stage 3 of the
   fetching byte, from the write request register and then the buffer, and lays them
   over the fetched data. Later own writes go through into the held word at each byte's
   merge, after that byte's own read, so that an RMW byte returns the old value.
9. The held word is dropped at the datagram end, so a datagram never reads a copy
   fetched by an earlier one.
10. Same-cycle forwarding covers the bytes that the port 0 write enables. For the other
    bytes of that word we rely on the macro's port 1 reading them correctly during a
    masked write on port 0. The kit's Verilog model of
    ``sky130_sram_2kbyte_1rw1r_32x512_8`` was run alone for this (run 012, every one of
    the 16 masks): it returns the stored bytes in the lanes outside the mask and
    stores the write whole, and it prints a warning for the collision. The written
    lanes come back new in Icarus and old in Verilator, because the model writes and
    reads in two processes on the same falling edge, which is why the arbiter forwards
    them. The model is behavioural, so this says nothing about the silicon macro,
    which has no characterization for the case. The point stays open. If the silicon
    does not hold, the arbiter has to hold back a read of the word being written for
    one cycle, and the read wait bound has to be checked again.
11. The commit may come no earlier than the end of the eighth cycle after the owner's EOF
    is in stage 3 with four threads (the sixth with two), when the owner's last flush
    has surely been granted. The transmit port's report comes far later.
12. Bytes of one thread must be at least five cycles apart. Four cycles break both the
    fetch path and the write buffer (Finding F5). ``rx_buffer`` delivers a byte every
    6.67 cycles on average, and its synchronizer moves each by at most one cycle, so we
    expect 5 to 8 cycles. Bench case P1 checks it.


Runs
----

Figures from ``make -C model model`` with rumur 2025.02.02 and two threads on the
project machine. The whole target took 5 min 50 s, compile time included.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - messages
     - 371,200
     - 10 s
     - pass
   * - two_threads
     - 5,278,208
     - 67 s
     - pass
   * - write_mailbox
     - 1,417,548
     - 18 s
     - pass
   * - read_mailbox
     - 315,284
     - 3 s
     - pass
   * - four_threads
     - 7,042,532
     - 116 s
     - pass
   * - four_threads_mailbox
     - 657,558
     - 9 s
     - pass

Run once by hand and not part of ``make model``: the message model with three cells per
mailbox passed with 990,644 states in 32 s, and with three threads it passed with
15,590,432 states in 14 min, most of it for the liveness checks. The pipeline model with
two threads and two tracked process memory words ran past 300 s with more than 56
million states and was not finished.

``make -C model model-broken`` makes each broken copy from one of these runs with a
single sed edit, and every one stops with the expected counterexample (three minutes in
all).

.. list-table:: Broken copies
   :header-rows: 1

   * - copy
     - edit
     - stops with
   * - settling
     - the owner's accesses granted in SETTLING
     - committed write mailbox holds data of another frame
   * - tx_reset
     - ``rst_tx_n`` does not drop a pending hand-over
     - hand-over committed for a frame that did not leave whole
   * - sent_drop
     - ``rst_tx_n`` drops a pending hand-over whose frame has left whole
     - hand-over dropped for a frame that left whole
   * - first_byte
     - ownership by the first access of any byte (the plan's rule)
     - datagram partly taken
   * - mcu_restart
     - the MCU goes on reading after ``rst_core_n``
     - MCU read a write mailbox that is not FULL in mid-message
   * - same_cycle
     - no same-cycle forwarding in the arbiter
     - thread read data that is neither the latest committed nor its own
   * - own_write
     - no own-write forwarding
     - the same
   * - write_through
     - the thread's own write does not reach its held word
     - the same
   * - datagram_end
     - the held word kept over the datagram end
     - held word used in a later datagram
   * - commit_delay
     - commit one cycle earlier with four threads
     - write mailbox committed before its data left the owner's write buffer
   * - byte_gap
     - bytes four cycles apart with four threads
     - fetch requested before the previous fetch returned


Findings and bench cases
------------------------

Each counterexample is given as the model showed it and then as a bench case. Cases B1
to B8 come from the message model, P1 to P8 from the pipeline model. FPRD and FPWR
address this node by its station address (0x0010). Unless stated, only port 0 is process
enabled.

Findings against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

F1. The MCU completes the read mailbox under a passing datagram. With the plan's rule,
one thread suffices: its FPRD reaches the first byte while the read mailbox is still
EMPTY (ignored), the MCU's write of the last word makes it FULL, and the same datagram
reaches the last byte, becomes owner and starts SETTLING. Its good EOF commits, so the
MCU's message is removed although the master received only its tail, with WKC
incremented. The model stopped with "read mailbox handed over by a frame that read part
of it". The same happens to the write mailbox when the MCU empties it under a passing
FPWR.

- B1: The MCU writes the read mailbox (0x3400 to 0x37FF, 256 word writes, the last with
  ``reg_be`` covering 0x37FF) so that its last write is acknowledged while an FPRD of
  0x3400 with length 0x400 on port 0 is past its first data byte and before 0x37FF.
  Expected: that datagram leaves with its incoming data unchanged and this node adds
  nothing to its WKC, 0x080D bit 3 stays set, and the next FPRD returns the whole
  message with WKC incremented by one and clears the bit.
- B2: The write mailbox is FULL. The MCU reads it to the end, its read of 0x33FC with
  ``reg_be`` bit 3 acknowledged while an FPWR of 0x3000 with length 0x400 is between
  its first data byte and 0x33FF. Expected: the FPWR is ignored as a whole (WKC
  unchanged), 0x0805 bit 3 stays clear, AL event bit 8 does not rise, and a repeated
  FPWR is handed over whole.

F2. Two threads meet on the write mailbox. With the plan's rule: thread 1 reaches 0x3000
first and owns the mailbox, thread 0's datagram reaches 0x3000 and is ignored, thread
1's frame is cut, which ends its ownership, and thread 0's datagram then takes ownership
at a later byte, reaches the last byte and commits. The MCU reads the first part from
thread 1's cut frame and the rest from thread 0. The model stopped with "datagram partly
taken", and with that check removed, with "committed write mailbox holds data of another
frame".

- B3: Ports 0 and 1 process enabled. Port 1 carries an FPWR of 0x3000, length 0x400,
  data B, and port 0 the same with data A, timed so that port 1 reaches 0x3000 about
  100 bytes before port 0. The frame on port 1 is cut (RX_ER, or a ``rst_rx1_n`` pulse)
  after port 0 has passed 0x3000 and before port 0 reaches 0x33FF. Expected: the
  datagram on port 0 leaves with its WKC unchanged by this node, the cut frame leaves
  with a bad FCS, the write mailbox stays EMPTY, and a later FPWR of data C is read by
  the MCU as C throughout.

F3. A frame that left whole can lose its hand-over if the commit comes a fixed delay
after EOF. ``rst_tx_n`` after the frame's last byte left TXD and before that commit
drops the hand-over, although the master got the frame with WKC incremented. For the
write mailbox the master believes the message delivered and the MCU never sees it; for
the read mailbox the master receives the message a second time. Rule 3 therefore waits
for the transmit port's report, and the model asserts at every drop by ``rst_tx_n`` that
the frame has not left whole (broken copy sent_drop).

- B4: FPWR of 0x3000, length 0x400, in a good frame; a ``rst_tx_n`` pulse of 100 ns
  starts 60 ns after TX_EN of the transmit port has fallen, within 600 ns after the
  thread's EOF. Expected: the frame on TXD is complete with WKC incremented, and the
  write mailbox becomes FULL. The same with FPRD of a FULL read mailbox returning on its
  own port and with FPWR from port 3, each with the pulse just after TX_EN fell: the read
  mailbox becomes EMPTY and the write mailbox FULL.
- B5: In every mailbox run, the transmit port's TX_EN of the owning frame has fallen
  before the hand-over commits (the timing assumption of the message model).

F4. After ``rst_core_n`` the MCU cannot finish a write mailbox message it had started to
read (Decision 4, broken copy mcu_restart).

- B6: The MCU reads 0x3000 to 0x30FC of a FULL write mailbox, ``rst_core_n`` pulses, and
  the MCU then reads on. Expected: ``reg_ack`` stays low during the reset, afterwards
  every mailbox read returns 0 and 0x0805 bit 3 is clear. The MCU writes the read
  mailbox's first half, ``rst_core_n`` pulses, it writes the second half: the mailbox
  becomes FULL and an FPRD returns all 1,024 bytes as written.

F5. The pipeline has no margin on the byte spacing. With bytes four cycles apart and four
threads, a read that waited three cycles is granted in the cycle the next byte asks for
a new fetch, and the model stops with "fetch requested before the previous fetch
returned". The write buffer has the same limit: a flush waits at most 1 + 4 cycles, the
next flush comes 5 cycles later.

- P1: In every run, assert that a thread's ``rx_valid`` is never high twice within five
  ``clk_core`` cycles (rx clocks at plus and minus 100 ppm and random phase), and, as
  RTL assertions, that a thread's write request register is never loaded while it holds
  a waiting request and that no fetch is requested while the previous one has not
  returned.

F6. If a byte's write entered the buffer at its merge, that is after its read waits,
an LRW byte whose read waited three cycles would flush in the same cycle in which the
next byte is at stage 3, and that byte's own flush five cycles later would find the
request register still waiting for a four-cycle port 0 wait. We ran this variant once
with four threads: it stopped with "write buffer flushed while its last flush still
waits" (3,295,920 states). Decision 7 avoids it.

- P2: The contention run of the design review (R2): eight one-byte windows in bank 0,
  LRW on all four ports in phase, the MCU polling bank 0. Expected: read waits at most
  three cycles, write and MCU waits at most four, the assertions of P1 hold, and memory
  equals the reference model after every frame.

F7. If the MCU's write of the read mailbox's last word set FULL when ``host_port``
accepted it, a thread could fetch the mailbox word before the MCU's write is granted.
We ran this variant once with four threads loading port 0: a thread read the old last
byte ("thread read a read mailbox word that is not the MCU's message"). In the design
the read mailbox's port 0 serves only the MCU, so only its own pipeline latency stands
between acceptance and grant, but Decision 6 keeps the rule independent of that.

- P3: The MCU writes the read mailbox's last word while FPRDs of 0x3400, length 0x400,
  on all four ports (all process enabled) reach 0x3400 in the cycles around its
  ``reg_ack``. Expected: each FPRD either is ignored as a whole or returns the complete
  new message.

Intended counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~

Settling without the owner. Thread 0 writes both cells, its good EOF starts the pending
hand-over, its next frame writes cell 0 again, and the commit hands over a mixture. In
the design the same thread cannot reach the mailbox before its frame has been sent,
because its next frame's first datagram byte is at least 34 bytes later, but the same
rule covers a second datagram in one frame and other threads.

- B7: One frame with two datagrams, FPWR of 0x3000, length 0x400, data A, then the same
  with data B. Expected: the second datagram's WKC is not incremented by this node, and
  the MCU reads A. Then, with ports 0 and 1 process enabled, port 1's FPWR of the write
  mailbox reaches 0x3000 about 300 ns after port 0's EOF of a frame that wrote A, while
  that hand-over is pending: ignored as a whole, and the MCU reads A.

R5 without the drop. A good FPWR frame ends, ``rst_tx_n`` cuts its tail on TXD, and the
hand-over commits anyway, so the write mailbox becomes FULL for a frame the master never
received.

- B8: FPWR of 0x3000, length 0x400; a ``rst_tx_n`` pulse after the thread's EOF and
  before TX_EN falls. Expected: the frame ends early on TXD, the write mailbox stays
  EMPTY. Then FPRD of a FULL read mailbox with the same pulse: it stays FULL, and the
  retry returns the same message with WKC incremented.

No same-cycle forwarding. The MCU's whole-word write of a process memory word is granted
on port 0 in the same cycle as a thread's fetch of that word on port 1, and the thread
returns the old byte although the write was committed at its grant.

- P4: A thread reads process memory word W (FPRD of one byte of W) while the MCU writes W
  with ``reg_be`` 0xF. Repeat the frame while moving the MCU's ``reg_req`` one cycle at a
  time over 20 cycles around the thread's read. Expected: every returned byte is the old
  or the new value and never unknown, the old value up to some position and the new one
  from there on.

No own-write forwarding. Thread 0 writes byte 0 of W into its buffer, then fetches W; the
MCU's write of W is granted in the same cycle, and without the thread's own copy the
byte returns the MCU's value although the thread's own write is newer for it.

- P5: Window 0 maps logical 0x00010000, length 1, to 0x1000 for writes only, and window
  1 maps logical 0x00010001, length 1, to 0x1000 for reads only. Memory 0x1000 holds
  0x11. An LRW of 0x00010000, length 2, data 0x22 0x55. Expected: the second byte
  returns 0x22 (from the write buffer) and 0x1000 holds 0x22 afterwards. Second form:
  window 1 maps logical 0x00010001 to 0x1010 (same bank, next word) for writes only,
  window 2 maps logical 0x00010002 to 0x1000 for reads only, and an LRW of 0x00010000,
  length 3, data 0x22 0x55 0x66. Expected: the third byte returns 0x22 (from the write
  request register or, if that was already granted, from the macro).

No write-through. A thread holds W, one byte writes a byte of W, and a later byte reads
that byte from the held copy and returns the old value.

- P6: Window 0 maps logical 0x00020000 to 0x1001 and window 1 maps logical 0x00020001 to
  0x1000, both for reads only, and window 2 maps logical 0x00020000 to 0x1000 for writes
  only, each of length 1. Memory
  0x1000 holds 0x11 and 0x1001 holds 0x44. An LRW of 0x00020000, length 2, data 0x22
  0x33. Expected: the returned bytes are 0x44 and 0x22.

Held word kept over the datagram end. A thread fetches W in one datagram and returns the
old copy in the next one after another writer changed W.

- P7: One frame with FPRD of 0x1000 and then FPRD of 0x1001, each of length 1; the MCU
  writes 0x1000 to 0x1003 with new values between the two datagrams. Expected: the second
  datagram returns the MCU's new byte.

Commit one cycle too early. With four threads, the owner's flush of the write mailbox
word waits four cycles and is still in its request register when a commit at the end of
the seventh cycle after the EOF is in stage 3 makes the mailbox FULL.

- P8: FPWR of 0x3000, length 0x400, on port 0; the MCU polls 0x0805 every cycle and
  reads 0x33FC with ``reg_be`` 0x8 in the first cycle it sees bit 3 set. Expected: the
  byte is the frame's byte for 0x33FF. On the write mailbox macro only the owner and
  the MCU use port 0, so the design's wait there is shorter than in the model.

Bytes four cycles apart: see F5 and P1.

Where the bench checks them
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cases in a case file (tests/cases) take their expected frames and reads from the reference
model. The others are timed against a frame in flight, which the reference model cannot
express because it runs whole frames, so the bench checks them against its own rules
from the interface document: each mailbox datagram taken whole or refused whole, the
mailbox state after the commit or drop, and the returned bytes from the memory as the
bench wrote it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - case
     - run
     - what the bench does
   * - B1, B2
     - mailbox
     - the MCU's last write or read lands at byte 200 of a datagram over the whole mailbox
   * - B3
     - mailbox
     - port 1 owns the write mailbox about 100 bytes ahead of port 0; its frame turns bad by
       RX_ER at byte 200, and in a second case is cut by a ``rst_rx1_n`` pulse at byte 200,
       before its last byte, while port 0 is inside its tail datagram
   * - B4
     - mailbox
     - ``rst_tx_n`` for two ``tx_clk`` cycles starting 5 to 25 ns after the owning frame's
       TX_EN fell, for the read and the write mailbox; the frame is whole with WKC
       incremented and the hand-over is dropped
   * - B5
     - mailbox
     - every commit is polled, and TX_EN of the owning frame must have fallen before it
   * - B6
     - mailbox
     - ``rst_core_n`` in the middle of the MCU's read of the write mailbox and of its write
       of the read mailbox
   * - B7
     - mailbox
     - the first part in the case file; the second with port 1's FPWR at 0x3000 about
       300 ns after port 0's end of frame
   * - B8
     - mailbox
     - ``rst_tx_n`` inside the data, after the last byte and after the end of the frame on RX
   * - P1
     - contention
     - a second round of the case file with every receive clock at +100 ppm; the spacing is
       held by the RTL assertions in ``dg_thread`` (logical bytes five cycles apart, no byte
       into cycle 4 behind a waiting read) and ``mem_arbiter`` (read and write waits)
   * - P2
     - contention
     - the case file, with the MCU polling bank 0
   * - P3
     - mailbox
     - FPRDs over the whole read mailbox on all four ports against the MCU's last write
   * - P4
     - contention
     - 20 frames with the MCU's whole-word write a cycle later each, then 12 with a masked
       write (``reg_be`` 0101) against a four-byte FPRD of the word
   * - P5, P6, P7
     - contention
     - own-write forwarding from the write buffer and the write request register, the write
       into the held word, and the held word dropped between two datagrams of one frame
   * - P8
     - mailbox
     - the MCU reads 0x33FC with ``reg_be`` 0x8 at its first poll that sees FULL

The bench cannot see a thread's ``rx_valid``, so the five-cycle spacing of P1 is checked
only for logical data bytes, by the assertion in ``dg_thread``.
