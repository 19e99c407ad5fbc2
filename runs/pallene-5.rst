============================================
Run pallene-5, one make signoff to a verdict
============================================

Run pallene-5 is ``make signoff`` on a fresh clone, from an empty build
folder to a filled and sealed GDS and a full sign-off run with the own
checks. Synthesis, floorplan, grid, placement, tree and routing ran at
commit 1752c74. The ECO stage stopped at its first run (section 2.3), and
the clone was brought forward to commit c42b2ff, which changes only the
ECO stage's scripts, before ``make signoff`` went on; the content stamps
kept every stage up to routing, whose inputs were unchanged. The ECO
stage, the stream and the sign-off run are those of c42b2ff.

1. Changes since pallene-4
==========================

1.1 The chain heads' scan links
-------------------------------

pallene-4 cut the links from rx_data[0] to rx_data[3] to the chain heads'
scan data pins in functional mode, and sign-off's crossings and
constrained checks failed them as four unlisted, unbounded rx_clk to clk
crossings. The functional SDC now bounds them by the same 10 ns max-delay
as every other scan data pin, and a [[crossing]] entry gives the reason:
under scan_en at 0 no scan data pin is selected. A first try at 15 ns,
which leaves room for the 4.5 ns input delay and the shift-mode delay
cells, failed the sdc check in CI's early run:

::

    FAIL  sdc          23 of 24 items passed, 46 s
            fail limits/func: set_max_delay: 15 (at most 10)

The specification's limit on a max-delay bound is 10 ns, so the bound is
10 ns, and the first clone of this run, at commit 8e89400, was stopped in
its tree stage and started again at 1752c74. The early run then passed sdc
(24 of 24) and constrained (19 of 19).

1.2 Shift-mode hold in the ECO stage
------------------------------------

pallene-4 left 22 scan links short of hold in shift mode (-0.094 ns at the
fast corner), since only the tree stage repaired shift mode, on placement
estimates. The ECO stage now opens a session in shift mode first
(``flow/eco_shift.tcl``), with sign-off's parasitics of the routed
database at the slow, typical and fast corners. It makes the same clock
leaf edits as the functional session, since they move the registers'
clock arrivals, then puts delay cells ahead of each register pin that
holds by less than 0.05 ns, growing a pin's cell from ``buf_1`` through
the three delay gates, for up to ten rounds. It writes the cells as
``delay PIN CELL`` lines, which the functional session applies ahead of
its own repairs and routes with the rest.

2. Run pallene-5
================

2.1 Placement, tree and routing
-------------------------------

Placement and the tree gave the figures of pallene-4 to the last digit:
32,555 cells (579,476 um\ :sup:`2`) at +0.092 ns setup, clk registers over
a span of 0.468 ns at the slow corner, SRAM clock leads of 0.56 to 0.67 ns
slow and 0.14 to 0.33 ns fast, every port register group inside its
window, and shift hold after the tree's repair at +0.050 ns fast and
+0.113 ns slow. Routing placed 91 spare groups (2.26% of cell area,
farthest cell 142.6 um) and decap in 60.0% of the free row area, and
reached 0 router violations and 0 antenna nets. Stage times were 60 s
(synthesis), 6 minutes (placement), 10 minutes (tree) and 62 minutes
(routing).

2.2 Shift-mode hold on the routed database
------------------------------------------

On sign-off's parasitics of the routed database, with the clock leaf
edits made, shift mode held by -0.422 ns at the fast corner, -0.412 ns at
the typical one and -0.367 ns at the slow one, on 86 endpoints below the
0.05 ns margin, all scan data pins:

::

    u_core.u_dd_update.s1_transform_reg/SCD                       -0.422
    u_core.e0_q[0]_reg/SCD                                        -0.346
    u_core.u_rx_port.count[8]_reg/SCD                             -0.316
    u_core.u_rx_port.store_i[10][6]_reg/SCD                       -0.178
    u_core.u_dd_update.symbol_floor_mantissa[0]_reg/SCD           -0.094

The session put 88 delay cells on 84 pins and left shift hold at -0.031 ns
fast, +0.061 ns typical and +0.150 ns slow, on one pin that it could not
edit: ``u_core.p0_din[22]_reg/SCD``, whose driver net also feeds a
transmit pad's fixed delay cell, which the tree stage set apart from
repair (RSZ-3017). ``u_core.s1_q[62]_reg/SCD`` is the other such pin; it
held by +0.037 ns.

The stage's first run stopped on that pin, since the error ended the
session, and on the lookup of pins by name: a register named after a bus
bit holds brackets that a pattern reads, while a macro's bus pin takes
them as its index. The session now keeps the pin objects of the timing
paths and lists what it cannot edit, and the functional session finds
each listed pin by its escaped name first.

2.3 ECO stage
-------------

