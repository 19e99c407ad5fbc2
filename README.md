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

![Final layout of run pallene-34 (commit b2d414b), without filler cells](runs/pallene-34/final.png)

The picture shows the final layout of run pallene-34 (the ECO stage and
finish of commit 10b7e8c on the routed database of pallene-33, whose
front end ran from commit b36282f; `make picture`: the final database
without its filler and decap cells). Run pallene-35 (commit baa5358)
gave a picture equal to it byte for byte; the picture draws no fill.
The transform banks and twiddle table stand along the north edge, the
tap-state banks in the middle and the estimate and previous-carrier banks
along the south edge, with the upper logic band between the first two rows
and the lower band between the last two. The grid's TopMetal stripes cross
the core, the process-monitor square is empty in the south-west corner,
and the 61 pads with their bond pads surround the core.


## Status

Main holds the clock tree revision of release 2.0 on base revision 1, and
the merge fix on top of it. The clock tree revision changes the flow
alone: one clock-gate level (the gates that synthesis inferred behind a
unit's gate moved to the clock root with the unit's enable merged in), and
a clock network built from the floorplan in place of the tree builder's,
with a trunk down the channel under the clk pad, a centre buffer, spine
drivers for each quarter of the core, region drivers, one gate or stand-in
buffer for every 64 registers, a mid buffer and leaf buffers, balanced by
sizing alone (clocking document). Both modes' constraints bound every net
at 1.0 ns of transition, and the ECO stage edits no clock net apart from
sizing a tree buffer in place.

The merge fix clears MERGE_PENDING in the cycle after the merge symbol's
bin 2,047 is accepted, so a data symbol whose bin 0 follows it by one core
cycle no longer merges the same result again (specification, Sequencing,
section 1.3.2). The testbench `merge_gap_tb` places that case and fails
on the RTL before the fix (verification plan, section 10). The drop level's
crossing is bound at 5 ns, so that it reaches the receive side ahead of
the read pointer's jump at the start of a drop, and the crossing reasons of
the FIFO words and the held SPI request fields give their real timing.
The ECO stage now holds its shift-mode delay cells to each pin's
functional setup slack, and its edit list can place an antenna diode.

The stream places Activ and GatPoly fill as one pattern: each Activ fill
tile is crossed by GatPoly strips that run 0.3 um past it, where the
kit's extra rule GFil.j asks at least 0.18 um (physical design, section
5). The sign-off configuration runs the kit's extra rules (its maximal
deck) in every drc check. A `--release` of over 10,000 cells leaves them
out, so a release run's `make signoff` is the run that judges them.

**Release 2.0 is not released**, and nothing is signed off: only SIGNOFF
PASS is. The last release is 1.2 (commit a78cb5b); the hand-off views, the
checklist record (`doc/checklist.rst`) and the pad order of the
integration notes stay release 1.2's. The latest layout is run pallene-35
(record `runs/pallene-35.rst`), one `make signoff` at commit baa5358 from
an empty build folder with the new fill and the extra rules:
**SIGNOFF OPEN**, 28 checks passed, the record 21 of 21 among them, with
only the routing and electrical tool rows open. Its drc check ran 863 of
the kit's rules, the extra rules and density among them, with no marker,
and the kit's main and maximal decks on windows cut from its GDS found no
marker in the fill (`runs/pallene-35/windows.txt`). The strict antenna
check, the own checks on the final layout, the hand-off views and the tree
report passed, and the target ended with exit status 0. Its figures,
fill aside, equal pallene-34's to the record's six digits, so the
pallene-34 column of the table below stands for both. Pallene-34 repeated
pallene-33's ECO stage and finish with one antenna diode more (record
`runs/pallene-33.rst`):

- pallene-33, `make signoff` on a fresh clone: **SIGNOFF FAIL**, 27 checks
  passed; electrical failed only on a pending row with nothing left to
  cover (removed), and the record on two figures that the 5 ns drop bound
  moved; the strict antenna check found one gate at a ratio of 201.0
  against 200 (`runs/pallene-33/signoff.txt`). The record was renewed from
  that build: **SIGNOFF OPEN**, 27 passed (`runs/pallene-33/record.txt`).
