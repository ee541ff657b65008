# esc: EtherCAT frame-processing core in sky130hd

`esc` is the frame-processing core of a four-port EtherCAT (IEC 61158 Type 12) slave controller,
in sky130hd at 83.33 MHz. Frames arrive on four MII ports and are processed on the fly by one
datagram thread per port, against an 8 KB process memory in four SRAM banks, two mailbox SRAMs
and the register file, and leave on the next open port. The application MCU reaches the same
memories and registers through a 32-bit register port. A distributed-clock unit keeps system
time, stamps latch edges and drives two SYNC outputs, and the MCU's 140-bit flash bus passes
through with one register stage.

![routed layout, met1 to met4](runs/esc_routed_037.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip that places the block
are in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. Release 1.0 (tag `v1.0`, notes in [doc/release-1.0.rst](doc/release-1.0.rst))
went out from run 022, one `make signoff` from a clean checkout with an empty build: `SIGNOFF
OPEN`, setup -0.993 ns at ss on the threads' register read, 99 slew and 5 capacitance pins at ss.
The RTL was frozen at fd415b7. Every change since is listed in the plan's RTL freeze section with
its reason. The bench passes with 99.4% line and 98.7% branch coverage (`make ci` on 2324271).

The last sign-off run is run 037: `make signoff` at 10 threads on 2f28418 from the final stage,
on the stages of run 036 up to the new size stage. Run 037 ended `SIGNOFF FAIL` with 27 checks
passed, among them routing, DRC, LVS, antenna, the power grid, static IR drop, crossings,
equivalence, gate simulation and clock slew. Setup and hold are met at every corner in both modes:
setup +0.034 ns at ss, with no failing endpoint, and hold +0.084 ns. The slack check failed only because signoff/pending
still held a row for setup, and the sign-off command asks for a row under which nothing fails to
be removed; the row is removed here, so the check has not yet passed in a run. Electrical is open:
4 pins at ss are over the slew limit, none is over capacitance, and none is at tt or ff. Our clock
report fails on `clk_core` insertion, 4.441 ns against 3.5 ns; skew is 0.503 ns. Every open item
stands in [signoff/pending](signoff/pending) with its figure, and the run records are in
[runs/](runs/README.rst).

The layout has the RTL as it is, with a3e22be's mend (a thread writes its pending process-memory
word back once processing has stopped at b16 + length), as a functional ECO. The layout stages
synthesize the RTL as it stood before a3e22be (flow/eco/flush_at_limit.base.patch, which gives
run 033's netlist byte for byte), and the patch stage (flow/eco/flush_at_limit.tcl) adds an
and2b_1 and an or2_1 in front of each thread's `mem_flush` flop on the routed database. Sign-off
takes build/flow/1_synth_rtl.v, the synthesis of the RTL as it is, as the synthesized netlist, and
its equivalence, rtl and gate-simulation checks pass on the patched layout in runs 035 and 037. A run from
the RTL as it is, with `FLOW_BASE_PATCH` and `FLOW_FUNCTIONAL_ECO` empty, needs neither file.

The size stage (2f28418) sizes up cells on the paths that still fail setup, on the drive stage's
last extraction, and adds no cell. In run 036 it sized up 26 cells, and setup went from -0.113 ns
(run 035's sign-off) to +0.034 ns (run 037's). A first version that also swapped pins read
-0.24 ns on its own extraction (runs/036).

The picture shows met1 to met4 of the GDS of run 037: the port strip on the west edge, the flash
column beside it, SRAM rows north and south, and the central band between them, with the threads,
windows and arbiter in its west part and the DC unit, register file and host port at its east end.

`WINDOWS` is 6. The first synthesis gave 64,607 cells at eight windows against about 39,000
planned, so six, the count in the allowed range nearest the plan, was chosen. Synthesis by unit
gave 46,746 cells with the lookahead mapping (run 008). With the prefix mapping, the read
registers, the mends of run 030, the changes of run 031 and a3e22be, sign-off counts 51,083 cells
in build/flow/1_synth_rtl.v (run 035).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| forwarding rate, workload | at least 99.9 Mb/s | 99.997 Mb/s | signoff bench, 037 (2f28418) |
| pin-to-pin delay, workload | at most 600 ns | 535.1 ns | signoff bench, 037 (2f28418) |
| pin-to-pin delay spread | at most 60 ns | 39.1 ns | signoff bench, 037 (2f28418) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff mutants in `make ci` on 2324271 (the RTL and bench of a3e22be) |
| coverage, lines and branches | at least 90% each | 99.4%, 98.7% | signoff coverage in `make ci` on 2324271 |
| setup at ss, both modes | met | met, +0.034 ns (func at ss), no failing endpoint; the check failed on signoff/pending's row for setup, removed since | signoff slack, 037 (2f28418) |
| hold at ff, both modes | met | met, +0.084 ns, outputs included | signoff slack, 037 (2f28418) |
| slew, capacitance | within the Liberty and design limits | **missed**: 4 slew pins at ss, worst 0.883 ns at `u_arbiter._09059_/Y` and `wire8441/A`; none over capacitance; none at tt or ff | signoff electrical, 037 (2f28418) |
| antennas | no net over the rule | met | signoff antenna, 037 (2f28418) |
| clk_core insertion delay and skew | at most 3.5 ns and 0.6 ns | **missed** insertion: 4.441 ns at ss on extracted parasitics; skew met, 0.503 ns | clock report on the final database, 037 (2f28418) |
| port clock insertion delay and skew | at most 3.0 ns and 0.5 ns | at most 1.635 ns; skew at most 0.324 ns on the rx clocks and 0.230 ns on tx_clk at ss | clock report on the final database, 037 (2f28418) |
| clock slew at tt | at most 150 ps | 134.4 ps at worst | signoff clocks, 037 (2f28418) |
| Gray bus skew, launch to capture | at most 1.5 ns, 8 ns | at most 1.071 ns and 6.360 ns at ss, all 16 buses | Gray report on the final database, 037 (2f28418) |
| global routing overflow | none | **missed**: 628 tracks (met1 180, met2 45, met3 382, met4 21); detailed routing converged despite it | make grt, 031 (314d992) |
| detailed routing | no markers | none after the size stage (0 after the route, the patch stage, the touch-up, the straighten and the drive stage) | signoff routing, 037 (2f28418) |
| static IR drop | at most 3% per rail | 0.282% (5.07 mV), at tt with the workload's activity; the SRAMs' share rests on their typical view | signoff ir, 037 (2f28418) |
| power at tt | none | 95.0 mW (estimate; the SRAMs have a typical view only) | signoff power, 037 (2f28418) |
| DRC and LVS | clean | clean | signoff drc and lvs, 037 (2f28418) |
| synthesized cells | at most 117,000 (1.5 x 78,000) | 51,083 | signoff size, 037 (2f28418) |
| die and core | freeze outline, 4,450,000 to 4,460,000 um2 | die 2,572.32 x 1,732.64 um (4,456,905 um2), fixed in the floorplan; core 2,531.84 x 1,689.12 um, 56.9% of it in cells and macros after routing | make reports, 035 (80fe823) |

## Known weaknesses

These were found by reasoning or by probes and are not mended. None of them fails a check.

- Mutant 110 of the control set (rtl/dg_thread.sv:472, the tag-position condition of
  `decode_command` stuck at 0) survives run 031's draw, and we found no bench case that can catch
  it. It changes `decode_command` only while a tagged frame is still in a datagram header at the
  tag position and that position is not the end of the datagram region. The tag position is never
  before that end, and the thread stops parsing there, so the state does not arise. A k-induction
  proof of this on `dg_thread` alone (SymbiYosys, all inputs free, clock gates modelled as enables)
  passed at depth 4. It was run outside the repository and is not kept. The sign-off command's own
  equivalence proof of the mutant did not finish within its time, so the mutant counts as a
  survivor.
- The bench's checker flags a preamble-only fragment that the transmit buffer's room check cuts,
  unless a reset is near, although the interface allows one. The late-chain case is arranged so that
  none arises.
- The transmit buffer holds any frame up to 560 ns late, a bound derived by hand from the entry
  count. The bench checks it with short frames only. A probe outside the bench saw at most 12 of the
  13 allowed entries held for 1,518-byte frames at 200 ppm. Frames between 560 and about 880 ns late
  may or may not be cut, depending on the clock phases.
- A mailbox hand-over waits for its transmit port's report without a time limit. If tx_clk stops,
  the mailbox stays settling until rst_tx_n or rst_core_n.
- The two flops of each transmitter that report a frame sent (sent_toggle, sent_whole) have no
  reset of their own. They are cleared by the core side's reset request, so they rely on tx_clk
  running during rst_core_n, as the pointer chains do.
- A frame that underruns after its end entry has been read (sent_whole low) has no bench case.
- A thread's read copy of a stamp lasts until its next register read. A master that reads one stamp
  over two datagrams, with no other register read between, gets the second part from the older
  copy. The value is consistent and no event is lost.
- Multi-byte registers that do not clear on read can still be read torn by a datagram: 0x0990,
  which advances at each SYNC0, 0x0900 to 0x090F and 0x0918, which change when another thread
  writes 0x0900, and 0x092C.
- The dc run's older SYNC0 count check fails with `+period_ns=13`, on fc324cc too. The bench runs
  at 12 ns.
- Reference frames 200 and 201 in tests/cases are no longer compared by the bench.
- The contention run's two cases of a write cut at b16 + length (a3e22be) are caught only by the
  MCU's read of the word afterwards: the frames leave alike with and without the mend. In the case
  with the limit at b64, the second port's working counter falls 147 ns after the limit byte and
  172 ns before the first frame's end at seed 1; seeds 2 to 6 were run by hand only, with 120 to
  156 ns on each side. The reference model has no case of these frames, so their expected output
  comes from the bench alone.
- The bench's runs took 38.7 s together in `make mutants` on a3e22be and 50.7 s in `make ci` on
  2324271, both beside layout runs; over 40 s the sign-off command notes that gate simulation and
  mutants slow down.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `esc` |
| tb/ | self-checking top-level testbench (`esc_tb`), ten runs by `+test=NAME` |
| tests/cases/ | bench case scripts, generated by `model/gen_cases.py` from the reference model |
| model/ | Python reference model, case generator, Murphi models of the mailbox hand-over |
| constraints/ | SDC for the functional (`func`) and scan shift (`shift`) modes |
| flow/ | synthesis settings and our own OpenROAD stages, floorplan check; flow/eco/ the functional ECO of a3e22be (the RTL patch back to the layout's RTL, and the patch stage's script) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, design review, protocol models, integration notes, release notes |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3.11, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and
sky130_sram_macros). `make model` also needs Debian's `rumur`.

