# Pallene-CE

Pallene-CE is a channel estimator chip for DAB/DMB transmission mode I in
IHP SG13G2, clocked at 100 MHz. It takes the FFT output carriers of a
tuner-demodulator on a 12-bit receive bus and returns, for each of the 1,536
active carriers of every symbol, a channel estimate and a 4-bit reliability
weight for the channel decoder's soft decisions. A phase-reference path
turns each frame's reference symbol into an impulse response, tracks every
delay bin's power and a noise floor across frames, lists the strongest
echoes, and turns the denoised response back into a smoothed estimate. A
decision-directed path refines every carrier's estimate from each data
symbol. The chip has a 61-pad ring, about 32,000 standard cells and nine
SRAM macros.

![Final layout of run pallene-23, without filler cells](runs/pallene-23/final.png)

The picture shows the final layout of run pallene-23 (commit f1b9443,
`make picture`: the final database without its filler and decap cells),
which release 1.1 ships.
The transform banks and twiddle table stand along the north edge, the
tap-state banks in the middle and the estimate and previous-carrier banks
along the south edge, with the upper logic band between the first two rows
and the lower band between the last two. The grid's TopMetal stripes cross
the core, the process-monitor square is empty in the south-west corner,
and the 61 pads with their bond pads surround the core.

## Status

The latest clean run, pallene-23 (one `make signoff` on a fresh clone of
commit f1b9443 from an empty build folder, record `runs/pallene-23.rst`),
is release 1.1. Its own sign-off ended **SIGNOFF FAIL** on the record
alone, whose figures the sized clock tree moved, with 28 checks passing
and the routing tool row open. The record (`runs/signoff.csv`) was then
renewed from pallene-23's build alone with `signoff run --record`, whose
verdict on the same build is **SIGNOFF OPEN**: 28 checks pass, and the
one open item is the routing tool row. Every slack item (setup and hold,
both modes, every corner), electrical, drc, lvs, antenna, clocks, IR,
gatesim and the die-area goal pass, and so does every own check on the
final layout, the strict antenna check and the shift simulation of the
final netlist among them.

The design is **not signed off**: only SIGNOFF PASS is, and the open items
are these:

- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5 (tool row in
  `signoff/pending`; the floorplan check's routing item stands in);
- the reference model's property check of the noise floor's step
  (`model-snr_step_floor_follows`);
- two clock-tree figures: 908 hold cells against at most 637, about half
  of the functional ones at SRAM inputs that the plan's lead does not
  cover at the fast corner (`runs/hold-cells.rst`), and clk's mean
  insertion delay of 4.23 ns at the slow corner against the plan's
  2.5 ns.

## Clock tree and scan work since release 1.0.1

The clock tree is sized for its loads, the chains are ordered by clock
leaf after the tree (clock tree document, sections 1.3 and 4), and the
ECO stage sizes the tree again and delays the scan enable at its pad on
sign-off's parasitics of the routed database. Runs pallene-17 and
pallene-21 are recorded in `runs/pallene-17.rst`, and pallene-23 in
`runs/pallene-23.rst`. Each figure below was measured on the run's sign-off
and `make tree-report`, and set beside pallene-16's.

| Figure | pallene-16 (c31c978) | Target | pallene-17 (b6715e7) | pallene-21 (f634ac0) | pallene-23 (f1b9443), release 1.1 |
|---|---|---|---|---|---|
| Tree buffers and balance cells, um2 | 65,625 | at most 37,350 | 35,787 | 35,796 | 35,987 (met) |
| Clock power, tap-pass window | 15.06 mW of 111.01 | at most 10.5 mW | 8.60 mW | 8.60 mW | 8.60 mW of 104.57 (met) |
| Shift-mode delay cells | 975 | at most 250 | 695 | 1,644 | 222 (met) |
| Hold cells, all stages | 1,453 | at most 637 | 1,376 | 2,329 | 908 (**not met**) |
| Worst clock-net slew, slow corner, gate and pad outputs included | 0.82 ns | at most 0.30 ns | 0.654 ns | 0.617 ns | 0.217 ns (met) |
| Cell area of the final database | 692,901 um2 | reported | 661,363 um2 | 677,136 um2 | 654,819 um2 |
| clk mean insertion delay and span, slow corner | 3.41 ns | reported | 4.56 ns, span 3.10 ns | 4.51 ns, span 3.67 ns | 4.23 ns, span 3.62 ns over 4,795 registers (0.999 ns in shift mode) |
| Sign-off verdict | OPEN (routing) | OPEN (routing) | FAIL: slack, clocks, record | FAIL: record (figures moved) | FAIL: record (figures moved); OPEN (routing) once renewed |

The hold-cell target is missed after three attempts: the chains ordered by
clock leaf (pallene-17, 1,376), the scan enable delayed at the tree stage
(pallene-21, 2,329) and in the ECO stage (pallene-23, 908). On pallene-23,
709 hold cells already stand before the ECO stage (391 from the tree
stage's functional repair, 100 from its shift repair, 218 from routing),
more than the target. By the pin that each cell's chain ends at, 348 end
at other cells' inputs, 262 at register D pins, 144 at the port registers
and 134 at SRAM inputs.

A probe of pallene-23's databases (`runs/hold-cells.rst`) finds the cause
of the functional ones: at least 209 of the tree stage's 391 cells and 100
of the routing stage's 218 hold an SRAM input, directly or through the
gate ahead of it. The plan's SRAM lead of about 0.6 ns at the slow corner
is 0.159 to 0.252 ns at the fast corner, less than the macros' hold time
there (0.19 to 0.39 ns at the pins) with the 0.05 ns uncertainty and the
0.1 ns margin on top. Two trials, neither taken into the flow, measured
what changes at that cause would save: slow edges at the SRAM inputs, at
most 22 cells at the tree stage; and a 0.9 ns lead, run through the whole
flow as trial run pallene-24 (branch `trial-sram-lead`, commit 8c7cc58),
712 cells in all, still over the target; its sign-off failed on setup
(-0.007 ns) and one SRAM pin's slew, and the strict antenna check found 20
items. The lead is the plan's, and stays at about 0.6 ns. The clk mean rose from
3.41 ns to 4.23 ns with the smaller tree buffers and the balance behind
them, and the plan's 2.5 ns stays unmet.

The fast-corner hold margin is thinner than pallene-16's: +0.017 ns in
both modes at an SRAM data input, against +0.070 ns functional and
+0.034 ns shift.

## Targets

The targets are compared with the measured results in the table below.
Every layout figure is from run pallene-23, one `make signoff` on a fresh
clone of commit f1b9443 from an empty build folder (record
`runs/pallene-23.rst`). Its sign-off verdict is **SIGNOFF FAIL** on the
record alone, and **SIGNOFF OPEN** on the routing tool row once the
record is renewed from its build.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | func +0.198 ns; typical +0.714 ns, fast +0.907 ns; shift mode 0.000 ns where the head latches borrow | pallene-23, f1b9443 |
| Hold at the slow and fast corners | met | func +0.159 ns slow, +0.017 ns fast; shift +0.159 ns slow, +0.017 ns fast | pallene-23, f1b9443 |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | pallene-23, f1b9443 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | pallene-23, f1b9443 |
| Placed standard cells | about 32,000 | 32,763 at placement, ECHO_ENTRIES = 16 (38,723 on the final database) | pallene-23, f1b9443 |
| Utilization | 52% at freeze | 52.06% at placement (own check, 51.5 to 52.5%); 53.75% on the final database, of which tree buffers 17,230 um2, balance cells 18,757 um2, hold cells 11,231 um2 and spare cells 12,757 um2 | pallene-23, f1b9443 |
| Core aspect ratio | 1.0 to 1.2 | 1.132 (2,225.76 x 1,965.60 um) | pallene-23, f1b9443 |
| Die area | at most 8,425,000 um2 (goal at freeze) | 8,412,789 um2 (3,032.16 x 2,774.52 um), goal met | pallene-23, f1b9443 |
| Pads | 61 | 61 in the pad order of the final database | pallene-23, f1b9443 |
| Scan chains | 4, intact after reordering | 4 chains of 1,198 to 1,199 flops, ordered by clock leaf with 21 lockup latches; shift simulation of the final netlist intact on all four (own check) | pallene-23, f1b9443 |
| Memory BIST on nine macros | passes on the final netlist | gatesim passed all 24 runs, bist included, on the synthesized and final netlists | pallene-23, f1b9443 |
| Four-state reset check | no control output unknown | 5 of 5 outputs known after reset (own check) | pallene-23, f1b9443 |
| Sign-off function checks | lock, design, bench, coverage, mutants pass | pass: bench 17 of 17 items, lines 98.5%, branches 97.7%, mutants 86.7% | pallene-23, f1b9443 |
| Clock-domain crossings | every crossing listed, every path bounded | crossings 13 of 13, constrained 19 of 19 | pallene-23, f1b9443 |
| Static IR drop | at most 1.6% at the peak workload | 0.49% (5.92 mV) in the tap-pass window at 104.57 mW; 0.53% (6.34 mV) in the transform window at 122.50 mW | pallene-23, f1b9443 |
| Current density | under 70% of the LEF's DC limit | worst 18.3% of the LEF's DC limit (26.2% of the 70% bar; VSS Metal1, tap-pass window), own check | pallene-23, f1b9443 |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical 19 of 19 items pass; the 21 pad pins that face the board are judged under the pad rules | pallene-23, f1b9443 |
| Clock-pin slew | at most 150 ps at typical | 93.9 ps worst | pallene-23, f1b9443 |
| Clock-net transition | at most 0.3 ns (constraints, clock paths) | 0.217 ns worst at the slow corner on sign-off's extraction, both modes (tree report; no sign-off check reads this bound) | pallene-23, f1b9443 |
| Port registers at the clock's mean | within their window | every port register inside, worst clk port register 0.125 ns from the mean at the slow corner | pallene-23, f1b9443 |
| Decap | at least half of free row area | 57.3% (own check) | pallene-23, f1b9443 |
| Spare cells | about 2%, within 150 um | 1.99% of cell area in 91 groups; farthest cell 133.6 um from a spare cell (own check) | pallene-23, f1b9443 |
| Antenna | zero | sign-off's antenna check passes, and the strict own check on the GDS finds 0 items | pallene-23, f1b9443 |
| Clock tree (the plan's tree figures) | clk mean under 2.5 ns at the slow corner; tree and balance cells at most 37,350 um2; at most 637 hold cells | tree and balance cells 35,987 um2 (met); **not met**: clk mean 4.23 ns, 908 hold cells (section above) | pallene-23, f1b9443 |
| Routing | no violation | 0 router violations; sign-off's routing check has no marker but the ports on TopMetal2 (tool row) | pallene-23, f1b9443 |
| DRC | zero, no waivers | 0 (drc 3 of 3) | pallene-23, f1b9443 |
| LVS | clean, no waivers | 27 of 27 items pass | pallene-23, f1b9443 |
| Hand-off views | each read back | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC all read back, 0 failed | pallene-23, f1b9443 |

## Release 1.1

Release 1.1 (tag `release-1.1`) ships the layout of clean run pallene-23:
one `make signoff` on a fresh clone of commit f1b9443 from an empty build
folder, which also built the hand-off views and read each of them back
(0 failed). The tagged commit adds the run's records and report-script
changes (the tree report's count of the scan enable's delay cells and its
hold cells by end pin, the worst-path excerpt's SRAM clock pins); its
build inputs (RTL, constraints and every stage script) equal f1b9443's,
so `make` from it rebuilds the same layout.

- Sign-off of pallene-23 in `make signoff`: **SIGNOFF FAIL**, 28 checks
  passed, the record failed on the figures that the tree moved, routing
  open (`runs/pallene-23/signoff.txt`).
- Record renewed from pallene-23's build alone (`signoff run --record`):
  **SIGNOFF OPEN**, 28 passed, routing open (`runs/pallene-23/record.txt`).
- Release run (`signoff run signoff/pallene.toml --release`) on the same
  build: **SIGNOFF FAIL**, 29 checks passed (the record among them, 21 of
  21 against the renewed record) and routing failed on the same 43 port
  nets, since the release bars allow nothing open
  (`runs/pallene-23/release.txt`).

**Nothing is signed off**: only SIGNOFF PASS is. Open at release 1.1:

- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5 (tool row
  `pallene:routing:top_layer` in `signoff/pending`; no signal wire is
  routed above Metal5, and the floorplan check's routing item stands in);
- the reference model's property check of the noise floor's step
  (`model-snr_step_floor_follows`, 17.0 dB against 20 +- 2 dB);
- the tree figures not met: 908 hold cells against 637, and clk's mean of
  4.23 ns against the plan's 2.5 ns.

The checklist record (`doc/checklist.rst`), the pad order, chain table and
open items of the integration notes (`doc/integration.rst`), the report
excerpts in `runs/pallene-23/` and the worst setup and hold paths of each
mode with their clock arrivals (`runs/pallene-23/paths.txt`, `make paths`)
come from pallene-23's build.

To rebuild, clone the repository at the tag, link `build/` to an empty
folder and run `make signoff` (about 1 hour 40 minutes on 15 cores, with
the thread counts pinned in the flow), then `signoff run
signoff/pallene.toml --release --out build/signoff/release`. The views are
in `build/pallene/views/`.

### Release 1.0.1

Release 1.0.1 (tag `release-1.0.1`) shipped clean run pallene-16 (commit
c31c978, record `runs/pallene-16.rst`), whose sign-off verdict was
**SIGNOFF OPEN** with 29 checks passed and the routing tool row open; its
release run ended **SIGNOFF FAIL** on that row alone. Its clock tree took
65,625 um2 of tree and balance cells, 15.06 mW of clock power and 1,453
hold cells.

### Release 1.0

Release 1.0 (tag `release-1.0`, commit 8cd5fc5) shipped run pallene-11.
Its sign-off verdict was **SIGNOFF FAIL** (25 checks passed; drc, slack
and electrical failed; routing and record open), and its release run's
verdict was SIGNOFF FAIL on routing, drc, slack, electrical and record.
It missed shift-mode hold at the fast corner by 0.051 ns, the slew of two
SRAM address pins, the load of one scan flop and one Metal2 density
window (record of run pallene-11, section 5); release 1.0.1 closes each.

## History and other open items

RTL freeze is declared (section 5 of the specification), with
ECHO_ENTRIES = 16 and the outline at 52% utilization of the placed design.
Runs pallene-5 to pallene-14 are each one `make signoff` on a fresh clone,
through clock trees, routing, ECO, fill and seal ring to a GDS, a full
sign-off run and the own checks on the final layout; their records and
the run table are in `runs/`. Pallene-10 was the last run on the previous
535-row core. The wire RC correlation (`runs/rc-correlation.rst`) set the
routing stage's estimate, which cut that stage's hold cells from 567 to 48
on the run that it was judged on.

The reference model's own property checks pass 24 of 25. The noise
floor's step for a 20 dB SNR step reads 17.0 dB against the check's
20 +- 2 dB window, because band-edge leakage holds the floor at high SNR
(see doc/model.rst). This miss is listed in `signoff/pending`.

One item is open against the sign-off command itself. Its routing check
counts the 43 signal ports as nets above Metal5, because they sit on the
kit's bond pads on TopMetal2, although no signal wire is routed above
Metal5. The floorplan check's routing item on the final database stands
in for it (`signoff/pending`, row `pallene:routing:top_layer`). It was
tried again with signoff 1.6d on pallene-6 to pallene-24 and on the release
runs of releases 1.0.1 and 1.1, and once more with `--only routing` on
pallene-23's build after the command's guide was revised: the same 43
nets each time.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pallene_chip` is the top |
| `tb/` | self-checking chip testbench, receive port bench, four-state reset bench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification, interface, clocking, physical design, verification, review record, integration notes, checklist record |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys 0.69 with `read_slang`,
OpenROAD, OpenROAD-flow-scripts' `ihp-sg13g2` platform (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), Verilator 5, Icarus Verilog, KLayout and
Python 3 with numpy and the klayout module (`$PYTHON_EXE`, else `python3`).

## Use

The test command is `make ci`, which `.ci/run` calls. It regenerates the
vectors and compares them with the committed ones, runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement, the early sign-off on the placed database, the floorplan check,
the four-state reset check, the receive port's unit bench and the own
checks' bad inputs, the strict antenna check's plate case among them.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid and placement in `build/pallene/` |
| `make check`, `make early` | floorplan check and early sign-off of the placed database |
| `make check-antenna` | the kit's antenna deck on the final GDS, with a diffusion counted only from the layer that joins it (about 40 minutes) |
| `make final` | clock trees, routing, GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, the own checks on the final layout and the hand-off views |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC and pad order in `build/pallene/views/`, each read back, with the reports |
| `make picture`, `make tree-report` | the final layout without filler cells, and the clock tree and hold cells by stage |
| `make paths RUN=NAME` | the worst setup path at the slow corner and the worst hold path at the fast corner of each mode, with their clock arrivals, from the views' read-back, into `runs/NAME/paths.txt` |
| `make rc-correlation RUN=NAME` | the estimates' wire RC against sign-off's extraction of the routed database |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerate `tests/cases/` from the model |
| `make ci` | the continuous-integration checks above |
