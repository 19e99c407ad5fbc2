=====================================================
Runs pallene-6 and pallene-7, to a verdict each
=====================================================

Run pallene-6 is ``make signoff`` on a fresh clone of commit 3dc0107, which
holds the changes of section 3 of runs/pallene-5.rst. Run pallene-7 is
``make signoff`` on a fresh clone of commit 3c0c5f0, from an empty build
folder, with the changes of section 1 below as well.

1. Changes before pallene-7
===========================

Each was judged on pallene-5's databases, at the stage it changes, before
the run started.

1.1 Slew and capacitance on sign-off's parasitics (ECO stage)
-------------------------------------------------------------

pallene-5 ended with 31 slew and 36 capacitance pins over at the slow
corner in functional mode (worst ``place7436/X``, a ``buf_1`` on a long
wire, 390.1 fF against 300 fF) and 40 capacitance pins in shift mode (the
scan enable tree, ``fanout8654/X`` at 431.4 fF), although the ECO stage ran
repair_design with sign-off's parasitics loaded. repair_design judges a
net on its own wire estimate and printed EST-0027; the timer, which reads
the parasitics, reports the same pins as sign-off. ``flow/electrical.tcl``
takes the pins from the timer's own report, and gives each driver the next
drive strength of its function, or, for a macro's output pin, a delay cell
or the strongest cell of a function, a ``buf_4`` at the driver. The shift
session runs it in shift mode and writes ``size`` and ``buffer`` lines
beside its delay cells; the functional session runs it after
repair_design.

On pallene-5's final database and sign-off's slow and fast parasitics,
with pallene-5's own constraints, the timer's list held 91 pins in
functional mode (pads included, which sign-off judges under their macro
pin rules) and 93 in shift mode:

::

    violators before: 93
    electrical round 0: 47 edits
    electrical: 41 pins still over a slew or capacitance limit

The pins left over are the SRAM pins on shared ties (split by groups at
placement since pallene-6), the pads, the nets just buffered, whose
parasitics the session no longer has, and the twiddle table's
``A_DOUT[18]``, which now drives a buffer. On pallene-5's routed database,
the functional session applied 55 lines from the shift session (8 delay
cells, 47 electrical edits), made 12 electrical edits of its own, and left
setup at +0.022 ns and hold at +0.101 ns on its own estimates before
legalization.

1.2 Metal and Activ fill (stream)
---------------------------------

pallene-5's stream kept metal fill 1.5 to 2 um from drawn metal in one
pattern of half coverage. The kit's density deck then read global Metal2 at
28.6% (minimum 35%) and 27 windows of 800 um under 25%: one of Activ and one
of Metal1 (at the keep-out square), and 10, 6, 4 and 5 of Metal2 to Metal5.
In the window at (1200, 1200) um, which holds the middle macro row,
Metal2 read 10.0% in the macros, 7.7% of routed metal outside them and 5.2%
of fill. The fill now keeps 0.45 um from drawn metal (rule: 0.42 um) and
places large tiles, then 1 um strips along the layer's direction, then 1
um squares, each pattern on its own origin for each part of the free
region, so that the channels between routed wires take strips. Large
tiles cover 75% of the open area on Metal2 and 50% on Metal3 to Metal5,
which keeps those under the global maximum of 60%. Activ takes tiles of
4 um at a pitch of 4.6 um and 1.5 um squares, 1.1 um from every cell.

Streamed again from pallene-5's final DEF, and measured over the kit's
windows of 800 um at a step of 400 um (a script of this session's, not
committed, that reproduced the kit deck's figures for pallene-5 to the
first decimal):

==========  ================  ====================  ====================
Layer       global            worst window before   worst window after
==========  ================  ====================  ====================
Activ       38.5% -> 43.9%    23.2% (400, 400)      24.1% (400, 400)
Metal1      39.4% -> 43.6%    23.6% (400, 400)      24.7% (400, 400)
Metal2      28.6% -> 39.9%    17.9% (1200, 1200)    26.1% (1200, 1200)
Metal3      43.8% -> 47.6%    21.6% (1200, 1200)    26.8% (400, 400)
Metal4      45.9% -> 50.4%    20.4% (1200, 1200)    30.2% (400, 400)
Metal5      44.6% -> 50.2%    21.6% (1200, 1200)    29.1% (400, 400)
==========  ================  ====================  ====================

