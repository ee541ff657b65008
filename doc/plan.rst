=========================================
esc frame-processing block specification
=========================================

The ``esc`` block is the frame-processing core of a four-port EtherCAT (IEC 61158 Type 12) slave
controller in sky130hd. It runs at 83.33 MHz (``clk_core``, 12.0 ns) and is one flat level of
standard cells and six SRAM macros. Frames arrive on four MII ports. One datagram thread per
receive port processes each frame on the fly, reading and writing an 8 KB process memory, two
mailboxes and the register file as the bytes pass, and the frame leaves on the next open port.
Logical addresses go through ``WINDOWS`` mapping windows, a top parameter set to 6. The
application MCU reaches the same memories and registers through a 32-bit request and acknowledge
port. A distributed-clock unit keeps system time, stamps frame arrivals and latch edges, and drives
two SYNC outputs. The MCU's 140-bit flash bus passes through the block with one register stage.

What is seen at the pins and registers is specified in the esc interface document. Here we cover
how the block is built and why its sizes are what they are.


Data flow and units
===================

A received byte takes one path through the block. ``mii_rx`` registers the pins, pairs nibbles,
aligns the byte boundary on the SFD and checks the CRC. ``rx_buffer`` carries each byte into
``clk_core`` with a Gray-coded write pointer. ``dg_thread`` parses it, reads or writes memory
through ``mem_arbiter`` and registers through the register bus, and writes the output byte through
``port_route`` into the ``tx_buffer`` of its transmit port. ``tx_buffer`` carries it into
``tx_clk``, and ``mii_tx`` sends it with a regenerated CRC, or as received for a frame that is not
processed. Receive errors travel in the buffer entries, so no other signal crosses a clock boundary
with the data.

Cell counts are synthesized cells before scan. The estimate column is the plan's, made before the
RTL, and includes the logic for cases S1 to S4 of the design review. The synthesized column comes
from a hierarchical synthesis run of the flow, made beside the flat one to count each unit, with
eight windows. That run cannot optimize across unit boundaries and totalled 73,760 cells, so its
figures are relative sizes.

.. list-table::
   :header-rows: 1
   :widths: 16 6 14 44 10 10

   * - unit
     - copies
     - clock
     - job
     - estimate, each
     - synthesized, each
   * - ``mii_rx``
     - 4
     - ``rx_clkN``
     - input register, preamble and SFD, nibble to byte, CRC-32 check, RX_ER, cut at 1,530 bytes
     - 600
     - 530
   * - ``rx_buffer``
     - 4
     - ``rx_clkN``, ``clk_core``
     - 8-entry elastic buffer of 11-bit entries, three-flop pointer synchronizer, reset exchange,
       SOF time stamp
     - 720
     - 449
   * - ``tx_buffer``
     - 4
     - ``clk_core``, ``tx_clk``
     - 16-entry elastic buffer with a room check on the write side, start threshold, reset
       exchange, underrun count and transmitter busy into ``clk_core``
     - 620
     - 425
   * - ``mii_tx``
     - 4
     - ``tx_clk``
     - preamble and nibble out, CRC-32 regeneration or pass-through, bad-frame marking, busy and
       gap count, output register
     - 500
     - 636
   * - ``dg_thread``
     - 4
     - ``clk_core``
     - frame and datagram parser, addressing, memory and register requests, WKC, IRQ field, FCS tag,
       circulating bit, timeout
     - 2,850
     - 3,388
   * - ``map_window``
     - ``WINDOWS``
     - ``clk_core``
     - window registers, one 32-bit compare shared by the four threads in turn, result registers
       per thread
     - 600
     - 2,915
   * - ``mem_arbiter``
     - 1
     - ``clk_core``
     - round robin per macro port, thread write buffers, forwarding, port-0 pin registers
     - 2,500
     - 8,060
   * - ``mailbox``
     - 2
     - ``clk_core``
     - state, owner, settling and commit port
     - 330
     - 253
   * - ``dc_unit``
     - 1
     - ``clk_core``
     - system time, drift control, receive and latch stamps, SYNC
     - 5,000
     - 14,322
   * - ``esc_regs``, ``host_port``, ``irq``
     - 1
     - ``clk_core``
     - register file, MCU access, events
     - 3,500
     - 4,425
   * - ``flash_stage``
     - 1
     - ``clk_core``
     - 140 flops, no reset
     - 300
     - 140
   * - ``port_route``
     - 1
     - ``clk_core``
     - loop control, route and claim per thread
     - 150
     - 599

With eight windows the estimates summed to about 38,100 cells. The first synthesis of the flow
(ORFS, flat, ``ABC_AREA=1`` with ``-noabc``) gave 64,607 cells at eight windows, about 2,200 of them
for each window. Two units make most of the difference. ``dc_unit`` holds about 1,100 readable
register bits (times, stamps, offset, delay, SYNC settings), and each of them sits behind four
thread byte read ports and one host word port, so the read multiplexers outweigh the time
arithmetic. A window holds a 32-bit compare with its registers, a result register set for each
thread and five read ports of its own (four thread bytes, one host word). The arbiter's four write
buffers with their pending writes, the forwarding into four read words and the port-0 pin registers
make it more than three times its estimate. The ``esc_regs`` row is 4,093 cells of register file and
332 of ``host_port`` and ``irq``.

Since a window cost about 2,200 cells, ``WINDOWS`` was set to 6, the allowed count nearest the
planned size. That takes about 4,400 cells off the eight-window figure (an estimate from the
per-window cost). The placed count, with scan, clock trees, hold buffers and the SRAM pin drivers,
is measured at placement, see the run records.

Those figures come from ABC's area script after a coarse synthesis without ABC. From run 008 the
flow maps with ABC's speed script and leaves adders to the Kogge-Stone map (``lookahead`` in
flow/config.mk): the same RTL then gives 46,746 cells in place of 66,751, at about the same area and
placed timing, with six windows and every unit mapped on its own (run 008 of the run records).


Routing and loop control
------------------------

A frame received on port N is sent on the first open port in the order N+1, N+2, N+3, N. For a
fixed loop state every open port is the target of one thread only, so threads do not compete for a
port in steady state. ``port_route`` answers a thread's request at its SOF entry with the port and a
claim, and the route holds to the frame's end. The claim belongs to the thread. It ends when the
thread's frame has ended and the port's ``tx_busy`` is low, that is, when the TX buffer is empty
and ``mii_tx`` is not busy. ``mii_tx`` is busy from the frame's first nibble until 12 byte times
(the inter-frame gap) after TX_EN falls, and ``tx_buffer`` brings that flag into ``clk_core``
through a ``sync_2ff``. Without the wait a port could be handed to a second thread while the tail of
the first frame is still in its transmit buffer. The owning thread may take the port again for its
next frame at any time. Any other thread that asks while the port is claimed or busy discards its
frame before any memory access, which can only happen just after a loop change. Of two threads
asking for one free port in the same cycle the lower-numbered wins.

