=============
esc interface
=============

The ``esc`` block is seen from outside through four MII ports, a 32-bit MCU register port, two
latch inputs, two SYNC outputs, an interrupt and a pass-through flash bus. Datagrams and the MCU
share one byte-addressed map of registers, process memory and two mailboxes. What the block does at
these pins is given here fully enough for the testbench and the reference model, and how it is
built is given in the esc frame-processing block specification.

Multi-byte EtherCAT fields and registers are little-endian. MII nibbles are sent and received low
nibble first.


Ports
=====

MII receive inputs are timed against the ``rx_clkN`` pin and MII transmit outputs against the
``tx_clk`` pin. The register port, SYNC, interrupt and flash bus are timed against the mean arrival
of ``clk_core`` at the flops. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20
fF. In scan shift (mode ``shift``) all clocks run at 25 MHz and all ports have 16 ns (40%) of
outside delay.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - port
     - dir
     - width
     - clock
     - timing at the pin
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - 12.0 ns, insertion at most 3.5 ns, skew at most 0.6 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     - (clock)
     - 40 ns from each PHY, insertion at most 3.0 ns, skew at most 0.5 ns
   * - ``tx_clk``
     - in
     - 1
     - (clock)
     - 40 ns board reference shared with the PHYs, limits as ``rx_clkN``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - active low, asserted asynchronously, released through ``reset_sync``
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1
     - async
     - as ``rst_core_n``
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - as ``rst_core_n``
   * - ``mii0_rxd`` to ``mii3_rxd``
     - in
     - 4
     - ``rx_clkN``
     - setup 8 ns, hold 6 ns (input delay 6 to 32 ns)
   * - ``mii0_rx_dv`` to ``mii3_rx_dv``
     - in
     - 1
     - ``rx_clkN``
     - as ``miiN_rxd``
   * - ``mii0_rx_er`` to ``mii3_rx_er``
     - in
     - 1
     - ``rx_clkN``
     - as ``miiN_rxd``
   * - ``mii0_txd`` to ``mii3_txd``
     - out
     - 4
     - ``tx_clk``
     - registered, clock-to-out 2 to 20 ns (output delay -2 to 20 ns)
   * - ``mii0_tx_en`` to ``mii3_tx_en``
     - out
     - 1
     - ``tx_clk``
     - as ``miiN_txd``
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_core``
     - input delay 5.4 ns
   * - ``reg_addr``
     - in
     - 14
     - ``clk_core``
     - word address [15:2], input delay 5.4 ns
   * - ``reg_be``
     - in
     - 4
     - ``clk_core``
     - byte enables, input delay 5.4 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_core``
     - input delay 5.4 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_core``
     - registered, output delay 5.4 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_core``
     - registered, output delay 5.4 ns
   * - ``latch_in``
     - in
     - 2
     - async
     - two-flop synchronizer, each level held at least 24 ns
   * - ``sync_out``
     - out
     - 2
     - ``clk_core``
     - registered, output delay 5.4 ns
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - registered, active high, output delay 5.4 ns
   * - ``flash_in``
     - in
     - 140
     - ``clk_core``
     - north edge, input delay 6.0 ns
   * - ``flash_out``
     - out
     - 140
     - ``clk_core``
     - south edge, ``flash_in`` one cycle later, no reset, output delay 6.0 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, input delay 16 ns in ``shift``
   * - ``scan_in``
     - in
     - 13
     - its chain
     - 40% of the period of its clock outside
   * - ``scan_out``
     - out
     - 13
     - its chain
     - 40% of the period of its clock outside

``scan_in[7:0]`` and ``scan_out[7:0]`` belong to the ``clk_core`` chains, bit 8+N to ``rx_clkN`` and
bit 12 to ``tx_clk``. ``test_mode`` bypasses the reset synchronizers and enables all clock gates.
An idle transmitter drives TX_EN and TXD low.


Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - port
     - while in reset
   * - MII receive N
     - Frames are ignored during ``rst_rxN_n`` and ``rst_core_n``. A frame under way when the reset
       ends is dropped whole, except that a frame whose RX_DV rises in the last 100 ns of
       ``rst_core_n`` can pass intact.
   * - MII transmit
     - TX_EN and TXD are low at once during ``rst_tx_n`` and within three ``tx_clk`` cycles of
       ``rst_core_n``. A frame in flight is cut.
   * - register port
     - ``reg_ack`` stays low during ``rst_core_n``. A request held through the reset, or raised just
       after it, is sampled at the third ``clk_core`` edge after the pin is released and then
       acknowledged as usual.
   * - ``latch_in``, ``sync_out``, ``irq``
     - Latch edges are ignored and both outputs are low during ``rst_core_n``. A latch input that
       is high when the reset ends, or rises before the third ``clk_core`` edge after the pin is
       released, gives no edge.
   * - flash bus
     - not reset

