==============================================
Runs pallene-33 and pallene-34: the merge fix
==============================================

Pallene-33 is the full layout of the merge fix, the drop bound of 5 ns and
the corrected crossing reasons (commit b36282f), laid out from an empty
build folder in a fresh clone with threads pinned as the Makefile sets
them. Pallene-34 repeats its ECO stage and everything after it on
pallene-33's routed database, with one antenna diode added by the ECO
list. The tools are those of ``pallene-34/tool_versions.txt`` (OpenROAD
26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d).

1. What ran
===========

``make final`` ran from commit b36282f through synthesis, floorplan, grid,
placement, the tree stage, routing, the ECO stage and the finish. The ECO
stage ended at -0.031 ns of functional setup (section 3), and the database
went no further.

The ECO stage and everything after it then ran again with ``make signoff``
in a clone of commit d36ab16, on the same build folder. Commit d15111f,
between the two, changed a comment in ``rtl/spi_port.sv``, so the stamp of
synthesis and of every stage after it differs from the build's. Synthesis
of d36ab16's RTL into a scratch folder gave a netlist equal byte for byte
to the build's ``1_synth.v``, and the run was given the build's synthesis
stamp on the command line (``make signoff SYNTH_ID=f365bf60a322e4eb``),
so that the placed, tree and routed databases were reused. The record was
then renewed from this build with ``signoff run --record`` in a clone of
commit 6bbcab9.

Pallene-34 ran ``make signoff`` with the same stamp in a clone of commit
b2d414b, in a copy of pallene-33's build folder. Its ECO list
(``eco/timing.txt``, commit 10b7e8c) puts an antenna diode beside the one
gate that pallene-33's strict antenna check found over the limit.

2. Verdicts
===========

Pallene-33's ``make signoff`` gave **SIGNOFF FAIL**, 27 checks passed.
Electrical failed only because its fanout pending row found nothing left
to cover (the row is removed), and the record failed on two figures that
the 5 ns drop bound moved: 11,604 excepted endpoints against 11,588, and a
sum of maximum delays of 23 ns against 18 ns. Routing is open on the tool
row. The strict antenna check failed on one net (section 4). The record
renewal gave **SIGNOFF OPEN**, 27 passed, with routing and electrical open,
electrical on the 21 bond pads alone (``pallene-33/record.txt``).

Pallene-34: ``make signoff`` in a clone of b2d414b, which holds the renewed
record: **SIGNOFF OPEN**, 28 checks passed with the record 21 of 21 among
them, and routing and electrical open on their tool rows alone. The strict
antenna check, the own checks on the final layout, the hand-off views and
the tree report passed, and the target ended with exit status 0.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 78 s
   PASS  bench        17 of 17 items passed, 96 s
   OPEN  electrical   15 of 19 items passed, 112 s
   PASS  slack        42 of 42 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 164 s
   OPEN  routing      5 of 6 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 1203 s
   PASS  lvs          27 of 27 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 2195 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN pallene (not signed off): 28 passed; open: routing, electrical

3. Setup on the SPI inputs
==========================

The first ECO stage put a sg13g2_dlygate4sd3_1 ahead of
``u_core.u_spi_port.held_wdata[0]_reg/D``, and one each ahead of
``held_addr[0]`` and ``u_frame.command[1]``, for shift-mode hold. The
shift session steps a pin's cell from sg13g2_buf_1 up to the sd3 while the
pin holds by less than 0.1 ns at any corner, and it times only the shift
mode. The functional path from ``spi_mosi`` already held the tree stage's
two sd3 cells, and the ECO's cell took its setup from +0.628 to -0.031 ns
at the slow corner. The stage's setup repair could not buffer the pad's
output (RSZ-0075) and gave up.

.. code-block:: text

   spi_mosi (in)                                         38.000
   u_pad_spi_mosi/p2c (sg13g2_IOPadIn)          1.401    39.401
   hold10010/X (sg13g2_dlygate4sd3_1)           0.884    40.301
   place8864/X (sg13g2_buf_2)                   0.252    40.557
   hold10011/X (sg13g2_dlygate4sd3_1)           0.844    41.405
   eco_delay_8010188/X (sg13g2_dlygate4sd3_1)   0.742    42.153
   data required time                                    42.122
   slack (VIOLATED)                                      -0.031

Commit d36ab16 adds a session (``flow/setup_budget.tcl``) that writes the
functional setup slack of every register pin within 3 ns on sign-off's
parasitics, and the shift session adds or steps up a cell only while the
pin keeps 0.2 ns of it. Each cell is counted at its largest delay with
wire as fresh insertions on this routed database read it: 0.25 to 0.41 ns
for sg13g2_buf_1, 0.42 to 0.56 ns for sd1, 0.47 to 0.52 ns for sd2 and
0.77 to 0.83 ns for sd3, taken as 0.45, 0.62, 0.62 and 0.92 ns. The
session's own timing read a stepped-up cell at about half its delay, since
replace_cell leaves the extracted nets as they were, so it is not used for
the budget. The three SPI pins then kept shift-mode hold of +0.036,
+0.069 and +0.072 ns, and the ECO stage ended at +0.493 ns of setup and
+0.107 ns of hold (``pallene-33/eco.txt``).

