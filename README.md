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

![Routed layout, run pallene-4](runs/pallene-4/routed.png)

The picture shows the routed layout of run pallene-4 with its fill cells
(placement, tree and routing from commit bc7e9d8, ECO from 6661a35, see
runs/): the transform banks and twiddle table
along the north edge, the tap-state banks in the middle, the estimate and
previous-carrier banks along the south edge, the process-monitor keep-out
square in the south-west corner, and the 61 pads with their bond pads
around the core.

## Status

The design is **not signed off**. RTL freeze is declared (section 5 of the
specification): ECHO_ENTRIES is 16, and the outline is fixed at the smallest
core that holds the macro plan. Run pallene-4 is the first pass from an
empty build folder through clock trees, routing, ECO, fill and seal ring to
a GDS and a full sign-off run. Trial p16, a pass on an earlier placement,
reached a full sign-off verdict (SIGNOFF FAIL) that named every class of
miss, and the fixes for most of them went into pallene-4. Sign-off of
pallene-4 itself takes about two hours and had not ended when this was
written.

The targets are compared with the measured results in the table below.
Each figure names the run that made it and the commit it was made from.
Figures of pallene-4 come from its sign-off run or its own checks where
the row names the ECO commit, and from its stage reports otherwise. Its
LVS, DRC, IR, power and RTL checks had not ended, so those figures come
from trial p16.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | met: +0.201 ns (func, slow), shift +3.169 ns; -1.220 ns before the ECO stage | pallene-4, bc7e9d8 and ECO 6661a35 |
| Hold at the fast corner | met | func +0.069 ns; shift -0.094 ns on 22 endpoints (and -0.038 ns at the typical corner), listed | pallene-4, bc7e9d8 and ECO 6661a35 |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | bench, 79989d6 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | bench, 79989d6 |
| Placed standard cells | about 32,000 | 32,555 at ECHO_ENTRIES = 16 | pallene-4, bc7e9d8 |
| Utilization | 52% | 50.6% at placement, the most that the macro plan allows at this size (runs/rtl-freeze.rst); 53.02% on the final database, listed | pallene-4, bc7e9d8 and ECO 6661a35 |
| Core aspect ratio | 1.0 to 1.2 | 1.101 (2,225.76 x 2,022.30 um) | pallene-4, bc7e9d8 |
| Die area | goal at freeze | 8,584,712 um2 (3,032.16 x 2,831.22 um) | pallene-4, bc7e9d8 |
| Pads | 61 | 61 | rtl/pallene_chip.sv |
| Scan chains | 4, intact after reordering | 4 chains of 1,198 to 1,199 flops; shift simulation of the final netlist intact on all four (own check) | pallene-4, bc7e9d8 and ECO 6661a35 |
| Memory BIST on nine macros | passes on the final netlist | gatesim passed all 24 runs, bist included, on the synthesized and final netlists | pallene-4, bc7e9d8 and ECO 6661a35 |
| Sign-off function checks | lock, design, bench, coverage, mutants pass | pass: 12 runs, coverage 98.5% lines and 97.7% branches, mutants 26 of 30 and 15 of 20 | bench, coverage and mutants, 79989d6 |
| Clock-domain crossings | every crossing listed | 11 of 12 items; 4 unlisted (rx_data to the chain heads, listed miss) | pallene-4, bc7e9d8 |
| Static IR drop | at most 1.6% at the peak workload | 0.50% (5.97 mV) in the tap-pass window at 110.3 mW; 0.53% (6.40 mV) in the transform window at 127.5 mW | p16, 8b4e8fd |
| Current density | under 70% of the LEF limit | worst 29.0% of the 70% limit (tap-pass window), 26.7% (transform window), own check | p16, 8b4e8fd |
| Slew, capacitance, fanout | Liberty and SDC limits | 28 slew and 35 capacitance pins over at the slow corner, SRAM data pins' slew over at typical and fast, listed; fanout met | pallene-4, bc7e9d8 and ECO 6661a35 |
| Clock-pin slew | at most 150 ps at typical | 396.58 ps on 38 of 4,841 pins, listed | pallene-4, bc7e9d8 and ECO 6661a35 |
| Decap | at least half of free row area | 58.9% on the final database (own check) | pallene-4, bc7e9d8 and ECO 6661a35 |
| Spare cells | about 2%, within 150 um | 1.93% of cell area; 4 of 36,821 cells up to 224.6 um away after the ECO stage, listed (own check) | pallene-4, bc7e9d8 and ECO 6661a35 |
| Antenna | zero | 0 after routing and after the ECO stage (check_antennas) | pallene-4, bc7e9d8 |
| DRC, LVS | zero | open: pallene-4's run had not ended. Trial p16: 1,659,884 DRC markers, nearly all fill too close to pad and macro metal, and LVS wires touching the pads, both from fill over the pads and macros (fixed in b9f59b2); window density under 25% at the keep-out square (Activ) and over the macros (Metal4, Metal5), listed | p16, 8b4e8fd |

Every miss is listed in `signoff/pending` with its figure and cause, and
the next steps are in runs/pallene-4.rst. The reference model's own
property checks pass 24 of 25; the noise floor's step for a 20 dB SNR step
reads 17.0 dB against the check's 20 +- 2 dB window, because band-edge
leakage holds the floor at high SNR (see doc/model.rst).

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
