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

![Routed layout, run pallene-8](runs/pallene-8/routed.png)

The picture shows the routed layout of run pallene-8 with its fill cells
(clone of commit 050c670, brought forward to fffbe36; rendered from the
final DEF; see the record of runs pallene-8 and pallene-9 in runs/): the transform banks and twiddle table
along the north edge, the tap-state banks in the middle, the estimate and
previous-carrier banks along the south edge, the process-monitor keep-out
square in the south-west corner, and the 61 pads with their bond pads
around the core.

## Status

The design is **not signed off**. RTL freeze is declared (section 5 of the
specification): ECHO_ENTRIES is 16, and the outline is fixed at the smallest
core that holds the macro plan. Runs pallene-6 to pallene-8 are each one
`make signoff` on a fresh clone, through clock trees, routing, ECO, fill
and seal ring to a GDS, a full sign-off run and the own checks on the
final layout.

Pallene-8 (a clone of 050c670 from an empty build folder, brought forward
to fffbe36, two commits that change only the ECO stage's script) ended in
SIGNOFF FAIL with 24 checks passed, among them DRC (no violation of the
kit's decks), LVS, crossings, constrained, gatesim, power and IR. Slack,
electrical and routing were open with every failure listed. Antenna,
clocks and record failed: the first two only where a pending row of
pallene-7 no longer had a failure under it (no antenna net, clock-pin
slew met), and clocks also on one chain head latch's port skew. Record
failed on the exceptions' endpoint count (11,628 against 11,600 recorded).
Against pallene-7, the antenna net, the clock-pin slew, the spare reach
and two of the three latch skews are gone, setup moved from -0.121 to
-0.084 ns and shift hold from -0.162 to -0.030 ns.

`runs/signoff.csv` holds the exceptions check's figures renewed on
pallene-8's build (record of runs pallene-8 and pallene-9, section 1.2).
Run pallene-9, a fresh clone of 08bddd8 from an empty build folder,
repeats pallene-8's flow files: its tree and routed databases are byte for
byte pallene-8's, and so are its ECO and final databases. Its clone was
brought forward to bfd2280, which changes no stage's input, and whose
pending list names pallene-8's misses and nothing else. Pallene-9 ended in
**SIGNOFF OPEN**: 26 checks passed, and routing, slack, clocks and
electrical were open with every failure listed; no check failed. The own
checks on its final layout passed but for utilization (53.47%), which is
listed.

Since then the ECO stage removes hold cells in excess, keeps its buffers
through setup repair, keeps a margin on slew and capacitance and in the
shift session, and moves a chain head latch far from its clock's mean to
a leaf net at the mean (record, section 4). A trial on pallene-8's routed
database met setup and every port register's window at sign-off and left
one capacitance pin and a shift hold miss of 0.0004 ns, which the pending
list now names in place of pallene-8's rows. Run pallene-10 (8b9cd65,
from a copy of pallene-9's stages up to routing) took these changes
through the stream and a full sign-off run: functional setup +0.054 ns
at the slow corner, every port register within its window, and only the
listed shift hold (-0.0004 ns), capacitance pin and tool row open. Its
verdict was SIGNOFF FAIL on the record check alone (the exceptions'
endpoints 11,626 against 11,628), whose figure `runs/signoff.csv` now
holds from pallene-10's build (record of runs pallene-8 and pallene-9,
section 6).

The targets are compared with the measured results in the table below.
Each figure names the run that made it and the commit it was made from.
Figures of pallene-8 come from its sign-off run or its own checks; its
flow files are those of commit fffbe36. Pallene-9 (clone at bfd2280, the same
flow files) repeated each of them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | -0.084 ns on one register path (noise_floor[29] to symbol_floor_mantissa[0]), listed; typical +0.741 ns, fast +0.887 ns; shift mode 0.000 ns where the head latches borrow | pallene-8, fffbe36 |
| Hold at the fast corner | met | func +0.063 ns; shift -0.030 ns on one scan link (rdata_hold[11] to echo_changing), listed, and +0.077 ns at typical | pallene-8, fffbe36 |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | bench, 79989d6 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | bench, 79989d6 |
| Placed standard cells | about 32,000 | 32,726 at ECHO_ENTRIES = 16 (38,889 on the final database) | pallene-8, fffbe36 |
| Utilization | 52% | 50.6% at placement, the most that the macro plan allows at this size (record 'Echo list size and outline at RTL freeze'); 53.47% on the final database against the own check's 51 to 53%, listed | pallene-8, fffbe36 |
| Core aspect ratio | 1.0 to 1.2 | 1.101 (2,225.76 x 2,022.30 um) | pallene-8, fffbe36 |
| Die area | goal at freeze | 8,584,712 um2 (3,032.16 x 2,831.22 um) | pallene-8, fffbe36 |
| Pads | 61 | 61 | rtl/pallene_chip.sv |
| Scan chains | 4, intact after reordering | 4 chains of 1,198 to 1,199 flops; shift simulation of the final netlist intact on all four (own check) | pallene-8, fffbe36 |
| Memory BIST on nine macros | passes on the final netlist | gatesim passed all 24 runs, bist included, on the synthesized and final netlists | pallene-8, fffbe36 |
| Sign-off function checks | lock, design, bench, coverage, mutants pass | pass: bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 | pallene-8, fffbe36 |
| Clock-domain crossings | every crossing listed, every path bounded | crossings 13 of 13, constrained 19 of 19 | pallene-8, fffbe36 |
| Static IR drop | at most 1.6% at the peak workload | 0.44% (5.28 mV) in the tap-pass window at 111.83 mW; 0.61% (7.37 mV) in the transform window at 129.22 mW | pallene-8, fffbe36 |
| Current density | under 70% of the LEF limit | worst 30.6% of the 70% limit (transform window, VDD Metal1), own check | pallene-8, fffbe36 |
| Slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met; 2 capacitance pins over at the slow corner (place6060/X 326.1 fF against 300 fF, A_DOUT[19] of the twiddle table 66.8 fF against 64 fF), listed | pallene-8, fffbe36 |
| Clock-pin slew | at most 150 ps at typical | met on every pin | pallene-8, fffbe36 |
| Port registers at the clock's mean | within 0.5 ns | over on 1 of 21 clk port registers, scan_head_latch_1 at 1.042 ns at the slow corner, listed | pallene-8, fffbe36 |
| Decap | at least half of free row area | 58.3% on the final database (own check) | pallene-8, fffbe36 |
| Spare cells | about 2%, within 150 um | 1.93% of cell area in 94 groups; farthest cell 131.7 um from a spare cell (own check) | pallene-8, fffbe36 |
| Antenna | zero | 0 nets | pallene-8, fffbe36 |
| Routing | no violation | 0 router violations; sign-off's routing check has no marker but the ports on TopMetal2 (tool row) | pallene-8, fffbe36 |
| DRC, LVS | zero | DRC: no violation of the kit's decks; LVS 27 of 27 items pass | pallene-8, fffbe36 |

Every miss of pallene-8 is listed in `signoff/pending` with its figure and
cause, and the next steps are in the record of runs pallene-8 and
pallene-9, section 6. The reference model's own
property checks pass 24 of 25; the noise floor's step for a 20 dB SNR step
reads 17.0 dB against the check's 20 +- 2 dB window, because band-edge
leakage holds the floor at high SNR (see doc/model.rst).

One item is open against the sign-off command itself: its routing check
counts the 43 signal ports as nets above Metal5, because they sit on the
kit's bond pads on TopMetal2, although no signal wire is routed above
Metal5. The floorplan check's routing item on the final database stands
in for it (`signoff/pending`, row `pallene:routing:top_layer`); tried again
with signoff 1.6d on pallene-6, pallene-7 and pallene-8.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pallene_chip` is the top |
| `tb/` | self-checking chip testbench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification, interface, physical design, verification, review record |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys 0.69 with `read_slang`,
OpenROAD, OpenROAD-flow-scripts' `ihp-sg13g2` platform (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), Verilator 5, Icarus Verilog, KLayout and
Python 3 with numpy.

## Use

The test command is `make ci`, which `.ci/run` calls. It regenerates the
vectors and compares them with the committed ones, runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement, the early sign-off on the placed database, the floorplan check,
the four-state reset check and the own checks' bad inputs.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid and placement in `build/pallene/` |
| `make check`, `make early` | floorplan check and early sign-off of the placed database |
| `make final` | clock trees, routing, GDS with seal ring and fill |
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, and the own checks on the final layout |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerate `tests/cases/` from the model |
| `make ci` | the continuous-integration checks above |