``mii_tx`` starts a frame without waiting out an inter-frame gap of its own. A hold there would push
every later frame of a back-to-back stream from a receive clock faster than ``tx_clk`` back a
little further, beyond the latency bound and the buffer depth. Frames of one source therefore leave
with the gaps they arrived with, within the tolerance that the esc interface document gives under
Forwarding, and the busy flag keeps frames of different threads at least 12 byte times apart.

The route also reports whether it skips a port 0 that is closed in auto mode with its link down.
Such a frame is leaving a segment that has lost its master, and the thread marks or cuts it with the
circulating bit as given in the esc interface document.


Thread pipeline
===============

Each byte goes from RX buffer read to TX buffer write in seven ``clk_core`` cycles when there is no
contention. The same seven cycles apply to executed, forwarded and non-EtherCAT frames, so the
pin-to-pin delay does not depend on what a frame does. A frame that is not processed as EtherCAT
commands (EtherType other than 0x88A4, or EtherCAT type other than 1) already carries its FCS. The
thread writes no FCS tag for it and sets data bit 0 of its TX EOF entry, and ``mii_tx`` then sends
every byte as it came, with no CRC of its own and no bad marking. A frame that ends before its
EtherType and type are known counts as a runt EtherCAT frame: its EOF entry has bit 0 clear, and
``mii_tx`` appends four CRC bytes with the last one inverted.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - read RX buffer entry (registered output)
   * - 2
     - byte counter, field decode, logical address of the next data byte to the windows
   * - 3
     - lowest-numbered hit of the window results, physical address, bank select, request
       registered
   * - 4
     - arbiter grant, read address at macro port 1, register-bus byte access
   * - 5
     - macro read, data out after the falling edge, registered at the next rising edge
   * - 6
     - merge the memory byte, working counter, output byte
   * - 7
     - write TX buffer

Cycle 2 decodes the RX buffer's registered outputs directly. For a frame's SOF entry it also
registers the route request, and port routing answers in cycle 3 from the loop state of that
cycle. The SOF entry goes on into cycle 3 meanwhile and is dropped there when the route is
refused, so port routing stays off the path from the RX buffer. The next entry of the port comes
at least three cycles later.

A thread reads a memory word once, at the first byte it needs from it, and holds it for the word's
other bytes. Writes to one word collect in a one-word write buffer per thread and go to the macro
once, with a byte mask, when the thread leaves the word or the datagram ends. A thread's read of a
word in its own write buffer takes those bytes from the buffer. Register bytes travel on the
register bus in cycle 4, and the read byte is back, registered, in cycle 5. A bus access carries a
read strobe and a write strobe, and a byte that a read-and-write command reads and writes at one
register address is one access with both, so it has the read's side effects. Registers whose read
clears an event keep a copy for each reader (AL status in ``esc_regs``, the latch stamps in
``dc_unit``), as the esc interface document gives under Registers.

A thread read that has to wait for its grant delays the rest of the frame by up to three cycles
(36 ns). Bytes arrive every 6.67 cycles, so the thread catches up within the next byte, and the
start reserve of the transmit buffer absorbs the delay (see the latency budget).

Each window has one compare, shared by the four threads, and it works on a byte's logical address
ahead of the byte. A slot counter gives each thread the compare in every fourth cycle. A thread
presents the logical address of its next data byte, set as the byte before it passes cycle 2, so the
address stands at least five cycles before that byte reaches cycle 3. The compare works in two
steps. In the thread's slot it registers the offset from the window's logical start, and in the next
cycle it checks the offset against the length, adds the physical start and stores the read hit, the
write hit and the physical address in that thread's result registers. A slot comes within four
cycles, so the results are ready by cycle 3, where the thread takes the lowest-numbered hit in each
direction.

This rests on logical data bytes coming at least five cycles apart. The MII ports give 6 to 7 cycles
between bytes, and 5 at worst. An assertion in ``dg_thread`` checks that a logical data byte leaves
cycle 2 with an address that stood for five cycles. The compare reads the window registers as
stored, so a window write reaches a thread's results within five cycles. A datagram that writes a
window comes ahead of one in the same frame that uses it by far more than that.

The thread has three states. It waits for an SOF entry, discarding anything else. In a frame it
runs the pipeline. After an abort or a cut it discards up to the next SOF entry. It starts no frame
while the core side of its RX buffer or of the TX buffers is held in reset. In mid-frame a counter
aborts the frame when no entry has arrived for 32 cycles (384 ns). Normal gaps are at most about ten
cycles (one byte time plus a dropped SFD nibble and clock phase), so the timeout cannot fire on a
running port. An abort writes an EOF entry marked bad, releases the claim and drops the frame's
mailbox hand-over. The reset indications of the buffers and the underrun counts come from the port
strip at the west edge, so the thread registers ``rx_in_reset``, ``tx_in_reset`` and
``underrun_count`` at its input and acts on them a cycle later. The abort, the start refusal and the
underrun compare all use these copies and so agree with each other.


Memory and arbitration
======================

Process memory is four 512x32 banks (``sky130_sram_2kbyte_1rw1r_32x512_8``) interleaved by word,
so that the bank is byte-address bits [3:2] of the offset from 0x1000. Each mailbox is one 256x32
macro (``sky130_sram_1kbyte_1rw1r_32x256_8``). Thread reads use each macro's read-only port 1.
Thread write-backs and all MCU accesses use port 0. The arbiter keeps a separate round robin for
each port of each macro.

The worst load comes from byte-granular windows that put every byte of a datagram in a new word of
one bank. Each thread then needs one read and one write per byte, every 6.67 cycles, and four
threads ask the bank for 0.6 reads and 0.6 writes per cycle. Two ports carry that, and one port
(1.2 accesses per cycle) could not. With four threads on port 1 a read waits for at most three
others, so at most three cycles. With four threads and the MCU on port 0 a write-back or MCU access
waits at most four cycles.

Port 0 faced the core edge up to run 014, so its wires crossed the macro row. The arbiter registers each granted
port-0 access (enable, write, mask, address and data) before the macro pins, which gives the wire a
whole cycle, and the SRAM wrappers ``pm_bank`` and ``mbx_ram`` register port-0 read data at the
macro, on the edge after the read. From the arbiter's request to done, an MCU memory read therefore
takes 5 cycles and a write 3 when the access is granted at once, to which ``host_port`` adds its
pin registers and ``reg_ack``. An MCU read is then acknowledged in cycle 8 and a write in cycle 6,
counted from ``reg_req`` rising, and with the port-0 wait of up to four cycles a read by cycle 12.
The bench holds every memory access to an acknowledge by cycle 12.

The macro leaves a write on port 0 and a read of the same word on port 1 in one cycle undefined. The
arbiter compares the two addresses and forwards the written bytes into the read data. It registers
the port-1 read data of each bank as it comes from the macro, together with the bytes to forward,
and merges the two after the register.

