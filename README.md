# esc: EtherCAT frame-processing core in sky130hd

`esc` is the frame-processing core of a four-port EtherCAT (IEC 61158 Type 12) slave controller,
in sky130hd at 83.33 MHz. Frames arrive on four MII ports and are processed on the fly by one
datagram thread per port, against an 8 KB process memory in four SRAM banks, two mailbox SRAMs
and the register file, and leave on the next open port. The application MCU reaches the same
memories and registers through a 32-bit register port. A distributed-clock unit keeps system
time, stamps latch edges and drives two SYNC outputs, and the MCU's 140-bit flash bus passes
through with one register stage.

![routed layout, met1 to met4](runs/esc_routed_025.png)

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

Main's stage inputs are those of run 025 (5eb3f6d, merged as 9137b6f), one `make signoff` from an
empty build at 8 threads, 173 minutes with other runs beside it for its first 70. It ended
`SIGNOFF FAIL`: 26 checks pass, among them routing, DRC, LVS, the power grid, static IR drop,
clock slew and hold in both modes; antenna failed on two nets into the flash register that the
ECO stage's antenna rounds left, and slack and electrical are open. Setup at ss misses by
0.658 ns on a thread's write into the DC unit's time register (30 of 16,378 endpoints, TNS
-6.48 ns), and 64 pins at ss are over the slew limit, none over capacitance. Our clock report
fails on `clk_core` insertion, 5.403 ns against 3.5 ns; its skew, 0.553 ns, is within the 0.6 ns
bound for the first time. Every open item stands in [signoff/pending](signoff/pending) with its
figure, and the run records are in [runs/](runs/README.rst).

Run 025 has three changes against the release:
- The ECO stage gives a net that its reroute detours its guides of the routed database back, or
  guides over its pins' box when that box is at most 150 um a side (flow/eco_guides.tcl). On the
  release's routed database two runs of it (023 and 026) ended the ECO stage at -0.15 and
  -0.16 ns, against -1.00 and -0.94 ns without the boxes (runs 022 and 024); run 026's sign-off
  gave -0.155 ns, 64 slew pins and none over capacitance (runs/026).
- The register file registers the DC unit's thread byte and the other units' bytes apart and ORs
  the two registers: no read register of the DC byte is among run 025's misses.
- A clock gate whose leaves lie far apart gets a copy of itself at each far group of them, which
  took clk_core's skew on extraction from 1.206 to 0.553 ns (runs/025).

Run 025's setup is 0.50 ns worse than run 026's: its new placement drew the threads' writes into
the DC unit's time register 1.26 ns longer, and the host read has its launching clock 0.66 ns
after its capture. Nine of its slew pins lie on clk_core's level-1 trunk wires, which fell under
the repeater spacing with the gate copies and lost their repeaters. Run 027, run 020's tree on run 025's placement, was
0.36 ns worse on the routed extraction and about even after the first ECO pass (-0.58 against
-0.62 ns), so the loss lies mostly in the placement; it was stopped in its second ECO pass
(runs/025).

The picture shows met1 to met4 of the GDS of run 025: the port strip on the west edge, the flash
column beside it, SRAM rows north and south, and the central band between them, with the threads,
windows and arbiter in its west part and the DC unit, register file and host port at its east end.

`WINDOWS` is 6. The first synthesis gave 64,607 cells at eight windows against about 39,000
planned, so six, the count in the allowed range nearest the plan, was chosen. Synthesis by unit
gave 46,746 cells with the lookahead mapping (run 008) and gives 47,079 with the prefix mapping
and the read registers (run 025).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| forwarding rate, workload | at least 99.9 Mb/s | 99.997 Mb/s | signoff bench, 025 (5eb3f6d) |
| pin-to-pin delay, workload | at most 600 ns | 536.9 ns | signoff bench, 025 (5eb3f6d) |
| pin-to-pin delay spread | at most 60 ns | 40.5 ns | signoff bench, 025 (5eb3f6d) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, 025 (5eb3f6d) |
| coverage, lines and branches | at least 90% each | 99.3%, 98.6% | signoff coverage, 025 (5eb3f6d) |
| setup at ss, both modes | met | **missed**: -0.658 ns (func, thread[1] `treg_addr[0]` to `u_dc.unit_time_q[61]`, 30 of 16,378 endpoints, TNS -6.48 ns); -0.155 ns in run 026 on the release's routed database with the box-guide ECO stage | signoff slack, 025 (5eb3f6d); 026 (4284c9f) |
| hold at ff, both modes | met | met, +0.073 ns, outputs included | signoff slack, 025 (5eb3f6d) |
| slew, capacitance | within the Liberty and design limits | **missed**: 64 slew pins at ss, worst 1.268 ns at `wire14718/A`, nine of them on clk_core's trunk; none over capacitance; 3 slew pins at tt, none at ff | signoff electrical, 025 (5eb3f6d) |
| antennas | no net over the rule | **missed**: 2 nets on met4 into `u_flash.flash_out[119]` and `[121]` | signoff antenna, 025 (5eb3f6d) |
| clk_core insertion delay and skew | at most 3.5 ns and 0.6 ns | **missed** insertion: 5.403 ns at ss on extracted parasitics; skew met, 0.553 ns; 2.024 ns and 0.217 ns at ff | make reports, 025 (5eb3f6d) |
| port clock insertion delay and skew | at most 3.0 ns and 0.5 ns | at most 1.777 ns; skew at most 0.337 ns on the rx clocks and 0.164 ns on tx_clk at ss | make reports, 025 (5eb3f6d) |
| clock slew at tt | at most 150 ps | 126.3 ps at worst | signoff clocks, 025 (5eb3f6d) |
| Gray bus skew, launch to capture | at most 1.5 ns, 8 ns | at most 1.037 ns and 7.132 ns at ss, all 16 buses | make reports, 025 (5eb3f6d) |
| global routing overflow | none | **missed**: 181 tracks (met1 22, met2 42, met3 95, met4 22); detailed routing converged despite it | make grt, 025 (5eb3f6d) |
| detailed routing | no markers | none after the route's twenty rounds and none after the ECO stage | signoff routing, make route, make eco, 025 (5eb3f6d) |
| static IR drop | at most 3% per rail | 0.278% (5.0 mV), at tt with the workload's activity; the SRAMs' share rests on their typical view | signoff ir, 025 (5eb3f6d) |
| power at tt | none | 91.8 mW, 48.9 mW of it in the SRAMs (estimate) | signoff power, 025 (5eb3f6d) |
| DRC and LVS | clean | clean | signoff drc and lvs, 025 (5eb3f6d) |
| synthesized cells | at most 117,000 (1.5 x 78,000) | 47,079 | signoff size, 025 (5eb3f6d) |
| die and core | freeze outline, 4,450,000 to 4,460,000 um2 | die 2,572.32 x 1,732.64 um (4,456,905 um2), fixed in the floorplan; core 2,531.84 x 1,689.12 um, 55.2% of it in cells and macros after routing (73,591 cells) | make reports, 025 (5eb3f6d) |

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
