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

![Routed layout, run pallene-5](runs/pallene-5/routed.png)

The picture shows the routed layout of run pallene-5 with its fill cells
(placement, tree and routing from commit 1752c74, ECO and stream from
c42b2ff, see runs/pallene-5.rst): the transform banks and twiddle table
along the north edge, the tap-state banks in the middle, the estimate and
previous-carrier banks along the south edge, the process-monitor keep-out
square in the south-west corner, and the 61 pads with their bond pads
around the core.

## Status

The design is **not signed off**. RTL freeze is declared (section 5 of the
specification): ECHO_ENTRIES is 16, and the outline is fixed at the smallest
core that holds the macro plan. Run pallene-5 is one `make signoff` on a
fresh clone, from an empty build folder through clock trees, routing, ECO,
fill and seal ring to a GDS, a full sign-off run and the own checks on the
final layout. Its verdict was SIGNOFF FAIL: 24 checks passed, among them
crossings, constrained, LVS, IR, power and gatesim; clocks, electrical and
record were open with every failed item listed; slack, routing and DRC
failed on items that were not yet listed when it ran: one chain head's
scan link in setup, minimum-area markers that the ECO stage caused, and
metal density windows (section 2.4 of the run record). Every miss is now
listed.

The flow has changed since pallene-5 (runs/pallene-5.rst, section 3): a
latch at each chain head, buffers beside far clock sinks in the tree
stage, ties in small groups at macro pins, shift-mode cells on the
transmit registers' nets, and the ECO stage's database written before
its extraction. Each was judged on pallene-5's databases at the stage it
changes; none has been through a full run yet.

The targets are compared with the measured results in the table below.
Each figure names the run that made it and the commit it was made from.
Figures of pallene-5 come from its sign-off run or its own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | register paths +0.028 ns (func, slow), shift +3.206 ns; one chain head's scan link -0.013 ns against its 10 ns bound, listed; -1.156 ns before the ECO stage | pallene-5, c42b2ff |
| Hold at the fast corner | met | func +0.068 ns; shift -0.127 ns on 4 endpoints (and -0.036 ns at the typical corner on 2), all on the chain heads' links, listed | pallene-5, c42b2ff |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | bench, 79989d6 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | bench, 79989d6 |
| Placed standard cells | about 32,000 | 32,555 at ECHO_ENTRIES = 16 | pallene-5, 1752c74 |
| Utilization | 52% | 50.6% at placement, the most that the macro plan allows at this size (runs/rtl-freeze.rst); 53.05% on the final database against the own check's 51 to 53%, listed on the final database | pallene-5, c42b2ff |
| Core aspect ratio | 1.0 to 1.2 | 1.101 (2,225.76 x 2,022.30 um) | pallene-5, 1752c74 |
| Die area | goal at freeze | 8,584,712 um2 (3,032.16 x 2,831.22 um) | pallene-5, 1752c74 |
| Pads | 61 | 61 | rtl/pallene_chip.sv |
| Scan chains | 4, intact after reordering | 4 chains of 1,198 to 1,199 flops; shift simulation of the final netlist intact on all four (own check as of 5f38d5f) | pallene-5, c42b2ff |
| Memory BIST on nine macros | passes on the final netlist | gatesim passed all 24 runs, bist included, on the synthesized and final netlists | pallene-5, c42b2ff |
| Sign-off function checks | lock, design, bench, coverage, mutants pass | pass: bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2 | pallene-5, c42b2ff |
| Clock-domain crossings | every crossing listed, every path bounded | crossings 13 of 13, constrained 19 of 19 | pallene-5, c42b2ff |
| Static IR drop | at most 1.6% at the peak workload | 0.47% (5.66 mV) in the tap-pass window, whose instances sum to 107.31 mW; 0.55% (6.61 mV) in the transform window at 127.97 mW | pallene-5, c42b2ff |
| Current density | under 70% of the LEF limit | worst 35.2% of the 70% limit (tap-pass window, VSS Metal1), 25.8% (transform window), own check | pallene-5, c42b2ff |
| Slew, capacitance, fanout | Liberty and SDC limits | 31 slew and 36 capacitance pins over at the slow corner, 40 capacitance pins in shift mode, SRAM data pins' slew over at typical and fast, listed; fanout met | pallene-5, c42b2ff |
| Clock-pin slew | at most 150 ps at typical | 396.44 ps on 38 of 4,841 pins, listed | pallene-5, c42b2ff |
| Decap | at least half of free row area | 58.1% on the final database (own check) | pallene-5, c42b2ff |
| Spare cells | about 2%, within 150 um | 1.92% of cell area in 91 groups; 4 of 36,924 cells up to 224.6 um away after the ECO stage, listed (own check) | pallene-5, c42b2ff |
| Antenna | zero | 0 (sign-off antenna check) | pallene-5, c42b2ff |
| Routing | no violation | 0 router violations and 0 antenna nets in the flow; sign-off's routing check 4 of 9 items: 9,727 minimum-area and 5 Metal2 spacing markers where the ECO stage dropped the router's patches (fixed since, not rerun), and the ports on TopMetal2 (tool row), listed | pallene-5, c42b2ff |
| DRC, LVS | zero | LVS 27 of 27 items pass. DRC 3 of 12 items: window density under 25% on Activ and Metal1 (one window, at the keep-out square) and on Metal2 to Metal5 (10, 6, 4 and 5 windows), global Metal2 density 28.6% against 35%, and 12 Metal2 width and spacing markers where the patches were dropped, listed | pallene-5, c42b2ff |

Every miss is listed in `signoff/pending` with its figure and cause, and
the next steps are in runs/pallene-5.rst. The reference model's own
property checks pass 24 of 25; the noise floor's step for a 20 dB SNR step
reads 17.0 dB against the check's 20 +- 2 dB window, because band-edge
leakage holds the floor at high SNR (see doc/model.rst).

One item is open against the sign-off command itself: its routing check
counts the 43 signal ports as nets above Metal5, because they sit on the
kit's bond pads on TopMetal2, although no signal wire is routed above
Metal5. The floorplan check's routing item on the final database stands
in for it (`signoff/pending`, row `pallene:routing:top_layer`).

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