A thread read on port 1 has half a cycle (6 ns) from the falling edge to the capturing flop. The
typical view with 10% derating gives 4.4 to 4.7 ns. These macros have a typical view only, so this
and all other figures through them are estimates. Since port 1 of a bank faces the edge channel,
the floorplan sets each of the arbiter's 32 port-1 read registers of a bank beside its ``dout1``
pin, as the wrappers' port-0 read registers sit beside ``dout0``, and the whole cycle after the
register carries the word through the gap to the threads. The read mailbox's port-1 read
registers sit beside its ``dout1`` pins in the same way.


Mailbox hand-over
=================

Each mailbox is one buffer, EMPTY or FULL, with an owner and a settling flag. The access rules as
seen by the master and the MCU are given in the esc interface document. The write mailbox carries
messages from the master to the MCU, and the read mailbox the other way.

A datagram may write the write mailbox while it is EMPTY and read the read mailbox while it is FULL.
A thread takes ownership only with an accepted access to the mailbox's first byte (0x3000 or
0x3400), while the mailbox has no owner. An access by any thread that does not own the mailbox is
ignored, whatever byte it touches, so a datagram that starts inside a mailbox is ignored whole
(Mailbox hand-over protocol, rule 1). The access that reaches the mailbox's last byte sets the
settling flag. From then on all datagram accesses to that mailbox are ignored, the owner's included,
until the hand-over is committed or dropped. A frame that is good at its EOF (and whose port's
underrun count has not changed since its SOF) leaves the decision to its transmit port. ``esc``
records each thread's port when ``port_route`` grants it, and the mailbox takes the owner's port at
the EOF. The commit turns the write mailbox FULL or the read mailbox EMPTY. A drop leaves the state
as it was. Ownership ends at the commit or the drop, or at the frame's EOF when the last byte was
not reached.

Each ``mii_tx`` toggles ``sent_toggle`` at the ``tx_clk`` edge that ends the last nibble of a frame
sent with its own FCS, and sets ``sent_whole`` two cycles earlier when that FCS goes out good. Both
pass two flops into ``clk_core``, where a change of the toggle is the port's report that its frame
has been sent. The mailbox commits at that report if ``sent_whole`` is set and drops otherwise, so
it commits 24 to 48 ns after TX_EN falls. The two flops have no transmit reset, so a frame that has
left still reports after a ``rst_tx_n`` that follows at once. A transmit reset drops a pending
hand-over only after three ``clk_core`` cycles of reset without the report, because the report of a
frame sent just before the reset can arrive a cycle after the reset indication, which also passes
two flops. The core side's reset request clears both flops, which start unknown otherwise.

The MCU side needs no delay. Its read of the write mailbox's last byte makes it EMPTY, and its write
of the read mailbox's last byte makes it FULL, in the cycle in which the arbiter grants that access
on port 0.

The Murphi models of the hand-over and what they leave out are described at the end of this
document.


Latency budget
==============

Pin-to-pin delay is measured from RX_DV rising to TX_EN rising. Preamble bytes pass through both
buffers as data, and the receive side aligns the byte boundary on the SFD, so the first byte leaves
as soon as the transmit buffer starts.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step, from RX_DV at the pin
     - ns
   * - to the sampling ``rx_clk`` edge (setup 8, hold 6)
     - 8 to 34
   * - second nibble, entry and Gray pointer written on one edge
     - 80
   * - three-flop synchronizer into ``clk_core``, thread cycle 1 (buffer read)
     - 36 to 48
   * - thread cycles 2 to 7, TX buffer write and pointer
     - 72
   * - three-flop synchronizer into ``tx_clk``
     - 80 to 120
   * - start reserve of four cycles, and output register
     - 200
   * - clock-to-out
     - 2 to 20
   * - total
     - 478 to 574

The maximum of 574 ns is 26 ns inside the specification's 600 ns. The input window and the
clock-to-out are fixed for a given board, so the spread from frame to frame comes only from the two
clock phases, 12 ns at the entry into ``clk_core`` and 40 ns at the entry into ``tx_clk``. That is
52 ns against the 60 ns bound. Nothing else in the path may depend on contention or on the clock
phases. The third synchronizer stage (see Resets) added 12 ns and 40 ns to the two crossings but
nothing to the spread.

In the signoff bench run the workload run measured a maximum of 535.1 ns and a spread of 39.1 ns
(``latency_max_ns``, ``latency_spread_ns``, limits 600 and 60 ns) and forwarded 99.997 Mb/s on each
port (``forward_mbps``, limit 99.9). Without input delay and clock-to-out the budget puts TX_EN 468
to 520 ns after the ``rx_clk`` edge that samples RX_DV. The errors run slips one receive clock
through every phase against ``clk_core`` and ``tx_clk`` and measured 474.5 to 518.2 ns.

The start reserve covers a late byte. Against the first byte of its frame, a later byte can be late
by 12 ns of ``clk_core`` phase, 36 ns of read wait, 24 ns of drift (0.61 nibble at 200 ppm over
1,518 bytes) and 40 ns of ``tx_clk`` phase, 112 ns in all. The reserve of 160 ns leaves 48 ns.
The reserve runs from the moment the SOF entry becomes visible in ``tx_clk``, not from its arrival
at the head. A frame whose entries came in while the frame before it was still being sent has
therefore served its reserve already, and starts as soon as the transmitter is free, so frames of
one port keep their gaps.

The buffer depths follow from the same figures. An RX buffer entry is read 36 to 48 ns after it is
written, or up to 36 ns later after a read wait, so at most two of its eight entries are in use, and
its pointers need three bits of Gray code.

A TX buffer has sixteen entries and 4-bit Gray pointers. Its writer counts an entry as held until
the entry's read has come back into ``clk_core`` through the three-flop synchronizer, up to 48 ns
after the read. The first entry of a frame is read 240 to 280 ns after it is written, and a later
entry can stay up to 72 ns longer (36 ns of read wait, 24 ns of drift and 12 ns of ``clk_core``
phase). An entry is therefore held for at most 400 ns, so at most five entries are held when the
next one is written. A frame that starts late, behind frames that the transmitter has lengthened
(esc interface, Forwarding), holds one more entry for each 80 ns of lateness. That lateness adds up
along a chain of such frames and has no bound of its own, so the writer enforces the depth.