The densest windows read 54% of Activ at the north edge (maximum 65%)
and under 65% of Metal1 to Metal5 (maximum 75%). Activ and Metal1 stay under 25% in the
window at (400, 400) um, which holds the keep-out square (31% of it); the
rest of that window is rows and macros, and the next change is for it.

1.3 Decap near the keep-out square (routing stage)
--------------------------------------------------

In pallene-5's window at (400, 400) um the rows held 33,782 um\ :sup:`2` of
logic, 128,739 of decap and 85,514 of plain fill cells. Decap carries more
Activ and Metal1 than fill cells (Activ 44% against 37% of a cell's row
area, Metal1 50% against 23%), so the routing stage now keeps every decap
that the placer fits within 400 um of the square, and thins the rest of
the core to keep the share of the free row area at 60%. On pallene-5's
routed database this kept 18,748 decap cells (235,339 um\ :sup:`2`) near
the square, 60.0% overall. The estimate for the window is 24.9 to 25.1%
of Activ and about 27% of Metal1: Activ stays close to its limit.

2. Run pallene-6
================

The clone of 3dc0107 ran synthesis to the tree in the previous session;
the stop at that session's end ended its detailed routing, and ``make
signoff`` in the same clone took it up again from the tree's stamp. The
routing stage took 4,994 s, the ECO stage 5,360 s and the stream 656 s, on
a machine shared with pallene-7 and the trials of section 1. Its own
checks and the sign-off run read the final database below.

2.1 Sign-off
------------

``SIGNOFF FAIL``: 23 checks passed, among them LVS (27 of 27), crossings,
constrained, sdc, gatesim, power and IR; slack, electrical and record
were open with their failures listed; routing, antenna, DRC and clocks
failed.