- pallene-34, `make signoff` from commit b2d414b: **SIGNOFF OPEN**, 28
  checks passed, the record among them, with only the routing and
  electrical tool rows open (`runs/pallene-34/signoff.txt`).
  The strict antenna check, the own checks on the final layout, the
  hand-off views and the tree report passed, and the target ended with
  exit status 0.

Open on pallene-35's layout, as on pallene-34's:

- the shift-mode span of 0.519 ns against 0.5 ns, set by the receive
  reset synchronizer's two registers, whose multiplexer's test input hangs
  on a spine and which arrive 0.086 ns before any other register; clk's
  span is 0.426 ns;
- shift-mode hold of +0.037 ns at the fast corner on the SPI input
  `spi_mosi` to `u_core.u_spi_port.held_wdata[0]_reg` against +0.05 ns,
  where the pin's functional setup leaves no room for another delay cell;
- the 21 bond pads behind the output pads, which sign-off cannot list as
  board-facing pins (tool row `pallene:electrical:slew/*`; the project's
  data-net check stands in);
- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5 (tool row
  `pallene:routing:top_layer`);
- the reference model's property check of the noise floor's step
  (`model-snr_step_floor_follows`);
- the reset of the BIST_INJECT register, which no bench run can see at the
  pins (verification plan, section 7.3).

## Release 2.0: the clock tree revision

The figures of pallene-32, the clock tree revision's full run, and of
pallene-34, the latest layout with the merge fix, are set beside base
revision 1's (pallene-28) in the table below, from each run's sign-off,
its own checks and `make tree-report` on sign-off's extraction at the slow
corner. The trials that
decided the structure are recorded in `runs/tree-revision-trials.rst`.

| Figure | Target | pallene-28 (8b401d1) | pallene-32 (0ef8fdf) | pallene-34 (b2d414b) |
|---|---|---|---|---|
| Sign-off of `pallene` | SIGNOFF OPEN with only the routing and floor-step rows | OPEN with routing, slack and clocks open | FAIL in `make signoff` on slack and clocks (the old rows, removed), electrical and record; OPEN with routing and electrical once renewed (**not met**) | OPEN in `make signoff`, 28 passed, record met, with the routing and electrical tool rows open (**not met** as worded: the electrical tool row stands besides routing) |
| Tree levels, clk pad to a register | at most 16 | 32 | 8 | 8 |
| Delay cells in clock paths | none in the register tree | 686 | 0; the SPI lag is 18 sg13g2_buf_1, named | 0; SPI lag as pallene-32 |
| clk mean over its own registers, func | at most 2.5 ns | 4.507 ns | 2.021 ns | 2.083 ns |
| Span func, clk / rx_clk / spi_sck | at most 0.5 ns each | 1.500 / 0.514 / 0.112 ns | **0.689** / 0.285 / 0.051 ns | 0.426 / 0.311 / 0.097 ns |
| Span over all registers, shift | at most 0.5 ns | 1.500 ns | **0.846 ns** | **0.519 ns** |
| spi_sck's lag behind clk's mean | the derived offset | 1.755 ns | 1.206 ns (derived 0.854 ns) | 1.062 ns |
| Hold cells, all stages | at most 637 | 915 | 120 | 101 |
| Hold, fast corner, func / shift | at least +0.050 ns | -0.100 / -0.100 ns | +0.091 / **+0.033** ns | +0.098 / **+0.037** ns |
| Setup, func, slow | at least +0.198 ns | +0.120 ns | **+0.038 ns** (SPI input); +0.370 ns between registers | +0.227 ns (between registers) |
| Clock-pin slew typ; clock-net transition slow | 150 ps; 0.3 ns | 173.0 ps; 0.228 ns | 146.0 ps; 0.277 ns | 133.8 ps; 0.252 ns |
| Data-net transition, slow | at most 1.0 ns | 1.80 ns | **1.166 ns** on 9 pins of one enable net | met apart from the bond pads (tool row) |
| Clock power, tap-pass window | at most 8.61 mW | 8.61 mW | 4.58 mW | 4.53 mW |
| Tree and balance cell area | at most 35,548 um2 | 35,760 um2 (restated) | 12,505 um2 | 12,412 um2 |
| Cells at synthesis / placement / final | reported; placed near 32,000 | 29,403 / 32,503 / 38,455 | 29,235 / 32,907 / 36,326 | 29,296 / 33,014 / 36,380 |
| Total power, tap-pass / transform window | reported | 104.46 / 122.23 mW | 100.23 / 118.55 mW | 100.14 / 118.34 mW |
| IR, current density, decap, spares, utilization | as base revision 1 | 0.48%, 31.3% of the bar, 57.6%, 1.95%, 52.04% | 0.45%, 25.3% of the bar, 58.6%, 2.11% (133.7 um), 52.15% | 0.45% / 0.48%, 18.9% of the bar, 58.8%, 2.02% (135.2 um), 52.16% |
| Scan, DRC, LVS, antenna, bench, gate simulation | as base revision 1 | 4 x 1,199, 3/3, 27/27, 1/1 and 0 strict, 17/17, 24/24 | 4 x 1,199 with 15 lockups, 3/3, 27/27, 1/1 and 0 strict, 17/17, 24/24 | 4 x 1,199, 3/3, 27/27, 1/1 and 0 strict, 17/17 and the merge gap bench, 24/24 |

