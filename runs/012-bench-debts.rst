===================================
Run 012: bench cases left open
===================================

``signoff run signoff/esc.toml -j 3 --only lock,design,bench,coverage,mutants --out
build/signoff/mutants`` on 16313c5, first as it stands and last with the bench changes below, on the
files as they are delivered. The RTL is the frozen fd415b7. Of the runs in between, one was stopped
because a case file was rewritten under it, and one passed with the same figures on an earlier
state of these changes.

Model counterexamples
=====================

Run 005 had already turned B3 (owner's frame made bad by RX_ER), the second part of B7 and P3 to
P7 into directed cases of the mailbox and contention runs. Three things were still missing. B3 was
never run with the owner cut before its last byte, which is the model's own counterexample: the
mailbox then has no owner while a second port is in the middle of its datagram. B4, the R5 window,
had no case at all, and P1 was left to the RTL assertions. The timed cases were also checked only
against the bench's own reading of the interface, never against the reference model.

The mailbox run now cuts port 1's owning frame with a ``rst_rx1_n`` pulse at its byte 200, while
port 0 is at byte 100, inside its tail datagram. Port 0's datagrams leave unchanged, port 1's frame
leaves cut with a bad FCS, the mailbox stays EMPTY and a later FPWR is read back whole. For B4 the
run pulses ``rst_tx_n`` for 80 ns from 5 to 25 ns after the owning frame's TX_EN fell, on the read
and on the write mailbox, and checks that the frame left whole with its working counter incremented,
that the hand-over was dropped and that the retry gets the same message::

    306574.0 ns: rst_tx_n 21.2 ns after TX_EN of tx1 fell, 561.0 ns after RX_DV fell
    424857.0 ns: rst_tx_n 15.6 ns after TX_EN of tx1 fell, 555.0 ns after RX_DV fell
    1000330.2 ns: rst_rx1_n at byte 200.8 of rx1 send 3, byte 100.8 of rx0 send 34

For P1 the contention run plays its case file a second time with every receive clock at +100 ppm,
the shortest byte spacing the ports allow. The bench cannot see a thread's ``rx_valid``, and the RTL
is frozen, so the spacing itself is checked only by the ``dg_thread`` assertion that a logical data
byte's address stood for five cycles, which holds the five-cycle spacing for logical bytes. The
spacing of other bytes stays unchecked.

``model/gen_cases.py`` now writes tests/cases/frames.hex, 96 frames as the reference model sends them
for the timed cases: both B3 cases, B4, B7, P4, the LRW cases of P5 and P6, P7 and the short
frames below. The bench compares its own expected frame with the model's before it compares the
design's output with it. On a copy with one byte of frame 301 changed the errors run fails::

    BENCH FAIL 185130.0 ns: frame ending at its FCS position: bench expects 02 at byte 30, the reference model 03 (frame 301)

Weaknesses
==========

The R5 window is accepted. The interface (Mailboxes) now says that a ``rst_tx_n`` after the frame
has left whole and before the commit drops the hand-over, and B4 shows it. It stays a weakness.

A processed frame that ends at b_tag leaves four bytes longer than it came. The errors run now sends
such a frame with the next one 1 to 5 byte times behind it. The next frame always leaves intact,
after TX_EN has been low for one ``tx_clk`` cycle, and its delay grows by the missing gap:

.. list-table::
   :header-rows: 1

   * - gap on RX (byte times)
     - TX_EN low between the frames
     - delay of the next frame
   * - 1
     - 40 ns
     - 806.4 ns
   * - 2
     - 40 ns
     - 727.5 ns
   * - 3
     - 40 ns
     - 648.6 ns
   * - 4
     - 40 ns
     - 569.7 ns
   * - 5
     - 80 ns
     - 530.8 ns

The interface (Forwarding and loop control) states this. Below four byte times the delay breaks the
600 ns requirement, so it stays a weakness, although no Ethernet sender keeps so short a gap.

For a masked port-0 write that meets a port-1 read of the same word, the kit's model of
``sky130_sram_2kbyte_1rw1r_32x512_8`` was run alone with tb/sram_collision_tb.sv, once for every
one of the 16 masks, in Icarus Verilog 13.0 and in Verilator 5.046::

    python3 -B -c "import sys; sys.path.insert(0, 'tb/gates'); import sram_models; sram_models.write('build/sram/models')"
    (echo '`timescale 1ns/1ps'; cat build/sram/models/sky130_sram_2kbyte_1rw1r_32x512_8.v) > build/sram/sram_ns.v
    iverilog -g2012 -s sram_collision_tb -o build/sram/collision.vvp build/sram/sram_ns.v tb/sram_collision_tb.sv
    vvp -n build/sram/collision.vvp

Verilator ran ``verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module
sram_collision_tb`` on the kit's file behind the same timescale line. In both simulators the lanes
outside the mask read the stored bytes, the word holds the write whole
afterwards, and the model prints ``WARNING: Writing and reading addr0=... simultaneously!``. The
written lanes differ: Icarus returns them new (32 of 32 lanes), Verilator old (32 of 32), because
the model writes and reads the array in two processes on the same falling edge. The model is
behavioural and cannot show what the silicon does; the arbiter forwards the written lanes, so the
design does not depend on their order. On a copy of the model that writes lane 1 whatever the mask,
the standalone bench ends ``FAIL: 16 errors``. The contention run now also sweeps a masked MCU write
(``reg_be`` 0101) over a four-byte FPRD of the word::

    546598.0 ns: FPRDs against MCU writes with byte enables 0101 a cycle later each: nnnnnnoooooo

Every frame returned the old word or the word with only lanes 0 and 2 new. The behaviour is stated
in the interface (Contention and ordering) and stays open for the silicon macro (Mailbox hand-over
protocol, Decisions, item 10).

Mutants
=======

The first and the last run left the same three survivors as run 005, and none of them has a test,
because none can change what the pins show under inputs that the specification allows.

- ``dg_thread.sv:463``, ``sfd_seen`` read as 0 in the EOF branch (thread 1). It changes the flag
  only in the cycle after an EOF is taken. A frame can start only from ``route_req``, which needs
  the thread's port claim released and its pipeline empty, so no byte is taken in that cycle and
  the flag is rewritten before it is read. The mutant is equivalent, but the sign-off's proof did
  not decide it within its limit.
- ``dg_thread.sv:493``, the FCS-tag test dropped from the cone of ``decode_command`` (thread 0).
  It can raise ``decode_command`` only at b_tag, in a frame whose last datagram has M set. Its one
  use is to drop the held word, and nothing reads that word before the next datagram's command
  byte drops it again. Equivalent as well.
- ``reset_sync.sv:20``, the ``test_mode`` select inverted in ``rst_rx3_n``'s synchronizer. In
  functional mode it releases the receive side of port 3 at the pin instead of two ``rx_clk3``
  edges later. That matters only for a frame whose RX_DV rises within about 80 ns after the
  release, which the interface lets be dropped whole or forwarded intact. In test mode every clock
  gate is open, so the buffer entries load on every edge, and the interface says nothing of frames
  in that mode. A test needs the interface to say which way such a frame goes, and that is a
  specification decision.

.. list-table::
   :header-rows: 1

   * - figure
     - 16313c5 as it stands
     - with this record's bench
   * - bench runs passing
     - 10 of 10
     - 10 of 10
   * - ``rtl_simulation_s`` (40 s at most)
     - 34.9 s
     - 38.4 s
   * - simulated time of all ten runs
     - 5,256 us
     - 5,351 us
   * - coverage, lines and branches
     - 99.316%, 98.401%
     - 99.316%, 98.579%
   * - mutants caught, all modules
     - 29 of 30 (one set aside)
     - 29 of 30 (one set aside)
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - workload forward rate, latency max, spread
     - 99.997 Mb/s, 536.9 ns, 40.5 ns
     - unchanged

``rtl_simulation_s`` is the sum of the runs' wall-clock times, and the machine carried a load of
about 5 from other jobs during the first run and 8 to 13 during the last, which accounts for most
of the rise; the simulated time grew by 1.8%. To pay for the new cases, the resets run waits 10 us
after each reset episode instead of 20 us, still more than the 7 us that the two frames after each
release take to leave TXD. The contention run grew from 351 to 547 us, the mailbox run from 1,094
to 1,224 us and the errors run from 277 to 352 us, and the resets run shrank from 1,037 to 731 us.
The margin to the 40 s is small on a loaded machine.

Not checked
===========

- ``lock`` fails in both runs: the locked limits file has gained a die-area goal that
  signoff/esc.limits.toml of 16313c5 does not have. That file is not part of this work.
- The gate-level runs (``gatesim``) were not run with the new bench; ``make signoff`` runs them.
- ``make model`` was not rerun; its figures are those in the protocol document.
- The five-cycle byte spacing of P1 for bytes other than logical data bytes, the hold of 100,000
  byte times of R7, and the worst-case phases and held read of R3.
- What the silicon macro returns in the lanes outside a port-0 write mask during a port-1 read.
