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

![Final layout of release 1.2 (run pallene-26), without filler cells](runs/pallene-26/final.png)

The picture shows the final layout of release 1.2, the metal-only change
eco1 on release 1.1's layout, from run pallene-26 (commit 60c9969,
`make eco1-picture`: the final database without its filler and decap
cells). At this scale it is release 1.1's layout (run pallene-23), since
the change adds 2,655 um of wire on Metal2 to Metal4 (the scratch router's
total) between about (1,690, 1,570) and (1,810, 1,710) um, near the core's
centre.
The transform banks and twiddle table stand along the north edge, the
tap-state banks in the middle and the estimate and previous-carrier banks
along the south edge, with the upper logic band between the first two rows
and the lower band between the last two. The grid's TopMetal stripes cross
the core, the process-monitor square is empty in the south-west corner,
and the 61 pads with their bond pads surround the core.

## Status

Release 1.2 is release 1.1's layout with one metal-only change, eco1,
made with the spare cells that release 1.1 carries. It adds CONTROL bit 3,
BIST_INJECT, whose run fails every macro on purpose so that the nine fail
bits, BIST_PASS low and their read-back can be exercised, and the
read-only REVISION register at 0x10, which reads 0x0001 (specification,
section 6). Its release run, pallene-26, is one `make signoff` on a fresh
clone of commit 60c9969 from an empty build folder (record
`runs/pallene-26.rst`). It rebuilt release 1.1's layout, whose own
sign-off passed the record check against pallene-23's record without
renewal, and then built and signed off the change as `pallene-eco1`.

The verdicts of pallene-26's build are these:

- `pallene`, release 1.1 rebuilt: **SIGNOFF OPEN**, 29 checks passed, the
  record 21 of 21 against pallene-23's record without renewal, routing
  open (`runs/pallene-26/signoff.txt`).
- `pallene-eco1` in `make signoff`: **SIGNOFF FAIL** on the record alone,
  since commit 60c9969 held no record rows for it yet; 29 checks passed,
  frozen, equiv and rtl among them, routing open
  (`runs/pallene-26/eco1-signoff.txt`).
- `pallene-eco1` with `--record` on the same build: **SIGNOFF OPEN**, 29
  passed, routing open; the 19 figures it wrote equal the rows committed
  before the run from the trial layout eco1-t3, the same layout
  (`runs/pallene-26/record.txt`).
- `pallene-eco1` with `--release` on the same build: **SIGNOFF FAIL**, 30
  checks passed (the record 21 of 21 among them) and routing failed on the
  same 43 port nets, since the release bars allow nothing open
  (`runs/pallene-26/release.txt`).

The design is **not signed off**: only SIGNOFF PASS is, and the open items
are these:

- the sign-off command's routing check, which counts the 43 signal ports
  on the bond pads' TopMetal2 as wires above Metal5, in both
  configurations (tool rows `pallene:routing:top_layer` and
  `pallene-eco1:routing:top_layer` in `signoff/pending`; the floorplan
  check's routing item stands in);
- the reference model's property check of the noise floor's step
  (`model-snr_step_floor_follows`);
- two clock-tree figures of release 1.1, which the change keeps: 908 hold
  cells against at most 637, and clk's mean insertion delay of 4.23 ns at
  the slow corner against the plan's 2.5 ns (`runs/hold-cells.rst`);
- the change's timing target that no path off the new cells lose more
  than 20 ps against pallene-23 (section below);
- the reset of the BIST_INJECT flop, which no bench run can see from the
  pins, since every run loads the flop when its BIST_START is accepted;
  the sign-off equivalence and rtl checks compare the flop's reset with
  the RTL's (`eco/eco1/bench-faults.rst`).

## Release 1.2: the metal-only change eco1

The change is a patch (`eco/eco1/eco1.patch`) that make applies to a copy
of the RTL and testbench in the ECO's build folder, so that the frozen
sources in `rtl/` and `tb/` still rebuild release 1.1. The copy is
synthesized for the equivalence check. The ECO stage (`make eco1`) then
edits release 1.1's rebuilt final database with the connections of
`eco/eco1/connections.txt`, routes the new and changed nets on Metal2 to
Metal4 in a scratch session in which every other net, with its patches,
is held as fixed special wiring, and splices their wires back, checking
that each one writes back as the scratch session wrote it. No antenna
repair runs, since a diode would be a new cell. The change has its own
sign-off configuration, `signoff/pallene-eco1.toml`, with the same locked
limits, its own design file and a [frozen] table whose start is the
rebuilt release 1.1 database. The three trial layouts that led to the
stage as it is are recorded in `runs/eco1-trials.rst`.

The figures of the change are compared with release 1.1's in the table
below. Each is from run pallene-26 (commit 60c9969), whose release 1.1
rebuild equals pallene-23 (its final DEF is pallene-23's byte for byte).

| Figure | Target | pallene-23, release 1.1 | pallene-26, release 1.2 (eco1) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF OPEN with the routing tool row alone, frozen, equiv and rtl passing | OPEN (routing) once the record was renewed | OPEN (routing) with the record renewed, 29 passed, frozen 14 of 14, equiv 6 of 6, rtl 6 of 6; FAIL on the record alone in `make signoff`, before the rows existed; release run FAIL on routing alone |
| Cells added, removed, resized, moved (frozen) | 0, apart from the named except entries | - | 0, 0, 0, 0; 30 nets rerouted; the clock tree kept but for the one added sink, the flop of the except entry |
| Masks changed | none from Metal5 up, no base layer | - | Metal1 to Metal4 and Via1 to Via3, fill of Metal2 to Metal4 among them; none of the 34 frozen layers (own check, integration notes section 10) |
| Spare cells used and left | reported by group; those left within 150 um of every cell | 801 in 89 groups by name, farthest cell 133.6 um | 12 used (8 of spare_eco5, 4 of spare_12), 789 left in 89 groups; farthest cell 133.6 um from a spare left (own check) |
| Setup, func, slow / typ / fast | each passes | +0.198 / +0.714 / +0.907 ns | +0.198 / +0.714 / +0.907 ns |
| Hold, func, slow / typ / fast | each passes, fast margin not narrowed | +0.159 / +0.112 / +0.017 ns | +0.157 / +0.111 / +0.017 ns (prev0's A_DIN[31], as before) |
| Setup and hold, shift | each passes | setup 0.000 ns (head latches), hold +0.159 / +0.112 / +0.017 ns | setup 0.000 ns, hold +0.157 / +0.111 / +0.017 ns |
| Paths through the new cells | listed with their slack | - | worst hold +0.147 ns (`req_wdata[3]` to the inject flop, fast), worst setup loss 0.599 ns on the fail bits, which keep 2.34 ns (slow) |
| Other paths' loss against pallene-23 | at most 20 ps | - | **not met**: 85 endpoints lose more than 20 ps at the slow corner in functional mode, 10 behind the new cells, 60 behind a tapped net (up to 235 ps) and 15 elsewhere (up to 34 ps) |
| IR drop, tap and transform windows | at most 1.6% | 0.49% at 104.57 mW, 0.53% at 122.50 mW | 0.49% at 104.58 mW, 0.53% at 122.51 mW |
| Current density | under 70% of the LEF's DC limit | 26.2% of the 70% bar (VSS Metal1) | 26.2% of the 70% bar (VSS Metal1) |
| Decap | at least half of free row area | 57.3% | 57.3% |
| Electrical | Liberty and SDC limits | 19 of 19 | 19 of 19 |
| DRC, density included | zero | 3 of 3 | 3 of 3 |
| LVS | clean | 27 of 27 | 27 of 27 |
| Antenna | zero, no diode added | sign-off 1 of 1, strict check 0 items | sign-off 1 of 1, strict check on the ECO's GDS 0 items |
| Scan chains | four, intact, flop off the chains named | 4 of 1,198 to 1,199 flops, shift intact | the same four, shift intact on the final netlist; coverage 4,795 of 4,796 flops with the flop as the one named exception |
| Bench and gate simulation | pass, injected runs included | bench 17 of 17, gatesim 24 of 24 | bench 17 of 17, gatesim 24 of 24, mutants 2 of 2 on the patched RTL and bench |

The target that no other path lose more than 20 ps is missed. Every
path still meets timing, and the worst slacks of each mode and corner
are release 1.1's apart from hold at the slow and typical corners (+0.157 against +0.159 ns in both modes, and +0.111 against +0.112 ns at the typical corner). The
losses lie behind the nets that the change taps: a register output that
now also drives a spare gate 50 to 110 um away loses up to 235 ps on
its other paths (`u_core.req_addr[0]_reg/SCD` at the slow corner), and a
few endpoints near the new wires lose up to 34 ps, likely by
coupling to them, which was not traced. A tap that costs under 20 ps
would need a spare within a few micrometres of each register, and group
spare_eco5, the nearest, is fully used. One layout was judged against
this target, so the three-attempt clause was not reached.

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
record is renewed from its build. Release 1.2 keeps every figure of this
table, since its layout is release 1.1's with the change on Metal1 to
Metal4, apart from those given in its own table above.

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

## Release 1.2

Release 1.2 (tag `release-1.2`) ships the metal-only change eco1 on
release 1.1's layout, from run pallene-26: one `make signoff` on a fresh
clone of commit 60c9969 from an empty build folder. That one run rebuilt
release 1.1's layout and signed it off, applied the patch, synthesized the
patched copy, ran the ECO stage and signed off `pallene-eco1`, with its
transform window, the strict antenna check of its GDS, the mask and spare
reports, the endpoint comparison, the own checks on its layout and its
hand-off views. The tagged commit adds the run's records; its build
inputs equal 60c9969's.

The verdicts are those of the status section above:
`pallene` **SIGNOFF OPEN**, `pallene-eco1` **SIGNOFF OPEN** with the
record renewed from this build, and the release run of `pallene-eco1`
**SIGNOFF FAIL** on the routing tool row alone.

**Nothing is signed off**: only SIGNOFF PASS is. The open items are those
of the status section above.

The checklist record (`doc/checklist.rst`), the integration notes'
register map, metal-only change section and open items
(`doc/integration.rst`), the report excerpts in `runs/pallene-26/`, the
worst setup and hold paths of each mode (`runs/pallene-26/paths.txt`,
`make paths`) and the picture come from pallene-26's build of the change.

To rebuild, clone the repository at the tag, link `build/` to an empty
folder and run `make signoff` (about three and a half hours on 15 cores,
with the thread counts pinned in the flow), then `signoff run
signoff/pallene-eco1.toml --release --out build/signoff/release-eco1`. The
views of release 1.2 are in `build/pallene-eco1/views/`, and those of
release 1.1 in `build/pallene/views/`.

### Release 1.1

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
tried again with signoff 1.6d on pallene-6 to pallene-26 and on the release
runs of releases 1.0.1, 1.1 and 1.2, and once more with `--only routing` on
pallene-23's build after the command's guide was revised: the same 43
nets each time. Release 1.2's configuration has the same row under its own
name (`pallene-eco1:routing:top_layer`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pallene_chip` is the top |
| `tb/` | self-checking chip testbench, receive port bench, four-state reset bench |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the own checks' bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/eco1/` | release 1.2's metal-only change: the patch of the RTL and bench, its design file, the spare-cell connections and the scan exception |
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
command's lock, design, bench, coverage and mutant checks, the lock,
design and bench checks of release 1.2's patched copy, the flow through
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
| `make eco1` | release 1.2: the patched copy in `build/pallene-eco1/src/`, its synthesis and the ECO stage on release 1.1's final database |
| `make eco1-signoff` | release 1.2's sign-off, strict antenna check, mask and spare reports (`make check-eco1`), endpoint comparison (`make eco1-timing`), own checks and views; `make signoff` runs it last |
| `make eco1-picture`, `make eco1-clock-report` | release 1.2's layout picture, and its clock nets' transition for the checklist record |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerate `tests/cases/` from the model |
| `make ci` | the continuous-integration checks above |