## Base revision 1

Base revision 1 (commit 8b401d1, run pallene-28) is the baseline of the
clock tree revision and was never released. The figures of pallene-28 are set beside pallene-23's (release 1.1) in the
table below. Every figure of pallene-28 is from that run's build, and
those of pallene-23 from its record or from run pallene-27, which rebuilt
release 1.1's layout with equal sign-off figures.

| Figure | Target | pallene-23, release 1.1 (f1b9443) | pallene-28, base revision 1 (8b401d1) |
|---|---|---|---|
| Sign-off of `pallene` | SIGNOFF OPEN with only the routing and the model's floor-step rows open, once the record is renewed | OPEN (routing) once renewed | FAIL on slack, clocks and record in `make signoff`; OPEN with routing, slack and clocks once renewed (**not met**: the slack and clocks rows stand open besides routing) |
| Setup, func, slow / typ / fast | each passes | +0.198 / +0.714 / +0.907 ns | +0.120 / +0.666 / +0.879 ns |
| Hold, func and shift, slow / typ / fast | each passes; fast margin reported with its path, its cause named below +0.017 ns | +0.159 / +0.112 / +0.017 ns (prev0's A_DIN) | +0.107 / **-0.020** / **-0.100** ns, `u_core.s1_wen_reg` to `u_core.u_tap1.read_last_reg`: capture clock late behind the ECO stage's fanout buffer `eco_fanout_011431` (**not met**) |
| Cells at synthesis / placement / final | reported; placed near 32,000 | 29,569 / 32,763 / 38,723 | 29,403 / 32,503 / 38,455 |
| Utilization at placement, die area, aspect ratio | 52% as frozen, the die goal, 1.0 to 1.2 | 52.06%, 8,412,789 um2, 1.132 | 52.04%, 8,412,789 um2, 1.132 |
| IR drop, tap-pass / transform window | at most 1.6% | 0.49% / 0.53% | 0.48% / 0.56% |
| Current density | under 70% of the LEF's DC limit | 26.2% of the 70% bar | 31.3% of the 70% bar (VDD Metal1) |
| Decap | at least half of free row area | 57.3% | 57.6% |
| Spare groups | about 2% of cell area, within 150 um of every cell | 1.99% in 91 groups, 133.6 um | 1.95% in 89 groups, 134.1 um |
| Scan | four chains within one flop, intact in the shift simulation, no exception | 1,199 x 3 and 1,198, intact | 1,199 x 4, intact, 4,796 of 4,796 flops, no exception |
| Tree levels / delay cells in clock paths | as release 1.1 | 31 / 756 | 32 / 686 |
| clk mean and span, slow, func / shift | as release 1.1 | 4.226, 3.621 / 4.368, 0.999 ns | 4.351, 3.599 / 4.489, 1.500 ns; restated over clk's own 4,221 registers: 4.507, 1.500 ns (run record of pallene-28, section 4) |
| Hold cells, all stages | as release 1.1 | 908 | 915 |
| Tree and balance area / clock power | as release 1.1 | 35,987 um2 / 8.60 mW | 35,548 um2 (35,760 um2 with the macros' branch buffers, restated) / 8.61 mW |
| Clock-net slew, slow / clock-pin slew, typical | as release 1.1 | 0.217 ns / 93.9 ps | 0.228 ns / **173.0 ps** (6 pins over 150 ps, **not met**) |
| DRC, LVS, antenna, density, seal ring | as release 1.1 | 3 of 3, 27 of 27, 1 of 1 and 0 strict items, pass, pass | 3 of 3, 27 of 27, 1 of 1 and 0 strict items, pass, pass |
| Four-state simulation after reset | covers the new register | 5 of 5 outputs known | 5 of 5 in pallene-28's `check-final`; 6 of 6 with the BIST_INJECT register added to the check after the run (own check on commit 8b401d1's RTL) |
| Bench and gate simulation | pass, the new runs included | 17 of 17, 24 of 24 | 17 of 17, 24 of 24 (injected and plain BIST runs and the REVISION read on the final netlist) |
| Reference symbol cycles / carrier latency | at most 30,000 / at most 24 | 26,282 / 16 | 26,282 / 16 |

The fast-corner hold margin falls from +0.017 to -0.100 ns. The ECO
stage's clock fanout split groups a leaf's loads by x alone and places
each buffer at its first load, so `eco_fanout_011431` stands at (1723.7,
778.7) um and drives a load at (1731.4, 1357.0) um, and the capture clock
of `u_core.u_tap1.read_last_reg` arrives 0.54 ns after the launch clock at
the fast corner. The ECO stage read -0.125 ns there and repairs no hold
after its last routing. The clock-pin slew comes from the tree stage's
far-sink buffers, which sit at the far group's centre, so the leaf nets
`clknet_3_4_0__23381_` and `clknet_3_3_0__23381_` keep a wire of about
400 um that slows the edge at their near sinks. The record of run
pallene-28 traces both.

The testbench of base revision 1 was changed from the specification apart
from the RTL, and eco1's 23 deliberate faults and one more were made
again on the folded RTL: 23 of the 24 fail a bench check, and the reset
of the BIST_INJECT register is the one that no check can see (verification
plan, section 7).


## Releases

Each release is named by its commit. A clone of the repository carries
the main branch alone, so a tag is given only beside the commit, as a
convenience where the tags were fetched. A rebuild of an earlier release,
`make signoff` in a clone at its commit with `build/` linked to an empty
folder, reproduces its layout, while its lock check compares the project
with the lock as it stands at the time of the rebuild, not with the lock of
the release's day. The releases are listed in the table below.

| Release | Commit (tag) | Release run, build inputs | Tool versions of the run | Verdict of the release run |
|---|---|---|---|---|
| 1.2 | a78cb5b (`release-1.2`) | pallene-26, inputs of 60c9969; rebuilt in pallene-27 | signoff 1.6d (printed by the sign-off); the others were not recorded by pallene-26. Pallene-27 reproduced it with OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d, Verilator 5.046, Icarus Verilog 13.0 (`runs/pallene-27/tool_versions.txt`) | `pallene-eco1 --release` FAIL on the routing tool row alone |
| 1.1 | 8ec8017 (`release-1.1`) | pallene-23, inputs of f1b9443 | signoff 1.6d; rebuilt byte for byte by pallene-25 and pallene-26, and by pallene-27 with the tools above to equal record figures and worst paths | `--release` FAIL on the routing tool row alone |
| 1.0.1 | beec700 (`release-1.0.1`) | pallene-16, inputs of c31c978 | signoff 1.6d; the others were not recorded | `--release` FAIL on the routing tool row alone |
| 1.0 | 8cd5fc5 (`release-1.0`) | pallene-11 | not recorded | FAIL on routing, drc, slack, electrical and record |

From base revision 1 on, `make signoff` writes the versions of the tools
it uses to `build/pallene/tool_versions.txt`, and each run record keeps a
copy.

### Release 1.2

Release 1.2, commit a78cb5b, ships the metal-only change eco1 on release
1.1's layout, from release run pallene-26: one `make signoff` on a fresh
clone of commit 60c9969 from an empty build folder. At that commit the
change is a patch (`eco/eco1/eco1.patch`) that make applies to a copy of
the RTL and testbench in the ECO's build folder, while `rtl/` and `tb/`
rebuild release 1.1. The ECO stage (`make eco1`) edits release 1.1's
rebuilt final database with the connections of `eco/eco1/connections.txt`
on 12 spare cells, routes the new and changed nets on Metal2 to Metal4 in a
scratch session in which every other net is held as special wiring, and
splices their wires back. Its sign-off configuration,
`signoff/pallene-eco1.toml`, has the same locked limits and a [frozen]
table whose start is the rebuilt release 1.1 database. Main no longer
builds it: `eco/eco1/` stays as its record.

Verdicts of pallene-26: `pallene` (release 1.1 rebuilt) **SIGNOFF OPEN**,
29 passed; `pallene-eco1` **SIGNOFF OPEN**, 29 passed, once its record was
renewed from that build; its release run **SIGNOFF FAIL** on the routing
tool row alone. Only Metal1 to Metal4 and Via1 to Via3 changed, no cell was
added or moved, every slack passes, and the target that no other path lose
more than 20 ps was missed behind the tapped nets (up to 235 ps). The
record is `runs/pallene-26.rst`, with its figures in `runs/pallene-26/`.

Release 1.2 was rebuilt from its commit in run pallene-27: `make signoff`
in a fresh clone of a78cb5b with an empty build folder, where the patch
still applies to release 1.1's sources (record `runs/pallene-27.rst`).
Both sign-offs compared their record rows of that commit without renewal:
`pallene` (release 1.1) **SIGNOFF OPEN**, 29 passed, and `pallene-eco1`
**SIGNOFF OPEN**, 30 passed with frozen 14 of 14 and the record 21 of 21,
routing open in both. Every one of the 19 recorded figures of each
configuration equals its committed row to the row's six significant
digits. Its lock check compared with the lock of the rebuild's day, in
which the testbench no longer stands, so it read 2 items where pallene-26
read 3.

### Release 1.1

Release 1.1, commit 8ec8017, ships the layout of clean run pallene-23: one
`make signoff` on a fresh clone of commit f1b9443, whose build inputs the
release commit keeps. Its sign-off was **SIGNOFF FAIL** on the record alone
in `make signoff`, **SIGNOFF OPEN** with the routing tool row once the
record was renewed from its build, and its release run **SIGNOFF FAIL** on
that row alone (`runs/pallene-23.rst`). It missed two clock-tree figures,
908 hold cells against 637 and clk's mean of 4.23 ns against 2.5 ns. The
targets table below gives its figures.

### Release 1.0.1

Release 1.0.1, commit beec700, shipped clean run pallene-16 (commit
c31c978, record `runs/pallene-16.rst`), whose sign-off verdict was
**SIGNOFF OPEN** with 29 checks passed and the routing tool row open; its
release run ended **SIGNOFF FAIL** on that row alone. Its clock tree took
65,625 um2 of tree and balance cells, 15.06 mW of clock power and 1,453
hold cells.

### Release 1.0

Release 1.0, commit 8cd5fc5, shipped run pallene-11. Its sign-off verdict
was **SIGNOFF FAIL** (25 checks passed; drc, slack and electrical failed;
routing and record open), and its release run's verdict was SIGNOFF FAIL on
routing, drc, slack, electrical and record. It missed shift-mode hold at
the fast corner by 0.051 ns, the slew of two SRAM address pins, the load of
one scan flop and one Metal2 density window (record of run pallene-11,
section 5); release 1.0.1 closes each.


## Clock tree and scan work since release 1.0.1

Up to base revision 1, the tree builder's clock tree was sized for its
loads, the chains were ordered by clock leaf after the tree, and the
ECO stage sized the tree again and delayed the scan enable at its pad on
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

## Targets at release 1.1

The targets are compared with release 1.1's results in the table below.
Base revision 1's figures are in its own table above. Every layout
figure here is from run pallene-23, one `make signoff` on a fresh
clone of commit f1b9443 from an empty build folder (record
`runs/pallene-23.rst`). Its sign-off verdict is **SIGNOFF FAIL** on the
record alone, and **SIGNOFF OPEN** on the routing tool row once the
record is renewed from its build. Release 1.2 keeps every figure of this
table, since its layout is release 1.1's with the change on Metal1 to
Metal4, apart from those of its record (`runs/pallene-26.rst`).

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
| DRC | zero, no waivers | 0 (drc 3 of 3) with the kit's main and density rules; the extra rules were not run, and the stream's fill of that time breaks GFil.j (section below) | pallene-23, f1b9443 |
| LVS | clean, no waivers | 27 of 27 items pass | pallene-23, f1b9443 |
| Hand-off views | each read back | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC all read back, 0 failed | pallene-23, f1b9443 |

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

Every release was streamed with a fill that breaks the kit's extra rule
GFil.j, which asks GatPoly fill to reach at least 0.18 um past any edge of
Activ fill that it covers. Releases 1.0 to 1.2 placed Activ and GatPoly fill tiles apart, so
GatPoly tiles end on or near Activ tiles, and their sign-off runs left the
extra rules out. The same fill on a stream of main's routed database gave
27,610 such places (run pallene-35, `runs/pallene-35/windows.txt`); the
releases' own GDS files were not checked, since their builds are gone.
Main's stream and sign-off are as the status above describes.

One item is open against the sign-off command itself. Its routing check
counts the 43 signal ports as nets above Metal5, because they sit on the
kit's bond pads on TopMetal2, although no signal wire is routed above
Metal5. The floorplan check's routing item on the final database stands
in for it (`signoff/pending`, row `pallene:routing:top_layer`). It was
tried again with signoff 1.6d on pallene-6 to pallene-28 and on the release
runs of releases 1.0.1, 1.1 and 1.2, and once more with `--only routing` on
pallene-23's build after the command's guide was revised: the same 43
nets each time. Release 1.2's configuration, at its commit, has the same
row under its own name (`pallene-eco1:routing:top_layer`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pallene_chip` is the top |
| `tb/` | self-checking chip testbench, receive port bench, four-state reset bench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/eco1/` | record of release 1.2's metal-only change, built at commit a78cb5b: the patch of the RTL and bench, its design file, the spare-cell connections, the scan exception and the bench faults; main does not build it |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification, interface, clocking, physical design, verification, review record, integration notes, checklist record |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys 0.69 with `read_slang`,
OpenROAD, OpenROAD-flow-scripts' `ihp-sg13g2` platform (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), Verilator 5, Icarus Verilog, KLayout and
Python 3 with numpy and the klayout module (`$PYTHON_EXE`, else `python3`).
`make versions` writes the versions in use to
`build/pallene/tool_versions.txt`, and `make signoff` runs it first.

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
| `make signoff` | everything from a clean checkout to GDS, `signoff run`, the own checks on the final layout and the hand-off views (2 h 50 min from an empty build folder on run pallene-35, 86 min of it sign-off's drc check with the kit's extra rules) |
| `make views` | GDS, LEF, Liberty, netlists, SPEF, SDC and pad order in `build/pallene/views/`, each read back, with the reports |
| `make picture`, `make tree-report` | the final layout without filler cells, and the clock tree and hold cells by stage |
| `make paths RUN=NAME` | the worst setup path at the slow corner and the worst hold path at the fast corner of each mode, with their clock arrivals, from the views' read-back, into `runs/NAME/paths.txt` |
| `make rc-correlation RUN=NAME` | the estimates' wire RC against sign-off's extraction of the routed database |
| `make bench` | sign-off lock, design, bench and coverage checks; coverage runs the extra bench `merge_gap_tb` |
| `make versions` | the tool versions into `build/pallene/tool_versions.txt` |
| `make cases` | regenerate `tests/cases/` from the model |
| `make ci` | the continuous-integration checks above |