The writer stores an SOF or data entry only while fewer than 14 entries are held, and an EOF entry
while fewer than 15 are held. One entry thus always stays free, equal pointers always mean an
empty buffer, and no entry is written again before its read has been seen. An entry that does not
fit ends its frame. In mid-frame the writer stores an EOF entry marked bad in its place, which still
fits, so ``mii_tx`` closes the frame with the last FCS byte inverted. A refused SOF entry drops the
frame whole. The writer then takes nothing more of the frame, and adds one to the port's underrun
count in ``clk_core``, where the thread's underrun compare sees it before the frame's end. At 560 ns
of lateness an entry is held for at most 960 ns, so at most twelve entries are held when the next
one is written, one fewer than the thirteen at which a data entry still fits. This is the lateness
the interface promises. In the errors run of the signoff bench a chain of frames that end at b_tag,
one byte time apart, left whole on each port the frames 280 and 560 ns late, and cut the fourth,
840 ns late, after 14 entries.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 40 12 12

   * - clock
     - period
     - pin edge
     - drives
     - insertion
     - skew
   * - ``clk_core``
     - 12.0 ns
     - east
     - threads, arbiter, registers, DC unit, flash stage, core side of all buffers
     - 3.5 ns max
     - 0.6 ns max
   * - ``rx_clk0`` to ``rx_clk3``
     - 40 ns
     - west
     - ``mii_rx`` N and the write side of RX buffer N, inside band N of the port strip
     - 3.0 ns max
     - 0.5 ns max
   * - ``tx_clk``
     - 40 ns
     - west
     - four ``mii_tx`` and the read side of all TX buffers, in all four bands
     - 3.0 ns max
     - 0.5 ns max

In scan shift (mode ``shift``) all clocks run at 25 MHz. Setup uncertainty is 0.4 ns on ``clk_core``
and 1.0 ns on the port clocks, and hold uncertainty is 50 ps everywhere.

Clock trees
-----------

Each clock pin drives a ``clkbuf_16`` (``clk_core`` a ``clkinv_16``) placed on the core edge
beside it, and each tree starts there. Without it the port's own driver would see the whole wire to the middle of its tree. The
port clocks reach only the port strip, so their trees stay inside it: each ``rx_clkN`` tree covers
band N, and ``tx_clk`` enters at mid-height and covers all four bands.

``clk_core`` enters on the north edge above the gap between the two north banks, about 890 um
straight above the middle of its sinks where the H-tree starts, and reaches the whole core, across
the flash channel to the core sides of the elastic buffers in the port strip. We build this tree ourselves rather than
leave it to the tree builder, which balanced the gated branches against the free registers only
coarsely (1.48 ns of skew at ss in run 008). A ``clkinv_16`` at the pin drives an H-tree of
``clkinv_16`` cells that splits the sinks by location into 32 tips. Every clock gate, upsized to
``sdlclkp_4``, drives ``clkbuf_16`` leaves of at most 0.08 pF each, pins and estimated wire, which
keeps the clock slew at tt under 150 ps, through one more ``clkbuf_16`` beside the gate when it has
several leaves. Up to run 010 the pins were counted a thousand times too small, so leaves were
sized on their wire alone and drove up to 64 registers. The
free registers get the same three stages behind a ``clkbuf_2`` that stands where a gate would. A
node that arrives late is moved up the H-tree, and an early one gets ``clkbuf_2`` cells in front of
it until the arrivals agree at ss. The port clocks keep the tool's tree. A port clock gate with at
most 8 registers drives them directly, and one with 9 to 17 is cloned, each copy driving half: the
receive buffers' gates of 11 registers broke 150 ps of slew at tt in run 009, and a tree below them
raised the receive clocks' skew at ss from 0.25 to about 0.6 ns (trial on run 010's placement).
A gate with more registers gets a tree.

The 3.5 ns insertion delay bound is not met at ss. The H-tree alone takes 2.4 to 2.9 ns, about
0.3 ns a level, and the gate or its stand-in, the branch buffer and the leaf add 0.9 to 1.4 ns
(4.3 ns at most in run 009, skew 0.34 ns). The figures of each run are in the run records, and
the miss is listed among the open sign-off items. On run 011's extracted parasitics the latest
sink arrived at 5.78 ns, and the root and top levels alone took 2.1 ns: global routing had drawn
their 1.2 mm and 2 x 0.77 mm wires round the crowded band to 3.2 and 5.6 mm (run 013). A budget
of 3.2 ns would leave about 0.25 ns for each of the root, five tree levels and the root wire's
repeater, and 1.0 ns for the gate, its driver and the leaf. Repeaters every 400 um on every trunk
wire cost more than the detours they saved, and a double-width rule on the trunk stalled global
routing, so the tree keeps a repeater on each trunk wire over 800 um
(``FLOW_CLOCK_REPEATER_SPACING``): one on the root wire and one on each level-1 wire. clk_core's
sinks arrive at 4.16 to 5.34 ns on global-route parasitics before repair (runs 015 and 016).
Global routing stretches trunk and tip nets to two to four times their placed length round the
central band, which is most of the 0.6 to 1.0 ns that it adds over the placement estimate.