Before its edits, the functional session read setup at -1.156 ns (TNS
-10.311) at the slow corner and hold at -0.007 ns. It put 22 leaf buffers
behind delay cells and 18 buffers into clock nets of more than eight
loads, applied the 88 shift-mode cells, found 22 slew, 40 capacitance and
1 fanout violations (12 cells resized, 3 buffers), resized 9 cells for
setup (to +0.022 ns on estimated parasitics for the changed nets) and
inserted 55 hold buffers. It removed 2,979 decap cells beside the new and
resized ones, rerouted 402 nets, and repaired 2 antenna nets with 2
diodes in one more round, ending with 0 router violations and 0 antenna
nets. On the platform's nominal extraction after the edits, setup was
+0.092 ns and hold +0.072 ns with both corners loaded (transmit outputs
aside). The stage took 75 minutes and the stream 14.

The stream of c42b2ff also puts Metal5 fill over the SRAM macros, which
draw nothing above Metal4 and whose LEF obstructs only Metal1 to Metal4.
The change went into that commit with the ECO scripts, and its message
does not name it. Over three of the macros, measured on pallene-5's GDS,
Metal5 holds about 28% fill beside about 10% of drawn grid straps, where
the straps alone stood before. Over the whole die the stream reports
Metal5 at 24.9%.

2.4 Sign-off
------------

``make signoff`` streamed the GDS (14 minutes) and ran the full sign-off
run beside the transform window's power and drop run; the full run took
89 minutes, most of it in the DRC decks. Its verdict was SIGNOFF FAIL, with
24 checks passed. The crossings and constrained checks, which failed on
pallene-4, pass, and so does LVS. The results are in the table below.

==============  ======  ==================================================
Check           Result  Items
==============  ======  ==================================================
lock, design,   pass
size,
structure,
placement,
crossings,
equiv,
antenna,
bench,
parasitics,
corners,
coverage,
grid,
constrained,
sdc,
exceptions,
gatesim,
macros, power,
mutants, rtl,
ir, lvs
electrical      open    7 of 19: 31 slew and 36 capacitance pins over at
                        the slow corner, 40 capacitance pins in shift
                        mode, SRAM data pins' slew at typical and fast
clocks          open    14 of 16: clock-pin slew 396.44 ps at typical on
                        38 of 4,841 pins
slack           fail    39 of 42: setup -0.013 ns (func, slow, unlisted),
                        shift hold -0.127 ns fast and -0.036 ns typical
                        (listed), all on chain heads' scan links
routing         fail    4 of 9: 8,105, 1,241 and 381 minimum-area markers
                        on Metal2, Metal3 and Metal4 and 5 Metal2
                        spacing markers (unlisted); ports on TopMetal2
                        (tool row, listed)
drc             fail    3 of 12: window density under 25% on Activ
                        and Metal1 (one window, at the keep-out square),
                        Metal2 (10), Metal3 (6), Metal4 (4) and Metal5
                        (5), global Metal2 density 28.6% against 35%,
                        5 M2.a and 7 M2.b markers; AFil.g2, M4Fil.h and
                        M5Fil.h were listed, the rest not
goals           pass    2 of 2
record          open    runs/signoff.csv not written (listed)
levels,         n/a
faults,
frozen,
rebuilt
==============  ======  ==================================================

The worst slack of each mode and corner, read from sign-off's reports, is
listed in the table below. In functional mode at the slow corner the
register paths hold +0.028 ns; the miss is the scan link below.

===============  ==========  =========
Mode, corner     Setup, ns   Hold, ns
===============  ==========  =========
func, slow       -0.013      +0.254
func, typical    +0.543      +0.146
func, fast       +0.757      +0.068
shift, slow      +3.206      +0.081
shift, typical   +5.925      -0.036
shift, fast      +7.464      -0.127
===============  ==========  =========

The one setup miss, read from sign-off's report of the functional mode at
the slow corner, is a chain head's scan link against the 10 ns bound:

::

    4.5000    4.5000 v input external delay
    1.3534    5.8534 v u_pad_rx_data_1/p2c (sg13g2_IOPadIn)
    0.8622    6.7156 v hold11129/X (sg13g2_dlygate4sd3_1)
    1.0344    7.7501 v hold10933/X (sg13g2_dlygate4sd3_1)
    0.4142    8.1643 v hold10907/X (sg13g2_buf_4)
    0.7440    8.9083 v eco_delay_011310/X (sg13g2_dlygate4sd3_1)
    0.6426    9.5509 v eco_delay_111311/X (sg13g2_dlygate4sd3_1)
    0.1199    9.6708 v eco_delay_211312/X (sg13g2_buf_1)
    0.0002    9.6710 v u_core.u_dd_update.s1_transform_reg/SCD
             -0.0126   slack (VIOLATED), against 10.0 - 0.3417 setup

