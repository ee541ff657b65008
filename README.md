# esc: EtherCAT frame-processing core in sky130hd

`esc` is the frame-processing core of a four-port EtherCAT (IEC 61158 Type 12) slave controller,
in sky130hd at 83.33 MHz. Frames arrive on four MII ports and are processed on the fly by one
datagram thread per port, against an 8 KB process memory in four SRAM banks, two mailbox SRAMs
and the register file, and leave on the next open port. The application MCU reaches the same
memories and registers through a 32-bit register port. A distributed-clock unit keeps system
time, stamps latch edges and drives two SYNC outputs, and the MCU's 140-bit flash bus passes
through with one register stage.

![routed layout, met1 to met4](runs/esc_routed_009.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL is frozen (commit fd415b7, see the plan's RTL freeze section) and passes its
testbench with 99.3% line and 98.4% branch coverage. Run 009 ran `make signoff` from a clean
checkout to a GDS and a whole sign-off run (`SIGNOFF FAIL`: 21 checks passed; routing, antenna,
DRC, LVS, slack, clocks and electrical open). Detailed routing was time-boxed to two rounds and one
antenna reroute round, so the layout is not clean. Every check that is not met stands in
[signoff/pending](signoff/pending) with its figure, and the run records are in
[runs/](runs/README.rst).

Run 009 placed in the placer's routability mode and gave the global router honest resources on met1
and met2. The detailed router now converges (71,701 violations after its first round and 29,257
after the second, against 131,184 after the first in run 008, and 347 after seven rounds in a trial
outside the flow), and the sign-off counts fell to
30,787 routing and 12,049 DRC violations. One antenna reroute round still undoes the route, and
setup misses by 4.4 ns on the DC unit's system-time add after routes around the congestion. The
changes that followed the run (electrical repair on global-route parasitics and on the scan
enable, and the finish stage's renaming) are in the flow but not yet in a sign-off run.

The picture shows met1 to met4 of the GDS of run 009: the port strip on the west edge, the flash
column beside it, SRAM rows north and south, and the central band between them, with the threads,
windows and arbiter in its west part and the DC unit, register file and host port at its east end.

`WINDOWS` is 6. The first synthesis gave 64,607 cells at eight windows against about 39,000
planned, so six, the count in the allowed range nearest the plan, was chosen. Synthesis by unit
gives 46,746 cells with the lookahead mapping (run 008).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| forwarding rate, workload | at least 99.9 Mb/s | 99.997 Mb/s | signoff bench, 009 |
| pin-to-pin delay, workload | at most 600 ns | 536.9 ns | signoff bench, 009 |
| pin-to-pin delay spread | at most 60 ns | 40.5 ns | signoff bench, 009 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, 009 |
| coverage, lines and branches | at least 90% each | 99.3%, 98.4% | signoff coverage, 009 |
| setup at ss, both modes | met | -4.447 ns (func, `u_dc.system_time[63]`, 289 endpoints) on the time-boxed routing; -3.86 ns on global-route parasitics after repair | signoff slack, make grt, 009 |
| hold at ff, both modes | met | -0.017 ns at the MII transmit outputs (3 of 209); registers met | signoff slack, 009 |
| clk_core insertion delay and skew | at most 3.5 ns and 0.6 ns | 5.620 ns and 0.714 ns at ss, extracted parasitics of the time-boxed routing; port-register skew 0.281 ns (sign-off limit 0.5) | make reports, signoff clocks, 009 |
| port clock insertion delay and skew | at most 3.0 ns and 0.5 ns | at most 1.766 ns; skew at most 0.173 ns on the rx clocks, 0.547 ns on tx_clk at ss | make reports, 009 |
| Gray bus skew, launch to capture | at most 1.5 ns, 8 ns | at most 0.789 ns and 6.230 ns at ss, all 16 buses | make reports, 009 |
| global routing overflow | none | 2,615 after fifteen rounds, with met1 and met2 adjusted by 0.45 and 0.35 | make grt, 009 |
| detailed routing | no markers | 71,701 after the first round, 29,257 after the second; 111,151 after the one antenna reroute round (time-boxed) | make route, 009 |
| static IR drop | at most 3% per rail | 0.252% on VDD, 0.259% on VSS (workload activity, 88.9 mW at tt) | signoff ir and power, 009 |
| DRC and LVS | clean | 12,049 DRC violations; 1,421 shorts in LVS (time-boxed routing) | signoff drc and lvs, 009 |
| synthesized cells | at most 117,000 (1.5 x 78,000) | 46,740 | signoff size, 009 |
| die and core | 1.5:1, 46% starting utilization | die 2,572.32 x 1,732.64 um, core 2,531.84 x 1,689.12 um, 46.0% | make floorplan, 009 |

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
| doc/ | specification, interface, design review, protocol models |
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
database, and holds the placed design to the floorplan and scan targets.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make gplace`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow up to that stage (`eco` repairs timing on extracted parasitics and routes what it changed, `final` ends with the GDS); a stage reruns only when the content of its inputs changed |
| `make bench` | `signoff` design and bench checks |
| `make cases` | regenerate tests/cases from the reference model |
| `make model` | Murphi models of the mailbox hand-over (outside CI) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, timing and crossing report per clock, in build/handoff/ |
| `make reports` | own reports on a database: clock insertion delay and skew, Gray bus skew and launch to capture, utilization; `make reports-faults` plants a fault in each and expects it to fail |
| `make gates` | scan shift through all 13 chains and a four-state Icarus run of the final netlist, each also on a broken copy that must fail |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/esc.toml` (both modes, every corner) and the own checks; fails at the end if any of them failed |
| `FLOW_ROUTE_ROUNDS=N FLOW_ANTENNA_ROUNDS=N FLOW_ECO_ROUNDS=N` | on make's command line: the last detailed-routing round of the route, antenna and ECO stages (20, 0 and 20 by default; antenna diodes go in at global routing, in the grt target's second stage); `FLOW_ECO_ROUNDS=none` skips the ECO stage. Run 009 used 1, 0 and none with `NUM_CORES=10 SIGNOFF_JOBS=8` |

Build results go to build/, which may be a link to a cache folder.