Up to run 030 the pin was on the east edge in the middle of the central band, 1,320 um from the
tree's start. There the root wire, its repeater's wire and the level-1 wire took 3,934 um of
detailed routes for 2,120 um between their pins, and the tree's start was reached 1.63 ns after
the pin at ss, against 1.16 ns on placement estimates (run 030). The pin therefore moved to the
north edge, where the root wire runs down the gap between the banks: on run 030's placement the
latest sink came at 4.397 ns at ss on global-route parasitics, against 5.012 ns with the pin on
the east edge (trial on run 030's placement, the tree stage and a global route). The detailed router
also routes each trunk net of up to five pins within guides along an L from its driver to each
load, one routing cell wide, that crosses no macro (flow/trunk_guides.tcl).

A gate's leaves can lie far apart: the latest sink of run 024, 5.526 ns on extraction, was one
of thread[3]'s entry registers, whose gate drove four leaves up to 800 um apart through the
``clkbuf_16`` beside it, on 3.2 mm of wire at 1.07 ns of slew, 1.73 ns behind the gate, and
balancing holds every node back to the latest. A gate whose leaves exceed the branch budget
(0.10 pF, as for the free registers' branch buffers) therefore has them split into groups: the
group nearest the gate stays on it, and each other group gets a copy of the gate, on the same
clock, enable and test enable, at its middle, as a node of its own. A copy's enable has a longer
way from its logic, which the repair after global routing takes in. In run 025, 21 gates got 37
copies, and on the sign-off extraction clk_core's registers spread over 0.553 ns (4.850 to
5.403 ns), within the 0.6 ns skew bound for the first time, against 1.206 ns in run 026 with the
earlier tree. Insertion stays over its bound. The level-1 trunk wires, at 755 um now under the
800 um repeater spacing, lost their repeaters and broke the slew limit at ss (1.18 ns at
``clock_tree_0_0/A``), and a level-3 net of four wires reached 0.81 ns. A driver sees the wires
to all its loads, so each level's repeater count now comes from the longest sum of one net's load
wires in the level rather than from its longest single wire: on run 025's placement the level-1
wires (1,537 um behind one driver) and the level-3 wires (1,510 um) get one repeater each, 19
repeaters in all. On that placement's global route the sinks arrived at 4.340 to 4.937 ns against
4.255 to 4.922 ns with the single-wire rule (trial trT: each global-routing stage's database,
routed globally again by an own script that then reads the sink arrivals at ss).
Inverting trunk repeaters with branch buffers under wide gates took the latest sink to 5.01 ns,
but setup after the global-routing stage's repair went from -0.27 to -0.64 ns; copies of the
wide gates, 64 tips, balancing again on global-route parasitics and the other global router did
no better. None of them is in the flow (run 017).

``tx_clk``'s tree builder hung a few registers straight on its first-level buffers, 0.5 ns ahead
of the rest, which was most of run 011's 0.53 ns of skew. Those registers now get a ``clkbuf_2``
of their own, and the leaves are balanced with delay cells as ``clk_core``'s nodes are: 0.17 ns of
spread on global-route parasitics (run 015).

The threads' register read, from each thread's ``treg_addr`` through the DC unit's read
multiplexers to the register file's 32 ``treg_rdata`` flops, was the worst path at every stage from
run 014 to run 024, while each path that starts at those flops had 7.7 ns or more to spare. Since
037d917 the register file registers the DC unit's byte and the other units' ORed bytes in two
sets of 32 flops and ORs them after the registers (RTL freeze section). The ECO stage
therefore delays their capture clock on purpose (useful skew): on each clock leaf net that
reaches them, a ``clkbuf_8`` and a ``clkdlybuf4s50_1`` go in ahead of those flops' clock pins
alone, and the stage's hold repair mends the data and scan inputs behind them. The leaf was a
``clkbuf_4`` in run 019, where seven flops behind one leaf saw a 171.6 ps clock transition at
tt, over the 150 ps of the clock limits. On run 016's
routed database a fixed clkdlybuf4s50_1 took the path from -0.84 to +0.17 ns before repair, and
the paths from the flops kept 6.65 ns (trial, run 018). The skew bound counts every sink, so the
delay stays within the spread that the tree has already: the flops' clock may arrive no later than
clk_core's latest other sink at ss, and the delay cell steps down (clkdlybuf4s50_1 to clkbuf_1)
until it does. Neither the skew nor the insertion delay of clk_core grows by it, and the gain
shrinks as the tree's spread does. Since 473000c ``host_port``'s 32 read data flops
(``u_host.reg_rdata``) are treated the same way: the host's register read through the DC unit
missed by 0.610 ns at sign-off in run 025, while the paths that start at those flops had 3.4 ns
or more to spare, and the register port's acknowledge in cycle 2 (interface specification,
Register port) leaves no room for a register stage. On run 025's routed database the ECO stage
found their clock 0.21 to 0.32 ns before the latest sink, under the 0.5 ns at which the cells go
in, so it added none there (trial ecoV).

Only these signals cross between clocks:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - signal
     - direction
     - synchronizer
   * - RX buffer write pointer (3-bit Gray)
     - ``rx_clkN`` to ``clk_core``
     - three flops
   * - TX buffer write pointer (4-bit Gray)
     - ``clk_core`` to ``tx_clk``
     - three flops
   * - TX buffer read pointer (4-bit Gray)
     - ``tx_clk`` to ``clk_core``
     - three flops
   * - buffer entries
     - either
     - none, read only after the pointer that covers them
   * - TX underrun count (8-bit Gray)
     - ``tx_clk`` to ``clk_core``
     - three flops, as for the pointers
   * - reset requests and acknowledges of each buffer
     - both ways
     - two flops
   * - transmitter busy, per port
     - ``tx_clk`` to ``clk_core``
     - two flops
   * - frame-sent toggle and its good-FCS flag, per port
     - ``tx_clk`` to ``clk_core``
     - two flops, the flag settled two ``tx_clk`` cycles before the toggle
   * - ``latch_in[1:0]``
     - pin to ``clk_core``
     - two flops

Each of these paths gets ``set_max_delay -ignore_clock_latency`` of at most 8 ns and
``set_false_path -hold``. Each Gray bus is placed inside its port band, so bit-to-bit skew at the
first flop stays well inside the 1.5 ns limit. Entries are read at least three ``clk_core`` cycles
after they were written, which the 8 ns bound on their paths keeps safe with a wide margin.

Clock gates (``clock_gate``, wrapping ``sky130_fd_sc_hd__sdlclkp``) cover the thread datapaths, the
buffer entries, the register file and the DC stamp registers. ``test_mode`` enables all gates.


Resets
======

Each domain has an active-low reset pin (``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``,
``rst_tx_n``). The pin clears the domain's flops asynchronously and is released through a
``reset_sync`` (two flops) in the domain's clock. A reset does not clear a flop of another clock
asynchronously, because that flop may feed logic that keeps running, and static timing checks only
the release.

Where a buffer joins two domains, the two sides must restart together, or the reader sees a wrong
count of entries. A side whose domain is reset raises a request, and the request reaches the other
side through two flops of that side's clock. That side then clears its pointer, holds its end of the
buffer and answers through two flops the other way. Both sides hold until the exchange is complete,
and the writer then opens again at an SOF entry. The exchange is level-based, so a reset pulse of
any length is seen, and a side whose partner's clock has stopped stays held until the clock returns.
The core side of an RX buffer needs no exchange after its own reset. On release it takes over the
synchronized write pointer as its read pointer and so starts empty.

An asynchronous clear can move a Gray pointer by several bits in one step, and the far side could
capture a wrong count. The pointer synchronizers are three flops deep, one more than the request, so
the far side is held before any disturbed pointer value leaves its synchronizer. If the request's
first flop resolves late, the request still arrives with the pointer, a cycle before logic uses it.
The third stage costs 12 ns and 40 ns of latency, which the budget above includes.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears at once
     - follows through the exchange
   * - ``rst_rxN_n``
     - ``mii_rx`` N and the write side of RX buffer N. The frame being received on port N is lost.
     - After two ``clk_core`` edges the core side of RX buffer N is held, and a cycle later thread
       N aborts any frame in flight, which leaves truncated with a failing FCS and commits no
       hand-over.
   * - ``rst_tx_n``
     - All four ``mii_tx`` but their frame-sent flops, and the read side of all TX buffers. TX_EN
       and TXD go low on all ports.
     - After two ``clk_core`` edges the core sides of all TX buffers are held, and a cycle later
       all threads abort their frames. Pending hand-overs of frames not yet sent whole are dropped,
       and no thread starts a frame until the exchange ends. Frames arriving meanwhile are dropped
       whole.
   * - ``rst_core_n``
     - Threads, ``port_route``, arbiter, register file (reset values), mailboxes (both EMPTY, no
       owner, nothing pending), DC unit (system time 0), ``host_port`` (``reg_ack`` low) and the
       core sides of all buffers.
     - Within three ``tx_clk`` edges each transmitter ends a frame in flight by dropping TX_EN.
       Frames arriving on the receive side are dropped, because the core side of each RX buffer
       starts empty.

The flash stage has no reset, and ``flash_out`` follows ``flash_in`` through all resets. Process
memory and mailbox contents are not cleared.