A frame whose RX_DV rises 400 ns or more after any reset pin is released is processed and forwarded
intact, within 600 ns. An earlier frame is dropped whole or forwarded intact, never in part. The
receive MACs run on through ``rst_core_n``, and an asynchronous pin cannot be ignored to the
nanosecond, so a frame that rises in the last 100 ns of ``rst_core_n`` may be forwarded intact. One
that rises earlier in a reset of its port or of the core is dropped. The effect of each
reset on the rest of the block is given in the specification (Resets).


Register port
=============

The MCU raises ``reg_req`` with ``reg_we``, ``reg_addr``, ``reg_be`` and ``reg_wdata`` and holds all
of them steady up to and including the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for
one cycle, and read data on ``reg_rdata`` is valid in that cycle. The next request may start in the
cycle after ``reg_ack``, with ``reg_req`` kept high and new fields.

``reg_addr`` is a word address. Byte lane i (bits 8i+7 to 8i of ``reg_wdata`` and ``reg_rdata``)
is byte address 4 x ``reg_addr`` + i. A write changes only the lanes whose ``reg_be`` bit is set.
A read returns all four lanes, but read side effects (clearing a status bit, emptying the write
mailbox) act only on lanes whose ``reg_be`` bit is set.

Counting the cycle in which ``reg_req`` first goes high as cycle 0, a register access, or an access
that is refused without reaching a macro (every mailbox access that the mailbox's state in cycle 1
refuses), is acknowledged in cycle 2. A process memory or mailbox access goes through the arbiter to
port 0 of its macro. Granted at once, a read is acknowledged in cycle 8 and a write in cycle 6. The
arbiter can hold it for up to four cycles behind thread write-backs, so a read is acknowledged by
cycle 12 and a write by cycle 10 at the latest.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - cycle
     - ``reg_req`` and fields
     - ``reg_ack``
     - ``reg_rdata``
   * - 0
     - raised by the MCU
     - low
     -
   * - 1
     - held
     - low
     -
   * - 2
     - held
     - high (register access)
     - valid
   * - 3
     - next request or low
     - low
     -


Memory map
==========

Datagrams and the MCU share one map of byte addresses. Datagrams use the 16-bit physical address
and the MCU the byte address 4 x ``reg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - address
     - target
     - datagram
     - MCU
   * - 0x0000 to 0x0FFF
     - registers
     - as the register tables
     - as the register tables
   * - 0x1000 to 0x2FFF
     - process memory, 8 KB
     - read and write
     - read and write
   * - 0x3000 to 0x33FF
     - write mailbox, 1 KB (master to MCU)
     - write while EMPTY
     - read while FULL
   * - 0x3400 to 0x37FF
     - read mailbox, 1 KB (MCU to master)
     - read while FULL
     - write while EMPTY
   * - 0x3800 to 0xFFFF
     - none
     - no access, not counted
     - reads 0, writes ignored, acknowledged

Process memory is four banks of 512 words, interleaved by word. For a byte at offset p from 0x1000,
the bank is p[3:2], the word in the bank p[12:4] and the lane p[1:0]. A mailbox word is bits [9:2]
of the offset from its base. The mailbox rules are given under Mailboxes below.


Registers
=========

In the tables E is datagram access and P is MCU access. Addresses and bits not listed read 0 and
ignore writes. A write by a side without write access is ignored, though for a datagram it still
counts in the working counter. A write takes effect in the next cycle, so a read in the same cycle
returns the old value. Where an access that sets an event bit and one that clears it meet in one
cycle, the bit is set.

A register whose read clears an event bit is read through a copy, so that a read of several bytes
returns one value. These are AL status for datagrams and the latch stamps for both sides. The first
byte that a reader reads of such a register takes a copy of its other bytes, and the event bit
clears in that cycle. A thread's following register reads return the copy while they are of the
next bytes in address order. The MCU's next register read returns the copy when it is of the high
word of the stamp whose low word it read. Any other register read ends the reader's copy, and an
MCU read with no byte enabled takes none. A change in the cycle of the first byte or later sets the
event bit again, so the reader learns of every value it has not received.