The tree stage's hold cells (hold11129 to hold10907) and the ECO stage's
shift cells fill the bound, and the same link misses shift hold by
0.127 ns at the fast corner. The shift session had left it above its
0.05 ns margin; the functional session then resized ``hold10907`` from
``buf_1`` to ``buf_4`` for setup, which took the hold margin away. The
two modes ask opposite things of this link, and section 3.3 removes the
conflict.

The BEOL deck's 839 markers of the recommended rule Pad.fR, where a bond
pad meets its I/O cell, lie inside cells that sign-off reads as black
boxes and are not counted. The density deck measured Activ at 23.2% and
Metal1 at 23.6% in the 800 um window from (400, 400) um, which holds the
keep-out square, and Metal2 at 28.6% over the die. The stream keeps fill
1.5 to 2 um from drawn metal and fills about half of what is left, and
places none over the macros below Metal5; the windows below 25% on
Metal2 to Metal5 follow from that.

The electrical misses were traced on the final database with sign-off's
parasitics at each corner. The transform bank's A_DIN[7] and A_DIN[8] are
tied low, with seven more macro pins, by one tie cell whose wire runs
along the macro's edge. ``place7436`` is a ``buf_1`` driving one pin over a
long wire; the ECO stage's repair judged it on its own wire estimate and
left it. The capacitance misses of shift mode alone lie on the scan enable
tree, which the functional repair skips under case analysis.

The clock-pin slew misses lie behind leaf buffers that the tree builder
put 450 to 670 um away from registers that sit within 12 um of each
other, as read on the routed database:

::

    clkbuf_4_11_0__23547_   sinks  3  max dist 667.0 um  sink box  11.5 x 11.3 um
    clkbuf_4_10_0__23547_   sinks  4  max dist 648.1 um  sink box  47.0 x 11.3 um
    clkbuf_4_0_0__23547_    sinks  4  max dist 471.7 um  sink box  13.0 x 11.3 um

Sign-off's power check passed in the tap-pass window, whose instances in
its power report sum to 107.31 mW (31.95 mW in the macros, 45.91 mW in
the pads, 29.45 mW in the standard cells); its static drop was 0.47%
(5.66 mV) on VDD and 0.41% on VSS against 1.6%. The transform window
(``-D window=fft``) gave 127.97 mW (35.80 mW in the macros, 63.38 mW in
the pads, 13.43 mW in the clock) and a drop of 0.55% (6.61 mV).

2.5 Own checks on the final layout
----------------------------------

``make signoff`` ran the own checks after the sign-off run; while the DRC
decks ran, they had also been run by hand on the same final database,
GDS and netlist, with the same results. The floorplan check gave the
figures in the table below.

=====================  ==========================================  ======
Item                   pallene-5 final                             Result
=====================  ==========================================  ======
utilization            53.05% against 51 to 53%                    fail
aspect ratio           1.101                                       pass
keep-out square        no row, cell, wire, via, fill, pin or grid  pass
decap                  58.1% of the free row area                  pass
spare area             1.92% of cell area in 91 groups             pass
spare reach            4 of 36,924 cells up to 224.6 um away       fail
seal ring              closed, around every placed instance        pass
keep-out in the GDS    no shape on any of 56 layers                pass
=====================  ==========================================  ======

The current-density check passed every layer and cut of both supplies in
both windows, the worst at 35.2% of the 70% limit (tap-pass window, VSS
Metal1) and 25.8% (transform window). The scan check traced all four
chains (1,199, 1,199, 1,198 and 1,199 flops, with 0, 2, 43 and 1 lockup
latches) and shifted 2,462 random bits through each, intact at every scan
output, both in the version of c42b2ff that ``make signoff`` ran and in
that of commit 5f38d5f (section 3.3).

3. Changes after the run
========================

Each change below was judged on pallene-5's own databases, at the stage
named, and none has yet been through a full run.

3.1 Far clock sinks (tree stage)
--------------------------------

The tree stage now groups register clock pins in tiles of 100 um right
after the tree is built, and puts a buffer beside each group that lies
more than 150 um from its driver. On pallene-5's placement it added 112
buffers, and the clock pins over 150 ps at the typical corner, on
placement estimates, fell from 58 to 0. The clk span at the slow corner
rose from 0.468 to 0.681 ns, since the balance only delays early groups.
The same edit made in the ECO stage instead (a trial on the routed
database) left hold at -0.223 ns after the stage, because the new clock
nets had no parasitics while hold was repaired.

3.2 Shift cells on the transmit registers' nets (ECO stage)
-----------------------------------------------------------

The shift session now opens a net that the tree stage keeps from repair
for the one insertion of a delay cell ahead of a scan data pin, and
closes it again. On pallene-5's routed database it then put 90 cells on
86 pins and left every endpoint at +0.050 ns or more at the fast corner.