## Commands

The test command, run by CI on every landing:

    make ci

It checks the reference model and that the committed cases are current, runs the flow through
global placement, checks the grid's feed points in signoff/esc.toml against the floorplan, runs
`signoff` on the RTL (lock, design, bench, coverage, mutants) and `signoff --early` on the placed
database, and holds the placed design to the floorplan and scan targets. It took about 13
minutes on the machine of run 020, 7 of them in synthesis with the prefix mapping. The steps run one at a time: with two
jobs, ABC aborted on two window units while the mutants run went on beside synthesis (the
missing file was ABC's own output in its temporary folder), which it never did alone.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make touchup`, `make straighten`, `make drive`, `make size`, `make final` | the flow up to that stage (`eco` runs two passes, each on an extraction of its input, the first a target of its own, build/flow/5_eco_1.odb, so that a build stopped in the second pass resumes there: it delays the clock of the register file's read flops (useful skew), gives each load of a gate that tie cells make constant a tie cell of its own, repairs slew, capacitance and timing, puts in antenna diodes and routes what it changed and the nets at the last route's violations, giving a net that the reroute detours its routed guides back or guides over its pins' box; `touchup` moves a cell at each routing violation left after the ECO stage along its row and routes its nets again; `straighten` puts the repeater chains of the paths within 0.1 ns of failing (up to 20 paths to each endpoint), where they stand on a detour, back on an L between their ends with one repeater for each 600 um, and routes their nets again; `drive` gives each net still over the slew limit on a new extraction the strongest driver of its kind, or a buffer half way to a few distant loads or half way along its route to the farthest load, and routes what changed; `size` sizes up cells on the paths that still fail setup on the drive stage's last extraction, adding no cell, and routes the nets of the cells that changed or moved; `final` ends with the GDS); a stage reruns only when the content of its inputs changed |
| `make patch` | the functional ECO between the route and the ECO stage: `FLOW_BASE_PATCH` (flow/eco/flush_at_limit.base.patch) takes the RTL back to the state that the layout stages synthesize, and `FLOW_FUNCTIONAL_ECO` (flow/eco/flush_at_limit.tcl) brings the routed database to the RTL as it is; `make synth` also synthesizes the RTL as it is into build/flow/1_synth_rtl.v, the netlist that `signoff` takes as the synthesized one. With both variables empty on make's command line the layout is built from the RTL as it is, with no patch stage |
| `make bench` | `signoff` design and bench checks |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | Murphi models of the mailbox hand-over (outside CI) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, timing and crossing report per clock, in build/handoff/ |
| `make handoff-check` | reads the hand-off views back: the LEF with each Liberty in a top that places the block as a macro, each SDC on the hand-off netlist; `make handoff-check-faults` plants a fault in each and expects it to fail |
| `make reports` | own reports on a database: clock insertion delay and skew, Gray bus skew and launch to capture, utilization; `make reports-faults` plants a fault in each and expects it to fail |
| `make gates` | scan shift through all 13 chains and a four-state Icarus run of the final netlist, each also on a broken copy that must fail |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/esc.toml` (both modes, every corner) and the own checks; fails at the end if any of them failed |
| `FLOW_ROUTE_ROUNDS=N FLOW_ANTENNA_ROUNDS=N FLOW_ECO_ROUNDS=N FLOW_ECO_ANTENNA_ROUNDS=N` | on make's command line: the last detailed-routing round of the route, antenna and ECO stages (20, 0 and 20 by default; antenna diodes go in at global routing, in the grt target's second stage), and the ECO stage's rounds of antenna repair on the routed layout (5 by default; the first shares the ECO's reroute, and each further round routes again); `FLOW_ECO_ROUNDS=none` skips the ECO stage. the touch-up stage routes for up to the route's rounds. Runs 020 to 022 used 20, 0, 10 and 3 with `NUM_CORES=14 SIGNOFF_JOBS=8`, run 025 the same rounds with `NUM_CORES=8 SIGNOFF_JOBS=8`, runs 030 and 031 with `NUM_CORES=10 SIGNOFF_JOBS=8` |

Build results go to build/, which may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views of the final database (`HANDOFF_ODB`, build/flow/6_final.odb by
default) to build/handoff/ (`HANDOFF_DIR`), with its logs in build/handoff/work/. The corners are
ss (`ss_100C_1v60`, max RC), ff (`ff_n40C_1v95`, min RC) and tt (`tt_025C_1v80`, nominal RC), and
the SRAMs have their typical view in every corner.

| file | view |
|---|---|
| esc.gds | layout with the cells and SRAMs merged, the flow's GDS |
| esc.lef | abstract: signal pins on met2 and met3 at the edges, VDD and VSS straps on met5, obstructions |
| esc.v, esc_pg.v | netlist, without supplies, fill, taps and decaps, and with supplies |
| esc_ss.lib, esc_ff.lib, esc_tt.lib | timing model of the functional mode, one per corner |
| esc_ss.spef, esc_ff.spef, esc_tt.spef | parasitics extracted by OpenRCX, one per corner |
| esc_func.sdc, esc_shift.sdc | mode constraints as the timer reads them after the clock tree |
| esc_timing.rpt | timing and crossings per clock, both modes at ss and ff |

`make handoff-check` reads the LEF and Liberty views and the SDC back from `HANDOFF_CHECK_DIR`
(build/handoff by default) and writes its logs to its check/ folder. It does not build the views,
so a missing view fails. The chip-side use of the views is described in
[doc/integration.rst](doc/integration.rst).