Identity and addressing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 7 24 6 6 12 35

   * - address
     - bytes
     - name
     - E
     - P
     - reset
     - content
   * - 0x0000
     - 1
     - type
     - R
     - R
     - 0xE5
     -
   * - 0x0001
     - 1
     - revision
     - R
     - R
     - 0x01
     -
   * - 0x0004
     - 1
     - windows
     - R
     - R
     - ``WINDOWS``
     - number of mapping windows, 6 in this design
   * - 0x0006
     - 1
     - process memory
     - R
     - R
     - 0x08
     - size in KB
   * - 0x0007
     - 1
     - port descriptor
     - R
     - R
     - 0x0F
     - four MII ports
   * - 0x0010
     - 2
     - station address
     - RW
     - RW
     - 0
     - compared with ADP by FPxx and FRMW
   * - 0x0012
     - 2
     - station alias
     - RW
     - RW
     - 0
     - storage only, not used for addressing

Data link, application layer and PHY link
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 7 18 6 6 14 39

   * - address
     - bytes
     - name
     - E
     - P
     - reset
     - content
   * - 0x0100
     - 2
     - DL control
     - RW
     - RW
     - 0x0001
     - [3:0] process enable of port 3 to 0. [9+2n:8+2n] loop of port n (0 or 1 auto, 2 open,
       3 closed).
   * - 0x0110
     - 2
     - DL status
     - R
     - R
     - 0
     - [3:0] link bits as in 0x0F00, [7:4] port open
   * - 0x0120
     - 2
     - AL control
     - RW
     - R
     - 0
     - An E write of either byte sets AL event bit 0. A P read of either byte clears it.
   * - 0x0130
     - 2
     - AL status
     - R
     - RW
     - 0x0001
     - A P write of either byte sets ECAT event bit 3. An E read clears it, through a copy (above).
   * - 0x0134
     - 2
     - AL status code
     - R
     - RW
     - 0
     -
   * - 0x0F00
     - 1
     - PHY link
     - R
     - RW
     - 0
     - [3:0] link bit of each port, written by the MCU from its PHYs

A port is open when its loop field is 2, or when it is 0 or 1 (auto) and the port's link bit is set.

Events and interrupt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 7 20 6 6 12 39

   * - address
     - bytes
     - name
     - E
     - P
     - reset
     - content
   * - 0x0200
     - 2
     - ECAT event mask
     - RW
     - R
     - 0
     - selects the ECAT event bits that go into datagram IRQ fields, all bits stored
   * - 0x0204
     - 4
     - AL event mask
     - R
     - RW
     - 0
     - selects the AL event bits that drive ``irq``, all bits stored
   * - 0x0210
     - 2
     - ECAT event request
     - R
     - R
     - 0
     - [3] AL status changed
   * - 0x0220
     - 4
     - AL event request
     - R
     - R
     - 0x00000200
     - [0] AL control written, [2] any latch status bit, [3] SYNC0 status, [4] SYNC1 status,
       [8] write mailbox FULL, [9] read mailbox EMPTY

Bits 2 to 4 and 8 to 9 of the AL event request follow their sources and clear with them. ``irq`` is
high, one cycle after the cause, while any bit of the AL event request is set together with its
bit in the AL event mask.

Error counters
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 7 20 6 12 8 37

   * - address
     - bytes
     - name
     - E
     - P
     - reset
     - content
   * - 0x0300+2n
     - 2
     - RX error counter, port n
     - R
     - R, write clears
     - 0
     - [7:0] frames with a CRC, alignment or over-long error, [15:8] frames with RX_ER, each
       saturating at 255
   * - 0x0310+n
     - 1
     - TX underrun counter, port n
     - R
     - R
     - 0
     - transmit underruns and frames that did not fit in the transmit buffer, wrapping at 256

An MCU write of either byte of a port's RX error counter clears both bytes of that counter only, and
the clear wins over a count in the same cycle. All received frames count, whether their port is open
or not and whatever the thread does with it. A frame with both kinds of error counts in both fields.
The TX underrun counters are cleared by ``rst_tx_n`` and ``rst_core_n``.

Mapping windows
---------------

Window w (0 to ``WINDOWS`` - 1) occupies 16 bytes at 0x0600 + 16w. All bytes are RW for E and R
for P, and resets to 0. Bytes not listed, and windows from ``WINDOWS`` on, read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 50

   * - offset
     - bytes
     - name
     - content
   * - +0x0
     - 4
     - logical start
     - first logical byte address
   * - +0x4
     - 2
     - length
     - in bytes, 0 matches nothing
   * - +0x8
     - 2
     - physical start
     - physical address of the first byte
   * - +0xB
     - 1
     - type
     - [0] read, [1] write
   * - +0xC
     - 1
     - activate
     - [0]

Mailbox registers
-----------------