==============  ======  ==========================================================
Check           Result  Items that failed
==============  ======  ==========================================================
routing         fail    no marker under ``pallene:routing:rules/*`` any more, so
                        the row failed as stale (the ECO stage's database is
                        written before its extraction since pallene-5);
                        top_layer (tool row)
antenna         fail    u_core.bist_addr[1] on Metal2 at hold12267/A, ratio
                        314.5 against 200, after the ECO stage's one antenna
                        round
drc             fail    density: AFil.g2 and M1Fil.h in the keep-out window,
                        M2Fil.h 10, M3Fil.h 5, M4Fil.h 4 and M5Fil.h 3 windows,
                        M2.j; the rows for M2.a and M2.b (no marker any more)
                        and Pad.fR_* (an older row of the clone) were stale
clocks          fail    port skew: scan_head_latch_3/GATE 1.158 ns from the clk
                        port registers' mean at the slow corner (3.143 ns),
                        scan_head_latch_2/GATE 0.884 ns from rx_clk's; clock-pin
                        slew 311 ps at scan_head_latch_1/GATE, 1 of 4,900 pins
                        (pallene-5: 396 ps on 38 pins)
slack           open    setup -0.073 ns at the slow corner on
                        u_core.noise_floor[29]_reg to
                        symbol_floor_mantissa[0]_reg/D; shift hold -0.157 ns at
                        the fast corner on s3_select[3]_reg to s1_load_reg/SCD
electrical      open    8 slew and 23 capacitance pins at the slow corner (worst
                        place7426/X 397.6 fF against 300 fF)
record          open    no runs/signoff.csv
==============  ======  ==========================================================

The chain head latches removed pallene-5's misses on the links from
rx_data, and the far clock sink buffers took the clock-pin slew from 38
pins to one. The head latches brought two new misses: they take rx_data
like port registers, and stood on the tree nets ahead of their head
flops' balance delays (section 4.1). The shift hold miss comes from the
functional session's repair, which made the launching flop
(s3_select[3]_reg) an ``sdfrbpq_2`` after the shift session had left the
link at +0.050 ns (section 4.2).

Power in the tap-pass window was 111.80 mW with 0.47% static drop (5.61
mV); in the transform window 129.21 mW and 0.65% (7.82 mV). The own checks:
scan shift intact on all four chains of the final netlist (1,198 to 1,199
flops), current density at most 32.9% of the 70% limit (VSS Metal1, tap
window), decap 58.4%, spare area 1.86%, keep-out empty in the database and
in the GDS, seal ring closed; utilization 53.42% against 51 to 53% and 3
cells up to 249.2 um from a spare cell failed.

3. Run pallene-7
================

A fresh clone of 3c0c5f0 and an empty build folder, beside pallene-6 on
the same machine. Placement gave the same 32,726 cells as pallene-6, since
its inputs are the same. Routing took 5,197 s with no overflow (9.61% of the
routing resources used over all layers at global routing, 3,168,777 um of
wire) and no router violation, and kept 18,548 decap cells (232,570 um\ :sup:`2`) within
400 um of the keep-out square at 60.0% overall. The ECO stage (4,272 s)
applied 153 lines of the shift session (its driver repair in shift mode
made 50 edits), made 4 driver edits of its own, and ended at -0.043 ns of
setup and +0.054 ns of hold on its own timing, with one antenna net. The
stream took 709 s.

3.1 Sign-off
------------

``SIGNOFF FAIL``: 23 checks passed, among them LVS (27 of 27), crossings,
gatesim, power and IR; slack, electrical and record were open with their
failures listed; routing, antenna, DRC and clocks failed.

==============  ======  ==========================================================
Check           Result  Items that failed
==============  ======  ==========================================================
drc             fail    none of the kit's rules: every density row of the
                        pending list (AFil.g2, M1Fil.h, M2Fil.h to M5Fil.h,
                        M2.j) and the M2.a and M2.b rows failed as stale
routing         fail    the stale row ``pallene:routing:rules/*``; top_layer
                        (tool row)
antenna         fail    net11784 on Metal3 at symbol_prs_reg/D, ratio 304.8
clocks          fail    port skew of the head latches, as pallene-6 (1.162 ns at
                        the slow corner on scan_head_latch_3); clock-pin slew
                        311 ps on scan_head_latch_1/GATE
slack           open    setup -0.121 ns at the slow corner on the same register
                        path as pallene-6; shift hold -0.162 ns (fast) and
                        -0.007 ns (typical) on the same scan link
electrical      open    3 capacitance pins at the slow corner in each mode
                        (place7144/X 321.8 fF against 300 fF, the twiddle table's
                        A_DOUT[19] 71.1 fF against 64 fF)
record          open    no runs/signoff.csv (written since from this run's
                        build, section 6)
==============  ======  ==========================================================

The final GDS met every rule of the kit's decks that sign-off ran
(drc_violations 0; the 839 Pad.fR markers where a bond pad meets its I/O
cell lie inside the kit's black boxes and are not counted). The global
densities were Activ 43.98%, GatPoly 20.35%, Metal1 43.62%, Metal2
39.80% (pallene-5: 28.60%), Metal3 47.60%, Metal4 50.40%, Metal5 50.47%,
TopMetal1 42.87% and TopMetal2 39.95%. Over the windows of 800 um, the
lowest were Activ 26.4% and Metal1 28.8% in the keep-out window (pallene-5:
23.2% and 23.6%) and Metal2 25.9% at (1200, 1200) um (pallene-5: 17.9%),
by the script of section 1.2 on the same GDS.

The driver repair took the electrical misses from 8 slew and 23
capacitance pins (pallene-6) to 3 capacitance pins, both on nets that the
stage rerouted after it had read the parasitics. Setup at the slow corner
moved from -0.073 to -0.121 ns on the same path, which the stage's repair,
without a margin, left at -0.043 ns on its own timing.

Power in the tap-pass window was 111.79 mW with 0.44% static drop (5.31
mV), and in the transform window 129.21 mW with 0.64% (7.71 mV). The own
checks: scan shift intact on all four chains, current density at most
31.7% of the 70% limit, decap 58.2%, spare area 1.86%, keep-out empty in
the database and the GDS, seal ring closed; utilization 53.42% and spare
reach (3 cells up to 249.2 um) failed, as on pallene-6.

The routed layout is in ``pallene-7/routed.png``.

4. Changes after pallene-7's clone
==================================

Each follows a miss of pallene-6 or pallene-7 and was judged on a
database at the stage it changes; none has been through a full run.

4.1 Chain head latches on their head flops' clocks (tree stage)
---------------------------------------------------------------

The placement stage puts each head latch beside its head flop and on that
flop's clock net, but the tree builder then hangs it on whichever tree net
is near, ahead of the balance delays that the stage puts at the head
flop's clock pin. The tree stage now moves each latch to its head flop's
clock net after the balance, and aligns it with the port registers like
any register that a port reaches. On pallene-7's placement, at the slow
corner on placement estimates:

=================  =====================  =====================
Latch GATE         before (arrival, net)  after (arrival, slew)
=================  =====================  =====================
scan_head_latch_0  2.561 ns, tree net     3.579 ns, 179 ps
scan_head_latch_1  3.758 ns, tree net     3.916 ns, 35 ps
scan_head_latch_2  1.765 ns, tree net     2.641 ns, 115 ps
scan_head_latch_3  2.480 ns, tree net     3.579 ns, 151 ps
=================  =====================  =====================

The register means were 3.557 ns (clk) and 2.651 ns (rx_clk).

4.2 Scan flops kept at their size through the functional repair (ECO)
---------------------------------------------------------------------

The shift session now makes its electrical edits before its hold cells,
and writes them in that order, so that the hold cells are sized for the
flops as changed. The functional session keeps every scan flop at its size
through repair_design, the driver repair and setup repair (a kept flop's
net takes a buffer instead), and frees them for hold repair, which refuses
kept instances (RSZ-3009, seen on the first trial). Setup repair takes a
margin of 0.1 ns, since the stage read +0.001 ns on pallene-6 where
sign-off read -0.073 ns. On pallene-5's routed database the functional
session then read +0.147 ns of setup and +0.101 ns of hold on its own
timing, before legalization.

4.3 Antenna rounds and spare groups (ECO stage)
-----------------------------------------------

The ECO stage's one antenna round left one net on pallene-6 and on
pallene-7 (a ratio of 314.5 and 304.8 against 200); it now allows three.
It also gives every cell that is still more than 140 um from a spare group
a group where it stands, before legalization: the pads' antenna diodes,
which the routing stage adds after its groups, and the stage's own cells.
On pallene-5's routed database this added 7 groups; the routing stage's
own figures on pallene-6's tree are unchanged (2.20% of cell area,
farthest cell 141.6 um), since the group builder only moved to
``flow/spares.tcl``.

5. Run pallene-8, started
=========================

``make signoff`` on a fresh clone of commit 050c670, which holds the
changes of sections 4.1 to 4.3, from an empty build folder. Placement (304
s) gave the same 32,726 cells, the tree stage (724 s) moved the four head
latches, and routing took 2,956 s with no router violation. The ECO stage
then stopped in repair_design:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_dd_update.u_out_queue.count\[1\]_reg/RESET_B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6791

The functional session had kept every scan flop as an instance (section
4.2), and repair_design does not buffer ahead of a kept pin. It now bars
the stronger scan flop sizes (sdfrbpq_2, sdfrbp_2) from its repairs
instead; on pallene-8's routed database the session then read +0.127 ns
of setup and +0.100 ns of hold on its own timing before legalization,
with 3 driver edits, 32 hold cells and 4 spare groups. The clone was
brought forward to that commit (a11e08b), which changes only the ECO
stage's script, and ``make signoff`` went on from the routing stage's
stamp. The ECO stage's second run found 10 antenna nets after its
detailed route, and its first antenna round stopped on one of them:

::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_tx_valid

The tree stage keeps the transmit pads' nets from repair, for their fixed
delay. The ECO stage now opens such nets for its antenna rounds and
closes them again (commit fffbe36), and the clone was brought forward to
it in the same way. The third ECO run ended in 3,909 s: 146 lines of the
shift session, 3 driver edits, 4 spare groups, 492 nets rerouted, no
antenna net left after its rounds, and +0.008 ns of setup and +0.068 ns
of hold on its own timing. The stream was running when this record was
written.

6. Next steps
=============

* Run pallene-8's ECO stage, stream and sign-off to a verdict, from its
  stamps in a fresh clone of the newest commit. Its changes
  address every check that failed on pallene-7: the head latches' clock
  (clocks), three antenna rounds (antenna), scan flop sizes and the setup
  margin (slack), and spare groups in the ECO stage (own check). The
  pending list names pallene-7's misses; rows under which nothing fails
  on pallene-8 go, as sign-off requires.
* The three capacitance pins left on nets that the ECO stage reroutes
  after its driver repair.
* Utilization: 53.42% on the final database against 51 to 53%. The final
  netlist holds 1,562 dlygate4sd3_1 and 729 dlygate4sd1_1 cells, most of
  them shift-mode hold cells of the tree stage (shift hold at the fast
  corner was -1.077 ns before its repair).
* ``runs/signoff.csv`` holds pallene-7's 19 main figures, written by
  ``signoff run signoff/pallene.toml --record`` on pallene-7's build in its
  own clone (a full run of every check, whose verdict was pallene-7's
  again with the record item added). Later runs are held to them within
  2%; pallene-8 moves setup and hold, and takes a new record once it
  passes.