After the pin is released, each side first passes its ``reset_sync`` and then completes the
exchange, which takes up to about 330 ns for a TX buffer. A frame whose RX_DV rises 400 ns or more
after any reset pin is released is therefore processed and forwarded intact, within 600 ns. An
earlier frame is dropped whole or forwarded intact, never in part. The receive MACs run on through
``rst_core_n``, and its release takes effect a few clock edges after the pin, so a frame whose RX_DV
rises in the last 100 ns of ``rst_core_n`` can also pass intact. Only a frame that rises earlier in
the reset is sure to be dropped, since an asynchronous pin cannot be ignored to the nanosecond. The
register port samples requests from the third
``clk_core`` edge after ``rst_core_n`` is released, and a request held through the reset is served
then.

In test mode the reset synchronizers are bypassed, so that scan controls the reset of each flop
straight from the pins. The exchange drives no asynchronous clear, so it needs no bypass.


Floorplan
=========

The die is fixed at the outline of the RTL freeze section, 2,572.32 x 1,732.64 um, which was sized
from the synthesized netlist so that standard cells and macros together fill 46% of the core at
1.5:1. The six macros take 1.52 mm2 (four of 683.1 x 416.54 um and two
of 479.78 x 397.5 um). The flat netlist of the RTL freeze gave a core of 2,515.28 x 1,675.52 um in a
die of 2,555.76 x 1,719.04 um. Synthesis by unit (run 007) added 2.3% of area, for a core of
2,543.80 x 1,697.28 um in a die of 2,584.28 x 1,740.80 um. The lookahead mapping of run 008 takes
0.9% of it off again: the core is now 2,531.84 x 1,689.12 um (1.50:1) in a die of
2,572.32 x 1,732.64 um, at 46.0% utilization. The figures below are for the freeze size unless a
run is named.

::

     north edge: flash_in[139:0] over the flash channel, clk_core over the bank gap
    +----------+---------+----------------------------------------------+
    |          |         |  40 um channel, bank port 1 (thread reads)   |
    |  port 0  |         +-------------+-------------+---------+  40 um |
    |          |         |  PM bank 0  |  PM bank 1  | MBX wr  |        |
    |----------|  flash  +-------------+-------------+---------+        |
    |  port 1  | channel |  threads   arbiter   windows                 |
    |----------|   140   |  registers   host_port   DC unit   irq       |<- east pins
    |  port 2  |  flops  +-------------+-------------+---------+        |
    |          |         |  PM bank 2  |  PM bank 3  | MBX rd  |        |
    |----------|         +-------------+-------------+---------+  40 um |
    |  port 3  |         |  40 um channel, bank port 1 (thread reads)   |
    +----------+---------+----------------------------------------------+
     west edge: MII, rx_clkN, tx_clk,        south edge: flash_out[139:0],
     rst_rxN_n, rst_tx_n                     test pins east of it

Port strip, 300 um wide
  One band per port, north to south in port order, each about 422 um tall. The whole of both
  elastic buffers of a port sits inside its band, so the Gray buses are short and the port clocks
  stay in the strip. Only ``clk_core`` crosses the flash channel.

Flash channel, 200 um wide
  The 140 flash pins sit at the same x on both edges and in bit order, about 1.4 um apart, and the
  140 flops sit in a fenced column at mid-height. Each side has 5.6 ns (12.0 ns less 6.0 ns outside
  and 0.4 ns uncertainty) for about 870 um of wire, half the die height. We estimated 1.7 ns for the
  planned 835 um, and the figure is measured at placement, see the run records.

Macro rows
  Each row holds two banks and one mailbox with 60 um between macros, 1,966 um in all, and stands
  40 um in from the east edge of the core, because the mailboxes have pins on their east side that
  need a channel. The rows, the port strip and a flash channel of at least 150 um need a core of
  about 2,470 um width whatever the netlist gives, and at the built size the flash channel has its
  full 200 um. The macros have port 0 pins (din0, dout0, wmask0 and two addr0 pins) on their south
  edge and port 1 pins (dout1, clk1 and two addr1 pins) on their north edge. Up to run 014 the north
  row was flipped (MX) and the south row kept (R0), so that port 1, which carries the thread reads,
  faced the central band, and the port-0 wiring of all six macros reached its 40 um edge channel
  through the gaps between the macros. Global routing then overflowed 4,236 tracks, nearly all at
  the gaps' mouths (run 014). The banks are now turned the other way, north R0 and south MX, so
  that the 68 port-0 data and mask wires of each bank face the band and only port 1's 35 wires go
  round through the gaps. The mailboxes at the east end keep port 1 toward the band, since their
  half-cycle reads into the arbiter lost 0.6 ns of placed setup when turned. With the placement
  density at 0.40 the overflow is 666 tracks (run 015). The gaps keep standard-cell rows only
  beside the address and mask pins on the macros' sides, for their drivers, since cells placed
  there would crowd the wires at the mouths of the gaps.

Macro pin drivers
  The macros' Liberty limits slew on address and mask pins to 0.04 ns. A wire of 185 um from the
  central band (47 fF) gives 64 ps even behind ``clkinv_16`` at the slow corner, so the driver has
  to sit at the pin. The floorplan script gives each such pin its own ``buf_8`` on the nearest free
  sites outside the macro's halo and fixes it there. The nets from these buffers to the pins are
  ``dont_touch``, and the buffers themselves are not, so that the resizer can still buffer the net
  that feeds them.

Central band, about 762 um tall
  Threads at its west end, next to the flash channel, the arbiter under the bank pins, and the
  registers, ``host_port`` and DC unit at its east end by their pins. Two macro rows of 416.54 um,
  two channels of 40 um and the band make the 1,675.52 um height.