3.3 A latch at each chain head (placement stage)
------------------------------------------------

Each chain's scan input now passes a latch open while clk is high
(``sg13g2_dlhq_1``), placed beside the head flop and on its clock net. It
closes at the falling edge, half a period after the tester changes the
input, and gives the head flop a new bit only after the edge that shifts
the old one, so the link needs no delay cells. On pallene-5's placement
with the tree of section 3.1, in shift mode on placement estimates:

::

    latch D min: scan_head_latch_1/D          16.047
    latch Q min: u_core.u_dd_update.symbol_prs_reg/SCD      0.094
    latch Q min: u_core.pr_t0_wr_data[12]_reg/SCD           0.161

The latches borrow up to 10.2 ns at the slow corner, within the 20.7 ns
that their open phase allows. In functional mode the pad-to-latch links
take the 10 ns scan-data bound and the same hold cut (arrival 6.33 ns at
the slow corner at placement), and the early run passes sdc, constrained
and exceptions on that placement.
Shift hold after the tree's repair was -0.049 ns on rx_sym to
``u_core.u_rx_port.pin_sym_reg/D`` and -0.003 ns on two scan links from
transmit registers, which the ECO stage's shift session takes.

The shift simulation of the own scan check now changes the scan inputs
1 ns after each rising edge, inside shift mode's input window of 0 to
10 ns, and leaves the first bit out of the comparison, which a head latch
cannot take before it has been open once. It passed on pallene-5's final
netlist (no latches) and on the latched placement, and still fails on its
broken case.

3.4 Ties at macro pins (placement stage)
----------------------------------------

Macro pins now take a tie cell for each group of up to four neighbours
within 20 um. A tie for every pin took 882 cells; the groups take 171.

3.5 The ECO stage's database
----------------------------

The ECO stage wrote its database after its closing extraction, which
drops the router's patches from the wires. Sign-off's routing check then
found 8,105 minimum-area markers on Metal2, 1,241 on Metal3, 381 on Metal4
and 5 Metal2 spacing markers. The stage now writes the database first.

4. Run pallene-6, started
=========================

``make signoff`` on a fresh clone of commit 3dc0107, which holds every
change of section 3, started from an empty build folder before this
record was written. Placement gave 32,726 cells (580,750 um\ :sup:`2`, 171
more cells than pallene-5, the ties), with -0.088 ns of setup at the slow
corner on tx_valid, whose output is timed against the forwarded clock that
the tree stage balances. The tree stage put 108 buffers beside far clock
sinks, and every port register group came out inside its window. One
corner a session on placement estimates, the tree gave the slack in the
table below, beside pallene-5's tree read the same way.

=============  =====================  =====================
Mode, corner   pallene-5 setup/hold   pallene-6 setup/hold
=============  =====================  =====================
func, slow     -1.156 / +0.113        +0.264 / +0.147
func, fast     +0.655 / +0.090        +0.797 / +0.091
shift, slow    +2.244 / +0.113        0.000 / +0.147
shift, fast    +6.619 / +0.050        0.000 / -0.049
=============  =====================  =====================

pallene-5's -1.156 ns is the chain head's link from rx_data against the
10 ns bound, which the latches remove; pallene-6's worst functional path
at the slow corner is a register path of the output queue. Shift setup
reads 0.000 ns where the head latches borrow time, as a latch path does;
its hold miss is rx_sym to ``u_core.u_rx_port.pin_sym_reg/D``, left to the
ECO stage's shift session.

The routing stage placed 90 spare groups (2.20% of cell area, farthest
cell 141.6 um) and decap in 60.0% of the free row area. Global routing
finished with no overflow on any layer (Metal2 18.6% used, 3,168,777 um
of wire), and the antenna repair on the global routes took 89 violations
to 0 with 85 jumpers and 99 diodes. Detailed routing was running when
this record was written; the stage's report times both corners in one
session, where the forwarded clock spoils the transmit outputs, so its
slack is not quoted here.

5. Next steps
=============

* A full run with sections 3.1 to 3.5, which moves placement, the tree and
  everything after them.
* The electrical misses that the ECO stage's repair does not see: long
  wires behind small buffers, judged on its own estimate, and the scan
  enable tree in shift mode. Both call for repair on sign-off's
  parasitics of each net, the scan enable tree with the case lifted.
* Denser metal fill: fill closer to drawn metal, down to the fill rules'
  spacing, and a denser pattern, checked with the kit's density deck on
  the stream before a full run, for Metal2's global 35% and the windows
  of Metal1 to Metal5; and Activ and Metal1 around the keep-out square.
* Utilization over 53% and spare reach after the ECO stage (section 2.5).
* ``signoff run --record``, so that ``runs/signoff.csv`` holds a full run's
  figures.
