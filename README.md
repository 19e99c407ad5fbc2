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

![Placed layout, run pallene-3](runs/pallene-3/placed.png)

The picture shows the placed design of run pallene-3 (commit ce4c35e, see
runs/): the
transform banks and twiddle table along the north edge, the tap-state banks
in the middle, the estimate and previous-carrier banks along the south edge,
and the process-monitor keep-out square in the south-west corner.

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model, the constraints and the flow through placement are complete and at
full size. The back end has run once (run pallene-3b): the clock tree with
the SRAMs' early clock and aligned port registers, and routing to zero
detailed-route violations, but the run was stopped in its third antenna
round before the routed database was written. The GDS and the full
sign-off run are the next work, so every layout, IR and deck figure below
is still open.

The targets are compared with the measured results in the table below.
Each figure names the run that made it and the commit it was made from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 10 ns | +0.082 ns placed, -0.24 ns at global route (ideal clocks) | pallene-3, pallene-3g, ce4c35e |
| Hold at the fast corner | met | +0.10 ns internal after the clock tree (both corners in one session); shift mode -0.97 ns, open | pallene-3b, ed30962 |
| Reference symbol processing | at most 30,000 cycles | 26,282 cycles (bench_prs_cycles) | bench workload, 6ef2576 |
| Carrier in to estimate out | at most 24 cycles | 16 cycles (bench_latency_cycles) | bench workload, 6ef2576 |
| Placed standard cells | about 32,000 | 33,487 at ECHO_ENTRIES = 24 (29,822 at synthesis) | pallene-3, ce4c35e |
| Utilization | 52% | 50.1% at placement | pallene-3, ce4c35e |
| Core aspect ratio | 1.0 to 1.2 | 1.080 (2,225.76 x 2,060.10 um) | pallene-3, ce4c35e |
| Pads | 61 | 61 | rtl/pallene_chip.sv |
| Scan chains | 4, intact after reordering | 4 chains of 1,254 to 1,255 flops; shift simulation intact on the placed netlist (final netlist open) | pallene-3, ce4c35e |
| Memory BIST on nine macros | passes on the final netlist | passes on RTL (bench run bist); final netlist open | bench bist, 6ef2576 |
| Sign-off function checks | lock, design, bench, mutants pass | lock, design, bench pass (12 runs); mutants 24 of 30 (bar 26, pending) and 14 of 20 in control logic (bar met) | bench and mutants, a8baafb |
| Static IR drop | at most 1.6% at the peak workload | open | - |
| Current density | under 70% of the LEF limit | open | - |
| Decap | at least half of free row area | open | - |
| Spare cells | about 2%, within 150 um | open | - |
| Antenna, DRC, LVS | zero | open | - |

What is open is listed in `signoff/pending`, with the reason and the figure
of each miss. The reference model's own property checks pass 24 of 25; the
noise floor's step for a 20 dB SNR step reads 17.0 dB against the check's
20 +- 2 dB window, because band-edge leakage holds the floor at high SNR
(see doc/model.rst).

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
