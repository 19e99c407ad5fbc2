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

![Final layout of run pallene-16, without filler cells](runs/pallene-16/final.png)

The picture shows the final layout of run pallene-16 (commit c31c978,
`make picture`: the final database without its filler and decap cells).
The transform banks and twiddle table stand along the north edge, the
tap-state banks in the middle and the estimate and previous-carrier banks
along the south edge, with the upper logic band between the first two rows
and the lower band between the last two. The grid's TopMetal stripes cross
the core, the process-monitor square is empty in the south-west corner,
and the 61 pads with their bond pads surround the core.

## Status

The latest clean run, pallene-16 (one `make signoff` on a fresh clone of
commit c31c978 from an empty build folder, record `runs/pallene-16.rst`),
ends with **SIGNOFF OPEN**. 29 checks pass, and the one open item is the
routing tool row. Every slack item (setup and hold, both modes, every
corner), electrical, drc, lvs, antenna, clocks, IR, gatesim, the die-area
goal and the record pass. So does every own check on the final layout,
the strict antenna check among them, and `make signoff` exits with status
0. Pallene-15 (commit 1fd65d0, without the SRAM input diodes) gave the
same verdict, but failed the strict antenna check on two SRAM input gates.

The design is **not signed off**: only SIGNOFF PASS is, and the open items
are these:

- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5 (tool row in
  `signoff/pending`; the floorplan check's routing item stands in);
- the clock-tree figures of the plan: clk mean 3.41 ns at the slow corner
  against 2.5 ns, tree and balance cells 65,625 um2 against 37,350 um2,
  and 1,453 hold cells against 637, of which 975 are shift-mode delay
  cells. Three attempts are named in `runs/tree-trials.rst`.

## Clock tree and scan work after release 1.0.1

Release 1.0.1 is the current release. The clock tree sized for its loads
and the scan chains ordered by clock leaf (tree trials record, section 5;
clock tree document, sections 1.3 and 4) have run as clean runs
pallene-17 and pallene-21, recorded in `runs/pallene-17.rst`. Neither is
signed off or released. Pallene-17 ended **SIGNOFF FAIL** on slack (SPI
input setup, -0.690 ns), clocks (one transmit register 0.502 ns ahead of
clk's mean against 0.5 ns) and record, and its strict antenna check
failed on three gates. Pallene-21, with the SPI lag, the ECO stage's
diodes and a scan-enable delay at the tree stage, ended **SIGNOFF FAIL**
on the record alone, whose figures the tree moved, with slack, clocks,
electrical, drc, lvs and the strict antenna check passing; its scan-enable
delay raised the shift-mode delay cells, and it was taken out again
(eb4d550). Release 1.1 needs a clean run of the current commit, the record
renewed from its build, and the fixes below. The figures, set beside
pallene-16's, are given in the table below.

| Figure | pallene-16 | Target | pallene-17 (b6715e7) | pallene-21 (f634ac0) |
|---|---|---|---|---|
| Tree buffers and balance cells, um2 | 65,625 | at most 37,350 | 35,787 (met) | 35,796 (met) |
| Clock power, tap-pass window | 15.06 mW | at most 10.5 mW | 8.60 mW (met) | 8.60 mW (met) |
| Shift-mode delay cells | 975 | at most 250 | 695 (not met: 499 on scan enables, 5 on scan links) | 1,644 (not met: 1,530 SCE pins) |
| Hold cells, all stages | 1,453 | at most 637 | 1,376 (not met) | 2,329 (not met) |
| Worst clock-net slew, slow corner | 0.82 ns | at most 0.30 ns | 0.654 ns (not met, 2 drivers) | 0.617 ns (not met, 2 drivers) |
| Cell area of the final database | 692,901 um2 | reported | 661,363 um2 | 677,136 um2 |
| clk mean insertion delay, slow corner | 3.41 ns | reported | 4.56 ns at sign-off, span 3.10 ns over all 4,795 registers | 4.51 ns at sign-off, span 3.67 ns |
| Sign-off verdict | OPEN (routing) | OPEN (routing) | FAIL: slack, clocks, record | FAIL: record alone (figures moved); routing open |

The causes and the next steps, from the records of these runs:

- The tree is sized on the placement estimate, and one sized branch net
  carried 115 fF there and 360 fF on sign-off's extraction (0.654 ns).
  Neither sign-off's electrical check nor OpenSTA's slew check applies
  the constraints' clock-path bound, so only the tree report shows it.
  The next step is a clock-net transition repair in the ECO stage, on
  sign-off's parasitics.
- The scan links hold now (5 pins with delay cells, against 307), but
  the scan enable's hold grows with the later sized tree. A delay once
  ahead of the scan enable's distribution, judged at the tree stage on
  the placement estimate, made it worse on pallene-21 (1,530 SCE pins) and
  was taken out again; the next step judges it in the ECO stage's shift
  session on sign-off's parasitics.
- The transmit register's clock moved 0.5 ns between the tree stage and
  sign-off; the port-window correction needs sign-off's parasitics too.

## Targets

The targets are compared with the measured results in the table below.
Every layout figure is from run pallene-16, one `make signoff` on a fresh
clone of commit c31c978 from an empty build folder (record
`runs/pallene-16.rst`), whose sign-off verdict is **SIGNOFF OPEN** on the
routing tool row alone.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | func +0.213 ns; typical +0.596 ns, fast +0.811 ns; shift mode 0.000 ns where the head latches borrow | pallene-16, c31c978 |
| Hold at the slow and fast corners | met | func +0.229 ns slow, +0.070 ns fast; shift +0.144 ns slow, +0.034 ns fast | pallene-16, c31c978 |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | pallene-16, c31c978 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | pallene-16, c31c978 |
| Placed standard cells | about 32,000 | 32,763 at placement, ECHO_ENTRIES = 16 (38,280 on the final database) | pallene-16, c31c978 |
| Utilization | 52% at freeze | 52.06% at placement (own check, 51.5 to 52.5%); 54.62% on the final database, of which tree buffers about 55,800 um2, balance cells about 9,800 um2, hold cells 21,161 um2 and spare cells 12,040 um2 | pallene-16, c31c978 |
| Core aspect ratio | 1.0 to 1.2 | 1.132 (2,225.76 x 1,965.60 um) | pallene-16, c31c978 |
| Die area | at most 8,425,000 um2 (goal at freeze) | 8,412,789 um2 (3,032.16 x 2,774.52 um), goal met | pallene-16, c31c978 |
| Pads | 61 | 61 in the pad order of the final database | pallene-16, c31c978 |
| Scan chains | 4, intact after reordering | 4 chains of 1,198 to 1,199 flops; shift simulation of the final netlist intact on all four (own check) | pallene-16, c31c978 |
| Memory BIST on nine macros | passes on the final netlist | gatesim passed all 24 runs, bist included, on the synthesized and final netlists | pallene-16, c31c978 |
| Four-state reset check | no control output unknown | 5 of 5 outputs known after reset (own check) | pallene-16, c31c978 |
| Sign-off function checks | lock, design, bench, coverage, mutants pass | pass: bench 17 of 17 items, lines 98.5%, branches 97.7%, mutants 86.7% | pallene-16, c31c978 |
| Clock-domain crossings | every crossing listed, every path bounded | crossings 13 of 13, constrained 19 of 19 | pallene-16, c31c978 |
| Static IR drop | at most 1.6% at the peak workload | 0.55% (6.63 mV) in the tap-pass window at 111.01 mW; 0.56% (6.67 mV) in the transform window at 127.99 mW | pallene-16, c31c978 |
| Current density | under 70% of the LEF's DC limit | worst 23.9% of the LEF's DC limit (34.2% of the 70% bar; VDD Metal1, tap-pass window), own check | pallene-16, c31c978 |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical 19 of 19 items pass; the 21 pad pins that face the board are judged under the pad rules | pallene-16, c31c978 |
| Clock-pin slew | at most 150 ps at typical | 95 ps worst | pallene-16, c31c978 |
| Port registers at the clock's mean | within their window | every port register inside, worst clk port register 0.139 ns from the mean at the slow corner | pallene-16, c31c978 |
| Decap | at least half of free row area | 55.1% (own check) | pallene-16, c31c978 |
| Spare cells | about 2%, within 150 um | 1.77% of cell area in 84 groups; farthest cell 134.0 um from a spare cell (own check) | pallene-16, c31c978 |
| Antenna | zero | sign-off's antenna check passes, and the strict own check on the GDS finds 0 items (791 diodes at the SRAM inputs) | pallene-16, c31c978 |
| Clock tree (the plan's tree figures) | clk mean under 2.5 ns at the slow corner; tree and balance cells at most 37,350 um2; at most 637 hold cells | **not met**: 3.41 ns; 65,625 um2; 1,453 hold cells (975 of them shift-mode delay cells); three attempts in `runs/tree-trials.rst` | pallene-16, c31c978 |
| Routing | no violation | 0 router violations; sign-off's routing check has no marker but the ports on TopMetal2 (tool row) | pallene-16, c31c978 |
| DRC | zero, no waivers | 0 (drc 3 of 3) | pallene-16, c31c978 |
| LVS | clean, no waivers | 27 of 27 items pass | pallene-16, c31c978 |
| Hand-off views | each read back | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC all read back, 0 failed | pallene-16, c31c978 |

## Release 1.0.1

Release 1.0.1 (tag `release-1.0.1`) ships the layout of clean run
pallene-16: one `make signoff` on a fresh clone of commit c31c978 from an
empty build folder, which also built the hand-off views and read each of
them back (0 failed). The tagged commit adds records, the checklist's
strict antenna row and two report scripts; its build inputs (RTL,
constraints and every stage script) equal c31c978's, so `make` from it
rebuilds the same layout. `signoff run signoff/pallene.toml --release` ran
on pallene-16's build (`runs/pallene-16/release.txt`).

- Sign-off verdict of pallene-16: **SIGNOFF OPEN**, 29 checks passed, the
  routing tool row open.
- Release run: **SIGNOFF FAIL**, 29 checks passed and routing failed, on
  the same 43 port nets, since the release bars allow nothing open. Its
  103 figures equal the sign-off run's but the simulation's run time.

**Nothing is signed off**: only SIGNOFF PASS is. Open at release 1.0.1:

- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5 (tool row
  `pallene:routing:top_layer` in `signoff/pending`; no signal wire is
  routed above Metal5, and the floorplan check's routing item stands in);
- the reference model's property check of the noise floor's step
  (`model-snr_step_floor_follows`, 17.0 dB against 20 +- 2 dB);
- the plan's clock-tree figures (clk mean 3.41 ns against 2.5 ns, tree
  and balance cells 65,625 um2 against 37,350 um2, 1,453 hold cells
  against 637).

The checklist record (`doc/checklist.rst`), the pad order and open items
of the integration notes (`doc/integration.rst`), the report excerpts in
`runs/pallene-16/` and the worst setup and hold paths of each mode with
their clock arrivals (`runs/pallene-16/paths.txt`, `make paths`) come from
pallene-16's build.

To rebuild, clone the repository at the tag, link `build/` to an empty
folder and run `make signoff` (about 1 hour 40 minutes on 15 cores, with
the thread counts pinned in the flow), then `signoff run
signoff/pallene.toml --release --out build/signoff/release`. The views are
in `build/pallene/views/`.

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
tried again with signoff 1.6d on pallene-6 to pallene-17 and on the release
run of release 1.0.1.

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