These bytes are read-only on both sides. Bytes 0x0806, 0x0807, 0x080E and 0x080F read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 7 30 15 30

   * - address
     - bytes
     - name
     - value
     - content
   * - 0x0800
     - 2
     - write mailbox start
     - 0x3000
     -
   * - 0x0802
     - 2
     - write mailbox length
     - 0x0400
     -
   * - 0x0804
     - 1
     - write mailbox control
     - 0x26
     -
   * - 0x0805
     - 1
     - write mailbox status
     - 0
     - [3] FULL
   * - 0x0808
     - 2
     - read mailbox start
     - 0x3400
     -
   * - 0x080A
     - 2
     - read mailbox length
     - 0x0400
     -
   * - 0x080C
     - 1
     - read mailbox control
     - 0x22
     -
   * - 0x080D
     - 1
     - read mailbox status
     - 0
     - [3] FULL

Distributed clocks
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 7 22 15 9 6 31

   * - address
     - bytes
     - name
     - E
     - P
     - reset
     - content
   * - 0x0900+4n
     - 4
     - receive time, port n
     - R, a write of 0x0900 latches
     - R
     - 0
     - low 32 bits of the system time at an SOF
   * - 0x0910
     - 8
     - system time
     - R (this frame's SOF time), W 0x0910 to 0x0913 (drift compare)
     - R (current)
     - 0
     -
   * - 0x0918
     - 8
     - receive time, processing unit
     - R
     - R
     - 0
     - SOF time of the frame that wrote 0x0900
   * - 0x0920
     - 8
     - system time offset
     - RW
     - RW
     - 0
     - system time = local time + offset
   * - 0x0928
     - 4
     - system time delay
     - RW
     - RW
     - 0
     -
   * - 0x092C
     - 4
     - system time difference
     - R
     - R
     - 0
     - [31] sign (1 when local time is ahead), [30:0] magnitude in ns
   * - 0x0930
     - 2
     - speed counter start
     - RW
     - RW
     - 0x1000
     - cycles between 1 ns corrections, 0 acts as 1
   * - 0x0981
     - 1
     - activation
     - RW
     - RW
     - 0
     - [0] cyclic unit on, [1] SYNC0, [2] SYNC1
   * - 0x0982
     - 2
     - pulse length
     - RW
     - RW
     - 0
     - SYNC pulse in ``clk_core`` cycles, 0 gives one cycle
   * - 0x098E
     - 1
     - SYNC0 status
     - R
     - R, read clears
     - 0
     - [0] SYNC0 pulse seen
   * - 0x098F
     - 1
     - SYNC1 status
     - R
     - R, read clears
     - 0
     - [0] SYNC1 pulse seen
   * - 0x0990
     - 8
     - start time cyclic operation
     - RW
     - RW
     - 0
     - system time of the next SYNC0
   * - 0x09A0
     - 4
     - SYNC0 cycle time
     - RW
     - RW
     - 0
     - in ns, 0 gives a single pulse
   * - 0x09A4
     - 4
     - SYNC1 cycle time
     - RW
     - RW
     - 0
     - in ns, delay of SYNC1 after its reference SYNC0 (SYNC outputs below)
   * - 0x09AE
     - 1
     - latch0 status
     - R
     - R
     - 0
     - [0] rising edge stamped, [1] falling edge stamped
   * - 0x09AF
     - 1
     - latch1 status
     - R
     - R
     - 0
     - as latch0
   * - 0x09B0
     - 8
     - latch0 rising time
     - R
     - R
     - 0
     -
   * - 0x09B8
     - 8
     - latch0 falling time
     - R
     - R
     - 0
     -
   * - 0x09C0
     - 8
     - latch1 rising time
     - R
     - R
     - 0
     -
   * - 0x09C8
     - 8
     - latch1 falling time
     - R
     - R
     - 0
     -

Local time starts at 0 when ``rst_core_n`` ends and counts 12 ns per ``clk_core`` cycle. System time
is local time plus the offset, as of the previous cycle. The SOF time of a frame is the system time
at which its thread reads the frame's SOF entry, a fixed delay after RX_DV rises plus up to 12 ns
of clock phase.

Drift compare
  A datagram write of byte 0x0913 takes the value W last written to 0x0910 to 0x0913 and computes
  diff = (W + delay) - (SOF time of this frame)[31:0] in 32 bits. The result goes to 0x092C. While
  the last diff is not zero, one cycle in every ``speed counter start`` cycles counts 13 ns (diff
  above zero) or 11 ns (diff below zero). A value S corrects a drift of up to 1/(12 S), which is
  20 ppm at the reset value.

Receive times
  A datagram write of byte 0x0900 stores the frame's SOF time in 0x0918 and its low 32 bits in the
  receive time of the frame's own port. Each of the other three ports then stores the low 32 bits
  of the SOF time of the next frame it receives, whether the port is open or not. The port's receive
  time holds the new value from the cycle after the write, and 0x0918 from the second cycle after
  it.

Latch inputs
  Each edge of ``latch_in[k]`` stores the system time of the edge, to within one cycle, in its stamp
  and sets its status bit. A later edge of the same kind overwrites the stamp. A read of a stamp,
  by either side, clears its status bit through a copy (see Registers). A datagram that reads
  several bytes of a stamp gets them from one stamp, whichever byte it starts at. The MCU reads the
  low word and then the high word as its next register read, and gets the stamp as it was at the
  low word. A read of the high word alone returns the current high word and clears the status bit
  too.

SYNC outputs
  The schedule runs while bit 0 of the activation register and either SYNC bit are set. SYNC0 comes
  in the first cycle whose system time is at or past the start time, and the start time then
  advances by the SYNC0 cycle time, so it reads back the time of the next SYNC0. With a SYNC1 cycle
  time of 0, SYNC1 comes with each SYNC0. Otherwise SYNC1 comes in the first cycle whose system time
  is at or past the nominal time of its reference SYNC0 (the start time it fired for, not the cycle
  of its pulse) plus the SYNC1 cycle time. The first SYNC0 of the schedule is a reference, and after
  each SYNC1 the next reference is the first SYNC0 in or after the cycle of that SYNC1. With a SYNC1
  cycle time at or below the SYNC0 cycle time, each SYNC0 therefore gets a SYNC1, at the latest in
  the cycle of the next SYNC0. With a longer one, SYNC1 comes that time after a SYNC0 and the next
  one that time after the first SYNC0 that follows it, so a SYNC1 cycle time of n SYNC0 cycles gives
  SYNC1 with every n-th SYNC0. ``sync_out[k]`` pulses only when its activation bit is set, for the
  pulse length, and the pulse sets the status bit. A write of the start time or the activation
  register starts the schedule again, SYNC1 included, so that a SYNC1 not yet due is dropped and the
  next SYNC0 is a reference. A start time that has already passed gives a SYNC0 in every cycle until
  the schedule catches up, so the master writes a start time ahead of system time. The pulse length
  must be shorter than the SYNC0 cycle time, and the start time is written while bit 0 of the
  activation register is clear, because a datagram writes its eight bytes one byte time apart and
  each byte restarts the schedule.


Frame processing
================

Forwarding and loop control
---------------------------

A frame received on a closed port is dropped. A frame received on open port N is sent on the first
open port in the order N+1, N+2, N+3, N (modulo 4), so with no other port open it returns on port N.
The thread reads a frame's SOF entry in the ``clk_core`` cycle that begins 116 to 128 ns after the
``rx_clk`` edge that samples RX_DV high. It takes the route from the loop state of the next cycle,
and the process enable and port claims of that cycle decide the frame as well. The route is kept
to the frame's end.

The chosen port is claimed by the thread from then until the frame has ended and the port is idle,
that is, its transmit buffer is empty and 12 byte times (the inter-frame gap) have passed since its
TX_EN fell. The same thread may take the port again for its next frame at once. A frame whose
chosen port is claimed by or still busy with another thread's frame is dropped whole, so nothing of
it is sent or executed. In a ring without loop changes this does not happen.

The transmitter adds no inter-frame gap of its own, since a hold there would delay every later frame
of a back-to-back stream. Frames from one receive port leave with the gaps they arrived with, to
within 52 ns (the variation of the delay below) plus the drift between the receive clock and
``tx_clk`` over the frame before the gap (up to 24 ns over a 1,518-byte frame at 200 ppm). On one transmit port, frames from
different receive ports leave at least 12 byte times apart.

A forwarded frame leaves with TX_EN rising 478 to 574 ns after RX_DV rose, and the delay varies by
at most 52 ns on a given board. It carries the preamble as received, with the byte boundary aligned
on the SFD (an unpaired preamble nibble is completed with a 0x5 nibble), then the frame bytes as
processed.

A processed frame that ends before b_tag + 4 leaves up to four bytes longer than it came (see FCS,
length and bad frames), and those bytes are taken from the gap behind it. If the next frame from the
same receive port follows within four byte times, the transmitter sends it after TX_EN has been low
for one ``tx_clk`` cycle. That frame leaves intact, but late by the missing part of the four bytes
and that cycle, so it can exceed the 574 ns above and the specification's 600 ns. Behind a frame
that ends at b_tag, run 012 measured delays of 806.4, 727.5, 648.6 and 569.7 ns for gaps of one to
four byte times. Ethernet senders keep a gap of 12 byte times, behind which this cannot happen.

In a chain of such frames each frame adds its own lateness to what it inherited, so the delay grows
from frame to frame, by at least one ``tx_clk`` cycle each time. The transmit buffer holds every
frame that starts up to 560 ns late, which covers two frames that end at b_tag with gaps of one
byte time, or fourteen with gaps of four byte times, and the frame after them. A frame that starts
later may not fit. Such a frame is cut short and leaves with four FCS bytes, the last one inverted,
or is dropped whole when not even its first byte fits. Either way it counts in the TX underrun
counter of its port, and so commits no mailbox hand-over. No frame leaves cut with a good FCS.

Frame layout
------------

Byte b counts from the first byte after the SFD. b0 to b5 are the destination, b6 to b11 the source
and b12 to b13 the EtherType (big-endian). A frame is processed when its EtherType is 0x88A4 and the
type field of its EtherCAT header (b14 to b15, length in [10:0], type in [15:12]) is 1. A frame
with another EtherType, or with EtherType 0x88A4 and another type, is forwarded as received, its own
FCS included, and a receive error does not change it. A frame that ends before its EtherType or
type is known (before b14, or before b16 with EtherType 0x88A4) is handled as a processed frame that
ended early: it leaves with its bytes followed by four FCS bytes, the last one inverted.

Datagrams start at b16. Each has a command (1 byte), an index (1), an address (4), a length field
(2), an IRQ field (2), the data (len bytes) and a working counter (2). The address holds ADP in
bytes 2 to 3 and ADO in bytes 4 to 5, or a 32-bit logical address in bytes 2 to 5. The length field
holds len in [10:0], the circulating bit C in bit 14 and the more bit M in bit 15. A further
datagram follows when M is set. Processing stops at the first datagram without M, or at b16 +
length, whichever comes first. The limit may fall inside a datagram. Its bytes before the limit
are processed, and every byte from b16 + length on leaves as it came, so an ADP or working counter
that the limit splits keeps its high byte.

Commands and addressing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 9 21 22

   * - code
     - command
     - addressed when
     - ADP + 1
     - data
     - WKC
   * - 0
     - NOP
     - never
     - no
     -
     -
   * - 1
     - APRD
     - ADP = 0 on arrival
     - yes
     - read
     - +1
   * - 2
     - APWR
     - ADP = 0 on arrival
     - yes
     - write
     - +1
   * - 3
     - APRW
     - ADP = 0 on arrival
     - yes
     - read old, write new
     - +1 read, +2 write
   * - 4
     - FPRD
     - ADP = station address
     - no
     - read
     - +1
   * - 5
     - FPWR
     - ADP = station address
     - no
     - write
     - +1
   * - 6
     - FPRW
     - ADP = station address
     - no
     - read old, write new
     - +1 read, +2 write
   * - 7
     - BRD
     - always
     - yes
     - read ORed into the frame
     - +1
   * - 8
     - BWR
     - always
     - yes
     - write
     - +1
   * - 9
     - BRW
     - always
     - yes
     - read ORed, write new
     - +1 read, +2 write
   * - 10
     - LRD
     - per byte, read windows
     - no
     - read
     - +1
   * - 11
     - LWR
     - per byte, write windows
     - no
     - write
     - +1
   * - 12
     - LRW
     - per byte, each direction
     - no
     - read old, write new
     - +1 read, +2 write
   * - 13
     - ARMW
     - ADP = 0 on arrival
     - yes
     - addressed node reads, others write
     - +1
   * - 14
     - FRMW
     - ADP = station address
     - no
     - addressed node reads, others write
     - +1
   * - 15 to 255
     - as NOP
     -
     - no
     -
     -

ADP + 1 means that the thread adds one to ADP (16 bits, wrapping) as the datagram passes, whether or
not the node is addressed.

Data bytes
----------

Data byte i of a datagram has the physical address ADO + i (16 bits, wrapping) or the logical
address + i (32 bits, wrapping). A read replaces the frame byte with the target byte, or ORs the
target byte into it for BRD and BRW. A write stores the incoming frame byte, which passes on
unchanged. A read-and-write command sends the old target byte on and stores the incoming byte. A
read that is refused or has no target leaves the frame byte as it came.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - physical address
     - target
     - datagram read
     - datagram write
   * - 0x0000 to 0x0FFF
     - registers
     - accepted
     - accepted, stored if E may write it
   * - 0x1000 to 0x2FFF
     - process memory
     - accepted
     - accepted
   * - 0x3000 to 0x33FF
     - write mailbox
     - no access
     - as Mailboxes below
   * - 0x3400 to 0x37FF
     - read mailbox
     - as Mailboxes below
     - no access
   * - 0x3800 to 0xFFFF
     - none
     - no access
     - no access

Datagram register accesses have these side effects: a read of AL status clears ECAT event bit 3, a
write of AL control sets AL event bit 0, a write of 0x0900 latches receive times, a write of 0x0913
starts a drift compare, and a read of a latch stamp clears its status bit. The read of a
read-and-write command has the side effects of a read, and so has the read of ARMW and FRMW on the
node that reads. A read of 0x0910 to 0x0917 returns the SOF time of the frame being processed.

Writes take effect as the frame passes. A write reaches its target by the end of its datagram, or
by the byte at b16 + length where processing stops inside it. A thread writes a process-memory word
back when it writes another word, when the datagram ends or when processing stops. A frame that
later turns out bad does not undo the writes, and only mailbox hand-overs wait for a good frame.

Logical addressing
------------------

Window w matches logical byte address L in one direction when it is active, its type bit for that
direction is set, and L minus its logical start (32 bits, wrapping) is below its length. The
physical address is then the physical start plus that difference (16 bits, wrapping). For each byte
the lowest-numbered matching read window gives the read address and the lowest-numbered matching
write window the write address, and the two may differ. A byte without a matching window in a
direction is not accessed in that direction.

The windows compare each logical byte ahead of its access. A window write applies to logical bytes
of other frames from at most six ``clk_core`` cycles after the write, and a byte within those cycles
may see the old or the new window. A datagram sees every window written by an earlier datagram of
its own frame.

Working counter
---------------

The thread adds the increment to the 16-bit working counter (wrapping) as it passes. A datagram
reads something when at least one of its bytes is accepted by a read, and writes something when at
least one is accepted by a write. The increments are in the command table. A read-and-write command
that does both adds 3. ARMW and FRMW add 1 on each node that accepts a byte.

IRQ field
---------

The thread ORs (ECAT event request AND ECAT event mask) into the IRQ field of each datagram it
processes, NOP and commands 15 to 255 included, using the values of the cycle in which the field
passes.

Process enable
--------------

DL control bit N is the process enable of thread N. At reset only port 0 is enabled, so that in a
line each node executes a frame once, on the way out. A thread whose enable is clear forwards
with the same timing and changes nothing: no ADP increment, no IRQ field, no working counter and no
access. The thread takes the enable with the route, at the frame's SOF entry. The circulating bit
below still applies to it.

Circulating bit
---------------

The circulating bit applies to a frame whose route skips port 0 while port 0 is closed in auto mode
(loop field 0 or 1 with link bit 0 clear), that is, through a node whose link toward the master is
down. In each datagram header of such a frame, a C bit that arrives clear is set. A C bit that
arrives set cuts the frame. Its bytes up to the datagram's length low byte are sent, followed by
four FCS bytes with the last one inverted, and the rest is dropped. Datagrams before the cut are
processed normally. Of the cut datagram only the ADP increment has taken place, in a thread whose
process enable is set, since ADP has already passed, and nothing after it is executed. This applies
whether or not the thread's process enable is set, because the return path of a line, where such
frames turn, runs through disabled threads.

FCS, length and bad frames
--------------------------

For a processed frame the FCS begins at b_tag = max(16 + length, 60), where length is the EtherCAT
header's length. The transmitter sends its CRC-32 over b0 to b_tag - 1 in place of the four bytes
from b_tag.

A processed frame is bad when it had a CRC, alignment, RX_ER or over-long error on receive, when it
does not end right after b_tag + 3, when it is cut by the circulating bit, or when it is aborted.
A bad frame leaves with the last of its four FCS bytes inverted, so that later nodes drop it.
A frame that ends before b_tag + 4 leaves with its bytes up to its end or up to b_tag, whichever is
first, followed by the four FCS bytes. A frame with bytes after b_tag + 3 leaves with the FCS in its
place and without the extra bytes. Receive stops at 1,530 bytes after the SFD, so a longer frame is
cut there whatever its type and has an over-long error. A transmit underrun ends the frame where the
buffer ran empty, with four FCS bytes, the last one inverted, and the rest of the frame is dropped.

Aborts and timeout
------------------

A thread aborts its frame on ``rst_rxN_n`` of its port, on ``rst_tx_n``, and when no byte of the
frame has arrived for 32 ``clk_core`` cycles (384 ns) in mid-frame, as happens when a receive clock
stops. The frame leaves with what was sent so far, followed by four FCS bytes with the last one
inverted, except under ``rst_tx_n``, which drops TX_EN at once. An aborted frame releases its port
and its mailbox, commits no hand-over, and the thread drops the rest of it.

Mailboxes
---------

The write mailbox carries one message from the master to the MCU, and the read mailbox one from the
MCU to the master. Each is EMPTY or FULL (status bit 3 at 0x0805 and 0x080D) and is handed over when
its last byte (0x33FF or 0x37FF) is accessed.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - access
     - mailbox
     - accepted when
     - last byte
   * - datagram write
     - write
     - EMPTY, not settling, and owned by this thread or, at the first byte 0x3000, owned by none
     - settling, FULL at commit
   * - datagram read
     - read
     - FULL, not settling, and owned by this thread or, at the first byte 0x3400, owned by none
     - settling, EMPTY at commit
   * - MCU read
     - write
     - FULL
     - EMPTY at once, if the lane of the last byte is enabled
   * - MCU write
     - read
     - EMPTY
     - FULL at once, if the lane of the last byte is enabled

A refused datagram access leaves the frame byte as it came and does not count. A refused MCU read
returns 0 and a refused MCU write is ignored, and both are acknowledged. The MCU cannot write the
write mailbox or read the read mailbox.

A thread becomes the owner with an accepted datagram access to the mailbox's first byte (0x3000 or
0x3400). A refused access takes no ownership, and an access to any other byte by a thread that does
not own the mailbox is refused. A master writes and reads a mailbox from its first byte, so a
mailbox datagram is either taken whole or refused whole. While settling, all datagram accesses to
the mailbox are refused, the owner's included. The hand-over waits until the owner's frame has
left its transmit port, whichever port that is. It is committed 24 to 48 ns after the ``tx_clk``
edge at which TX_EN falls at the end of that frame, if the frame was good (no receive error, right
length, not cut or aborted) and left whole, that is, with its four FCS bytes and the last one not
inverted by an underrun. Otherwise it is dropped and the state stays as it was. Ownership ends at
the commit or the drop, or at the frame's end when the last byte was not reached. While settling,
the MCU sees the state from before.

