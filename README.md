# esc: EtherCAT frame-processing core in sky130hd

`esc` is the frame-processing core of a four-port EtherCAT (IEC 61158 Type 12) slave controller,
in sky130hd at 83.33 MHz. Frames arrive on four MII ports and are processed on the fly by one
datagram thread per port, against an 8 KB process memory in four SRAM banks, two mailbox SRAMs
and the register file, and leave on the next open port. The application MCU reaches the same
memories and registers through a 32-bit register port. A distributed-clock unit keeps system
time, stamps latch edges and drives two SYNC outputs, and the MCU's 140-bit flash bus passes
through with one register stage.

![routed layout, met1 to met4](runs/esc_routed_029.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip that places the block
are in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. Release 1.0 (tag `v1.0`, notes in [doc/release-1.0.rst](doc/release-1.0.rst))
went out from run 022, one `make signoff` from a clean checkout with an empty build: `SIGNOFF
OPEN`, setup -0.993 ns at ss on the threads' register read, 99 slew and 5 capacitance pins at ss.
The RTL was frozen at fd415b7; one change since, listed in the plan's RTL freeze section with its
reason, registers the DC unit's read byte apart from the other units' (037d917). The bench passes
with 99.3% line and 98.6% branch coverage.

Main's stage inputs are those of run 029d (c19e5eb): run 028, one `make signoff` from an empty
build at 8 threads (162 minutes), up to the ECO stage, then the touch-up stage of c19e5eb and
`make signoff` at 7 threads. It ended `SIGNOFF FAIL`: 26 checks pass, among them routing, DRC,
LVS, the power grid, static IR drop, clock slew and hold in both modes. Antenna failed only
because its pending row had nothing left under it (no net over the rule); the row is removed.
Slack and electrical are open: setup at ss misses by 0.227 ns on the bank[1] read over the
SRAM's port 1 (10 of 16,393 endpoints, TNS -0.914 ns), and 14 pins at ss are over the slew
limit, none over capacitance. Our clock report fails on `clk_core` insertion, 4.684 ns against
3.5 ns; skew is 0.397 ns. Every open item stands in [signoff/pending](signoff/pending) with its
figure, and the run records are in [runs/](runs/README.rst) (runs/028 for this session's runs).

Since run 025:
- The DC unit takes the processing unit's receive time one cycle after the 0x0900 write
  (bc9cb20, listed in the plan's RTL freeze section): none of run 025's 26 unit-time misses is
  left.
- A clock trunk level's repeaters are counted from the wire behind one driver: no trunk pin is
  over the slew limit, and insertion fell from 5.403 to 4.684 ns.
- The touch-up stage routes two-pin nets at shorts against a macro, and two-pin nets into pins
  over the slew limit, again within L-shaped guides that cross no macro, and runs up to six
  antenna rounds on what the ECO stage leaves. From run 028's ECO database it took the routing
  violations from 41 to 0, slack from -0.920 to -0.227 ns and the slew pins from 29 to 14.

The picture shows met1 to met4 of the GDS of run 029d: the port strip on the west edge, the flash
column beside it, SRAM rows north and south, and the central band between them, with the threads,
windows and arbiter in its west part and the DC unit, register file and host port at its east end.

`WINDOWS` is 6. The first synthesis gave 64,607 cells at eight windows against about 39,000
planned, so six, the count in the allowed range nearest the plan, was chosen. Synthesis by unit
gave 46,746 cells with the lookahead mapping (run 008) and gives 46,935 with the prefix mapping
and the read registers (run 028).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| forwarding rate, workload | at least 99.9 Mb/s | 99.997 Mb/s | signoff bench, 029d (c19e5eb) |
| pin-to-pin delay, workload | at most 600 ns | 536.9 ns | signoff bench, 029d (c19e5eb) |
| pin-to-pin delay spread | at most 60 ns | 40.5 ns | signoff bench, 029d (c19e5eb) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, 029d (c19e5eb) |
| coverage, lines and branches | at least 90% each | 99.3%, 98.6% | signoff coverage, 029d (c19e5eb) |
| setup at ss, both modes | met | **missed**: -0.227 ns (func, `bank[1]` SRAM `dout1[1]` to `u_arbiter.bank_read[1].word[1]`, 10 of 16,393 endpoints, TNS -0.914 ns) | signoff slack, 029d (c19e5eb) |
| hold at ff, both modes | met | met, +0.088 ns, outputs included | signoff slack, 029d (c19e5eb) |
| slew, capacitance | within the Liberty and design limits | **missed**: 14 slew pins at ss, worst 2.234 ns at `wire14362/A`; none over capacitance; 1 slew pin at tt, 1 at ff | signoff electrical, 029d (c19e5eb) |
| antennas | no net over the rule | met: no net over the rule (the check failed only on its stale pending row) | signoff antenna, 029d (c19e5eb) |
| clk_core insertion delay and skew | at most 3.5 ns and 0.6 ns | **missed** insertion: 4.684 ns at ss on extracted parasitics; skew met, 0.397 ns | make reports, 029d (c19e5eb) |
| port clock insertion delay and skew | at most 3.0 ns and 0.5 ns | at most 1.777 ns; skew at most 0.337 ns on the rx clocks and 0.164 ns on tx_clk at ss | make reports, 025 (5eb3f6d) |
| clock slew at tt | at most 150 ps | 122.4 ps at worst | signoff clocks, 029d (c19e5eb) |
| Gray bus skew, launch to capture | at most 1.5 ns, 8 ns | at most 1.037 ns and 7.132 ns at ss, all 16 buses | make reports, 025 (5eb3f6d) |
| global routing overflow | none | **missed**: 369 tracks (met1 84, met2 72, met3 189, met4 24); detailed routing converged despite it | make grt, 028 (15d639d) |
| detailed routing | no markers | none after the touch-up stage (41 after the ECO stage) | signoff routing, make touchup, 029d (c19e5eb) |
| static IR drop | at most 3% per rail | 0.278% (5.0 mV), at tt with the workload's activity; the SRAMs' share rests on their typical view | signoff ir, 029d (c19e5eb) |
| power at tt | none | 91.0 mW (estimate; the SRAMs have a typical view only) | signoff power, 029d (c19e5eb) |
| DRC and LVS | clean | clean | signoff drc and lvs, 029d (c19e5eb) |
| synthesized cells | at most 117,000 (1.5 x 78,000) | 46,935 | signoff size, 029d (c19e5eb) |
| die and core | freeze outline, 4,450,000 to 4,460,000 um2 | die 2,572.32 x 1,732.64 um (4,456,905 um2), fixed in the floorplan; core 2,531.84 x 1,689.12 um, 55.0% of it in cells and macros after routing (73,384 cells) | make reports, 029d (c19e5eb) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `esc` |
| tb/ | self-checking top-level testbench (`esc_tb`), ten runs by `+test=NAME` |
| tests/cases/ | bench case scripts, generated by `model/gen_cases.py` from the reference model |
| model/ | Python reference model, case generator, Murphi models of the mailbox hand-over |
| constraints/ | SDC for the functional (`func`) and scan shift (`shift`) modes |
| flow/ | synthesis settings and our own OpenROAD stages, floorplan check |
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
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make touchup`, `make final` | the flow up to that stage (`eco` runs two passes, each on an extraction of its input: it delays the clock of the register file's read flops (useful skew), gives each load of a gate that tie cells make constant a tie cell of its own, repairs slew, capacitance and timing, puts in antenna diodes and routes what it changed and the nets at the last route's violations, giving a net that the reroute detours its routed guides back or guides over its pins' box; `touchup` moves a cell at each routing violation left after the ECO stage along its row and routes its nets again; `final` ends with the GDS); a stage reruns only when the content of its inputs changed |
| `make bench` | `signoff` design and bench checks |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | Murphi models of the mailbox hand-over (outside CI) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, timing and crossing report per clock, in build/handoff/ |
| `make handoff-check` | reads the hand-off views back: the LEF with each Liberty in a top that places the block as a macro, each SDC on the hand-off netlist; `make handoff-check-faults` plants a fault in each and expects it to fail |
| `make reports` | own reports on a database: clock insertion delay and skew, Gray bus skew and launch to capture, utilization; `make reports-faults` plants a fault in each and expects it to fail |
| `make gates` | scan shift through all 13 chains and a four-state Icarus run of the final netlist, each also on a broken copy that must fail |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/esc.toml` (both modes, every corner) and the own checks; fails at the end if any of them failed |
| `FLOW_ROUTE_ROUNDS=N FLOW_ANTENNA_ROUNDS=N FLOW_ECO_ROUNDS=N FLOW_ECO_ANTENNA_ROUNDS=N` | on make's command line: the last detailed-routing round of the route, antenna and ECO stages (20, 0 and 20 by default; antenna diodes go in at global routing, in the grt target's second stage), and the ECO stage's rounds of antenna repair on the routed layout (5 by default; the first shares the ECO's reroute, and each further round routes again); `FLOW_ECO_ROUNDS=none` skips the ECO stage. the touch-up stage routes for up to the route's rounds. Runs 020 to 022 used 20, 0, 10 and 3 with `NUM_CORES=14 SIGNOFF_JOBS=8`, run 025 the same rounds with `NUM_CORES=8 SIGNOFF_JOBS=8` |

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