The cells fill only about 16% of the area left by the macros, since the size is set by the macro
area. Pins per edge:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - content
   * - west
     - 54
     - per band the port's MII pins and ``rx_clkN`` and ``rst_rxN_n``, with ``tx_clk`` and
       ``rst_tx_n`` at mid-height
   * - east
     - 91
     - ``reg_*``, ``latch_in``, ``sync_out``, ``irq``, ``rst_core_n``
   * - north
     - 141
     - ``flash_in`` in bit order, over the flash channel, and ``clk_core`` over the gap between
       the two north banks
   * - south
     - 168
     - ``flash_out`` in bit order under the flash channel, then ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` to the east of it

Power grid
  Signals route on met1 to met4, and power runs on met4 and met5. Standard-cell rows have met1
  rails, and the straps run north to south on met4 and east to west on met5. The macros keep met4
  over their area, so they are joined from the met5 straps that cross them down to their met4 supply
  rings. The grid is fed at the ends of the met5 straps on the west and east edges, and IR analysis
  uses the same points as sources. Each macro counts as 4 mW. Static IR drop must stay within 3% on
  each rail.

  The met5 straps are 1.6 um wide at a 27.2 um pitch and carry nearly all of the drop. At run 011's
  92.2 mW (tt, workload activity) each of the 62 VDD straps takes about 0.8 mA spread along its
  2,572 um, which with 0.018 ohm/um and feeds at both ends drops 4.7 mV at mid-die, the 0.26% that
  run 011 read. The met4 straps only carry each rail's current up to the nearest met5 strap, so we
  set their pitch for routing and keep the drop within 1.5%. A row draws about 33 nA per um of
  rail, and a 0.48 um met1 rail (0.26 ohm/um) between straps P apart, fed from both, drops
  33 nA x 0.26 ohm x P^2 / 8. The 1.5% budget would allow P of about 4.5 mm. We take 108.56 um,
  four times the stock pitch, for 12 uV on the rails and a via stack within 54 um of every cell.
  The stock 27.14 um pitch put a via stack through met2 and met3 on every rail every 13.6 um. At
  108.56 um, global routing gains 8.7% of met2, 4.8% of met3 and 14% of met4 (42,700, 24,700 and
  46,500 tracks of gcell capacity), and on run 011's placement and tree its overflow fell from 2,496
  to 516.


Scan and test
=============

All flops are scan flops. Chains stay within one clock, so no lockup latch is needed. There are 13
chains: eight on ``clk_core`` (``scan_in[7:0]``), one on each ``rx_clkN`` (``scan_in[8+N]``) and one
on ``tx_clk`` (``scan_in[12]``). No chain ends on the first stage of a synchronizer. The flow
inserts and stitches the chains, so in RTL ``scan_in`` is unused and ``scan_out`` is tied low.


Measured figures and estimates
==============================

The flow has run to a GDS and a whole sign-off run (run 009), on a layout whose detailed routing
was time-boxed and is not clean, so slack figures are those of that layout and stand in the run
records rather than here. The table gives the nature of each
main figure and the run that made it or will make it. Figures that pass through the SRAM macros
stay estimates even after sign-off timing, because the macros have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 20 26 20 34

   * - figure
     - value
     - nature
     - run
   * - macro sizes
     - 683.1 x 416.54 um, 479.78 x 397.5 um
     - macro LEF, exact
     - (none needed)
   * - cells
     - 38,100 before scan at eight windows
     - estimate
     - replaced by the synthesized figure
   * - cells
     - 64,607 at eight windows
     - measured
     - first synthesis of the flow (flat)
   * - cells per unit
     - see Data flow and units (73,760 in all)
     - measured, relative sizes
     - hierarchical synthesis run of the flow, eight windows
   * - cells at six windows
     - about 4,400 fewer than at eight
     - estimate from the per-window cost
     - synthesis of the flow at six windows
   * - core and die
     - core 2,515.28 x 1,675.52 um, die 2,555.76 x 1,719.04 um, 46.0% utilization (six windows)
     - measured
     - floorplan run of the flow
   * - pin-to-pin delay
     - 478 to 574 ns, spread 52 ns
     - hand calculation from the pin budgets
     - replaced by the measured figure
   * - pin-to-pin delay
     - at most 536.9 ns, spread 40.5 ns
     - measured
     - signoff bench run, workload (``FIGURE latency_max_ns``, ``FIGURE latency_spread_ns``)
   * - forwarding rate
     - 99.997 Mb/s on each port
     - measured
     - signoff bench run, workload (``FIGURE forward_mbps``)
   * - mutants caught
     - 28 of 30 over all modules, 15 of 20 in control logic
     - measured
     - signoff bench run, mutants
   * - start reserve margin
     - 48 ns of 160 ns
     - hand calculation
     - long_frame run (underrun counter)
   * - window compare, thread cycle 3, port-0 pins
     - two-step compare, registered port-0 access
     - design choice
     - measured at placement, see the run records
   * - half-cycle macro read on port 1
     - 4.4 to 4.7 of 6 ns
     - estimate, typical view with 10% derate
     - signoff timing on the routed database, still an estimate
   * - flash bus, each side
     - about 1.7 of 5.6 ns for 835 um
     - estimate
     - measured at placement, see the run records
   * - ``clk_core`` insertion delay
     - 3.0 to 3.4 ns
     - estimate
     - replaced by the measured figure
   * - ``clk_core`` insertion delay and skew
     - 4.46 ns and 1.40 ns at ss, 1.76 ns and 0.52 ns at ff, against 3.5 and 0.6
     - measured, placement parasitics
     - clock tree stage, run 004
   * - slew at macro address pins
     - 64 ps at 47 fF behind ``clkinv_16``, hence a ``buf_8`` at each pin
     - library calculation
     - signoff timing on the routed database
   * - static IR drop
     - within 3%
     - not computed
     - signoff IR on the routed database, with the macro power of 4 mW assumed

The 60 ns spread bound and the 600 ns delay bound are measured only by the workload run, since the
phases they depend on are not seen by static timing.


.. include:: protocol.rst


RTL freeze
==========

The RTL was frozen at commit fd415b7, whose last change made ``mii_rx`` drop a frame that is
already running when its reset ends (run 005). Every later change to rtl/ needs a reason from a
report, a review or a failing test, and is listed here with it. At the freeze the die is
2,555.76 x 1,719.04 um and the core 2,515.28 x 1,675.52 um.

The netlist, not the RTL, changed after the freeze: run 007 maps each unit on its own, for the
routing overflow of run 006, and that netlist needs 2.3% more area; run 008 maps with ABC's speed
script and lookahead adders, for 30% fewer cells and 0.9% less area than run 007. With the core
sized at 46% starting utilization the die is now 2,572.32 x 1,732.64 um and the core
2,531.84 x 1,689.12 um. This outline is now fixed: the floorplan no longer sizes the core from
the netlist, so a later netlist moves utilization, not the die. The prefix mapping of the adds and
compares (each kept as its own Kogge-Stone block) gives 0.5% more cell area than the lookahead
mapping, 46.2% starting utilization.

Changes to rtl/ after the freeze:

- 037d917, ``esc_regs``: the threads' read data is registered in two parts, the DC unit's byte
  (``treg_rdata_dc_q``) and the OR of the other units' bytes (``treg_rdata_units_q``), and each
  thread's ``treg_rdata`` is the OR of the two registers. Reason: sign-off's slack report of
  run 022, where every endpoint that missed setup at ss (23 of 16,277, worst -0.993 ns) was a
  ``treg_rdata`` flop behind the DC unit's read multiplexers, while the paths from those flops
  had 6.9 ns to spare (run 024). A thread still gets the OR of all units one cycle after its
  request; the bench, coverage and mutants were run again on it and passed (runs/025).
- bc9cb20, ``dc_unit``: a write of 0x0900 is registered with its thread (``unit_latch_q``,
  ``unit_latch_thread_q``), and the processing unit's receive time (``unit_time_q``) is taken
  from those registers one cycle later. Reason: sign-off's slack report of run 025, where 26 of
  the 30 endpoints that missed setup at ss (worst -0.658 ns) were ``unit_time_q`` flops behind
  the thread address decode and a chain of eleven buffers that fans the multiplexer select out
  to 64 bits. ``rx_time`` holds the frame's start time until the next frame's start, so the value
  taken is the same; the ports' receive times keep their one-cycle timing. The bench (18 of 18),
  coverage (99.3% of lines, 98.6% of branches) and mutants (29 of 30, control 18 of 20) were run
  again on it and passed (``make mutants`` on bc9cb20).
- aa6c0d2, ``dg_thread``: the RX entry register is gone, so the cycle-2 decode reads the RX
  buffer's registered outputs and the TX buffer write falls in cycle 7 (Thread pipeline). A
  frame's SOF entry goes on into cycle 3 while its route request waits in a register, and the
  answer keeps or drops it there. Reason: a failing bench case, TX_EN up to 528.6 ns after the
  edge that samples RX_DV against the 520 ns of the latency budget.
- 96107d7, ``dg_thread``: parsing also stops at b16 + length (``end_position``). Reason: failing
  bench cases in which frames whose EtherCAT length ends below b60 had later working counters,
  ADP and IRQ fields, C bits and whole datagrams processed. With both changes
  the bench (18 of 18), coverage (99.3% of lines, 98.6% of branches) and mutants (29 of 30,
  control 19 of 20) passed (``make mutants``).
- d2ef4ce, ``tx_buffer``: sixteen entries with 4-bit Gray pointers, a room check on the write
  side against the read pointer synchronized into ``clk_core``, which closes a frame that does not
  fit with an EOF entry marked bad, or drops it whole, and counts it as an underrun of its port,
  and a start threshold that counts four ``tx_clk`` cycles from the moment an SOF entry becomes
  visible rather than from its arrival at the head. Reason: frames
  that started late wrote over entries not yet read and left short with a good FCS or not at all,
  and a gap of one byte time between frames of one port left as 240 ns of TX_EN low. The errors
  run's transmit buffer cases fail on fc324cc and pass on it. The bench (18 of 18), coverage
  (99.3% of lines, 98.6% of branches) and mutants (29 of 30, control 18 of 20) were run again and
  passed (``make mutants`` on aa901dd, which changes only comments of ``tx_buffer``).
- a7ce5a5, ``dc_unit``: SYNC1 is due at its reference SYNC0's nominal time plus the SYNC1 cycle
  time (``sync1_time_q``, compared with system time), and the next reference is the first SYNC0 in
  or after the cycle of that SYNC1. Reason: each SYNC0 reloaded the SYNC1
  countdown, so a SYNC1 cycle time over the SYNC0 cycle time gave no SYNC1 and an equal one lost a
  SYNC1 whenever the SYNC0 spacing rounded down.
- 35bd5ea, ``mailbox``, ``mii_tx``, ``esc`` and a port of ``tx_buffer``: a hand-over commits at its
  transmit port's report that the frame has been sent whole (``sent_toggle``, ``sent_whole``)
  instead of 50 cycles after EOF, and a transmit reset drops it only before that report. Reason:
  ``rst_tx_n`` inside the 50 cycles dropped the hand-over of a frame that
  had left whole. With both changes the bench (18 of 18), coverage (99.3% of lines, 98.6% of
  branches), mutants (29 of 30, control 18 of 20) and the Murphi models (six runs and eleven
  broken copies) were run again and passed.
- 157f131, 3a2df13, 5f0de42 and c78a710, ``dg_thread``, ``esc_regs``, ``dc_unit``: the register bus
  carries a read strobe (``treg_re``) beside ``treg_we``, and the read side effects are taken from
  it, so a byte that a read-and-write command reads and writes clears its event too. AL status (8
  bits per thread) and the latch stamps (56 bits per thread, 32 for the MCU) are read through a copy
  that the reader's first byte takes, and only that read clears the event. The copies stay off the
  address-to-data paths of the read multiplexers. A thread's copy byte takes the place of the
  registered read byte in the cycle after its request, and the MCU's copy replaces the stamp's high
  word at the data inputs of the host multiplexer. The latch edge detector compares from the third
  cycle after reset. Reason: a read-and-write left the event set, a
  two-byte read of AL status returned bytes of two values and cleared the event of the second, and a
  latch input held high through ``rst_core_n`` gave a stamp of -12 ns. The dc run has a failing test
  for each (9dcb63e). The bench (18 of 18), coverage (99.3% of lines, 98.6% of branches) and mutants
  (29 of 30, control 18 of 20) were run again on it and passed (``make mutants`` on c78a710).
- 106bf99, ``mem_arbiter``: each bank's port-1 read register takes the macro's data alone, and the
  forwarded bytes of a same-word write are registered beside it and merged after it, with the same
  value in every cycle as before. Reason: with the register set beside the ``dout1`` pins, a merge
  in front of it drew the write data out through the gaps. In trials on b13b495's RTL at 4 threads,
  global routing overflowed 3,285 tracks with the merge in front and 123 with it behind, against 369
  with the registers left to the placer, and the bank reads into the registers had 4.0 ns to spare
  at placement instead of 1.0 ns. The bench passed (18 of 18), and ``make mutants`` on 3abc11f gave
  coverage of 99.4% of lines and 98.7% of branches and mutants 29 of 30, control 20 of 20.
- f002cd3, ``tx_buffer`` and ``host_port``: the underrun count's sum of the decoded count from the
  tx side and the count of frames that did not fit is registered (``underrun_sum``). It takes the
  lost count of the next cycle, so a refused entry still reaches ``underrun_count`` in the cycle
  after its write, and the thread's underrun compare sees a frame cut in mid-frame as early as
  before. The count from the tx side comes a cycle later than its three stages, and the reset mask
  stays after the register. ``host_port`` ORs the DC unit's read word into the MCU's read data
  itself, instead of taking it through the register file's OR of the other units. Reason: in the
  slack report of run 030, 5 of the 31 endpoints that missed setup at ss were threads' read bytes
  behind the Gray decode and the add, and the MCU's register read (20 endpoints, worst -0.477 ns)
  ran from the DC unit's multiplexers at the east end to the register file and back. The bench
  passed (18 of 18).
- a3e22be, ``dg_thread``: the stage-4 register raises ``mem_flush`` with each byte taken once
  processing has stopped (``parse`` clear after the byte), besides the working counter, the frame's
  end and an abort. Reason: where processing stopped at b16 + length, nothing raised the flush, so
  a write cut there waited in the arbiter's write buffer until the frame's end and overwrote a
  later write of the same word by another thread. The contention run's two cases of an APWR cut at
  b28 and at b64 with a later APWR of the same word from another port fail without the change and
  pass with it; the bench passed (18 of 18). The layout takes the change as a functional ECO on
  the routed database (``flow/eco/flush_at_limit.tcl``).