4. Strict antenna check
=======================

On pallene-33's GDS the strict antenna check found two gate areas of one
pin over the limit from Metal3 up: the scan data pin
``u_core.u_twiddle_gen.x_upper[9]_reg/SCD``, whose scan link from
``u_core.u_echo_list.slot_delay[0][30]_reg`` reaches it on Metal2 before
the driver's diffusion joins the net. The cumulative ratio is 201.0
against 200, of which 194.3 is Metal2 (``pallene-33/antenna.txt``). The
router's check and sign-off's antenna check passed the net, since they
count the driver's diffusion on every layer. The ECO list now takes
``diode PIN`` lines, and ``eco/timing.txt`` puts the kit's diode beside
that pin. On pallene-34's GDS the strict check found no item
(``pallene-34/antenna.txt``), and the diode moved the other figures of
section 5 by at most 0.002 ns and 6 um2.

5. Figures against the targets
==============================

The figures below are from the runs' sign-off, their own checks and
``make tree-report`` on sign-off's extraction at the slow corner, beside
pallene-32, the clock tree revision's full run before the merge fix.

=============================================  ====================  ======================  ======================  ======================
Figure                                         Target                pallene-32              pallene-33              pallene-34
=============================================  ====================  ======================  ======================  ======================
tree levels, clk pad to a register             at most 16            8                       8                       8
delay cells in clock paths                     none                  0                       0                       0
clk mean over its own registers, func          at most 2.5 ns        2.021 ns                2.084 ns                2.083 ns
span func: clk / rx_clk / spi_sck              at most 0.5 ns each   0.689 / 0.285 / 0.051   0.428 / 0.311 / 0.097   0.426 / 0.311 / 0.097
span over all registers, shift                 at most 0.5 ns        0.846 ns                **0.519 ns**            **0.519 ns**
spi_sck lag behind clk's mean                  derived, named        1.206 ns                1.062 ns                1.062 ns
hold cells, all stages                         at most 637           120                     101                     101
hold, fast corner, func / shift                at least +0.050 ns    +0.091 / +0.033 ns      +0.099 / **+0.037**     +0.098 / **+0.037**
setup, func, slow                              at least +0.198 ns    +0.038 ns               +0.227 ns               +0.227 ns
clock-pin slew typ / clock-net slow            150 ps / 0.3 ns       146.0 ps / 0.277 ns     133.8 ps / 0.252 ns     133.8 ps / 0.252 ns
data-net transition, slow, bond pads aside     at most 1.0 ns        1.166 ns on 9 pins      met                     met
strict antenna items                           none                  0                       **2 (one pin)**         0
clock power, tap-pass window                   at most 8.61 mW       4.58 mW                 4.53 mW                 4.53 mW
tree and balance cell area                     at most 35,548 um2    12,505 um2              12,412 um2              12,412 um2
cells at synthesis / final                     placed near 32,000    29,235 / 36,326         29,296 / 36,379         29,296 / 36,380
total power, tap-pass / transform window       reported              100.23 / 118.55 mW      100.14 / 118.34 mW      100.14 / 118.34 mW
=============================================  ====================  ======================  ======================  ======================

The other figures of pallene-34: DRC 3 of 3, LVS 27 of 27, antenna 1 of
1, IR drop 0.45% and 0.48%, current density 18.9% of the 70% bar (VSS
Metal1), decap 58.8%, spares 2.02% in 90 groups with the farthest cell
135.2 um away, utilization 52.16% at placement, 33,014 cells placed,
four chains of 1,199 flops intact in the shift simulation, four-state
reset check 6 of 6, data-net check 4 of 4, bench 17 of 17 with the
merge gap bench's two runs passing in coverage and mutants, gate
simulation 24 of 24, 26,282 cycles per reference symbol and 16 cycles of
latency. The worst functional setup path is between registers
(``u_dd_update.s8_power[0]`` to the output queue), and at the typical
corner the worst is the SPI input ``spi_mosi`` at +0.728 ns
(``pallene-34/paths.txt``).

6. Open items
=============

The shift-mode span of 0.519 ns is set by the receive reset
synchronizer's two registers, which arrive at 1.754 ns, 0.086 ns before
any other register, since their multiplexer's test input hangs on a
spine. Without them the span is 0.433 ns. The shift-mode hold of
+0.037 ns at the fast corner is ``spi_mosi`` to
``u_core.u_spi_port.held_wdata[0]_reg``, the pin that the setup budget
held back: one more delay cell would take its functional setup below the
plan's margin. Both stay in ``signoff/pending``, with the routing and
electrical tool rows and the model's floor-step row. The record's
figures are pallene-33's, renewed before pallene-34 ran, and pallene-34
met all 21 of them.

7. Not checked
==============

Pallene-33's first ECO stage was judged by its own closing line and one
STA session, not by sign-off. The budget's cell delays come from seven
insertions on one routed database. Pallene-34's diode was judged by the
strict check alone, as sign-off's antenna check passed the net before it.