A ``rst_tx_n`` that comes before that ``tx_clk`` edge cuts the frame on TXD and drops the
hand-over. One that comes after the edge leaves the hand-over to commit, since the master
has received the frame whole with its working counter incremented.

``rst_core_n`` leaves both mailboxes EMPTY with no owner and nothing pending. ``rst_tx_n`` drops
the pending hand-overs whose frames have not left whole.


Contention and ordering
=======================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two threads on one process-memory word
     - Each thread reads the word once, at its first byte, and writes it back once, with the mask of
       the bytes it wrote. A read therefore sees the whole word either before or after another
       thread's write-back, never part of one. Two write-backs are applied in arbiter order, and a
       byte written by both keeps the later value. Which thread comes first is free. Across
       several words the order is free too, so a datagram can read some words old and others new.
       A thread always reads its own earlier writes.
   * - thread and MCU on one process-memory word
     - The MCU's access is one word on macro port 0 and is ordered against thread write-backs by
       the arbiter, so an MCU read returns the word wholly before or wholly after a write-back. Of
       two writes the later keeps each byte both wrote. A thread read sees an MCU write that reached
       the macro in or before the cycle of the read. The order is free.
   * - thread and MCU on one register byte
     - A read in the cycle of a write returns the old value. A write by a datagram and one by the
       MCU in the same cycle leave the MCU's value. Two threads writing one byte in a cycle leave
       the lowest-numbered thread's value. An event bit that is set and cleared in the same cycle
       is set. A counter that is cleared and counted in the same cycle is cleared.
   * - port-0 write and port-1 read of one word in one cycle
     - The read returns the written bytes in the lanes of the write mask and the old bytes in the
       others.
   * - two threads on one mailbox
     - The first thread with an accepted access to the first byte owns the mailbox, and if two reach
       it in the same cycle the lower-numbered thread does. Accesses by the other thread are
       refused, without data or count, until ownership ends. Once the last byte is reached, all
       accesses are refused until the commit or drop, so a second message cannot mix into the first.
   * - MCU and datagram on one mailbox
     - The state decides, and the two sides are not allowed on a mailbox in the same state. A
       change made by the MCU applies from the next cycle, so a datagram access in the same cycle
       sees the old state, and so does an MCU access in the cycle of a commit.
   * - loop change against a frame in flight
     - A frame keeps the route it took at its SOF. A change of DL control or of a link bit applies
       to frames whose SOF entry is read from the next cycle on. A frame whose new route meets a
       port still claimed by another thread is dropped whole. Closing the loop of the port a frame
       is arriving on does not stop that frame.
   * - two threads asking for one port in one cycle
     - The lower-numbered thread gets it, and the other drops its frame whole.
   * - register written by datagram and MCU in one cycle
     - The MCU's write is applied last, byte by byte, so bytes written by both keep the MCU's value
       and bytes written by one keep that one's value.
   * - MCU read of a 64-bit time
     - The two word reads of system time, of a receive time of the processing unit or of the start
       time are separate accesses, so a time that changes between them can be read torn. The MCU
       reads the high word before and after the low word and repeats when they differ. A latch
       stamp is read low word first, with the high word as the next register read, and returns
       one stamp (see Latch inputs).
