==================================================
Run pallene-14, the clean run of the driver fix
==================================================

One ``make signoff`` on a fresh clone of commit ed75dc8 from an empty build
folder, with no stage copied and the flow's pinned thread counts (four for
the back end, eight for placement and detailed routing). The excerpts are
in ``runs/pallene-14/``: the sign-off report (``signoff.txt``), the ECO
stage's summary (``eco.txt``), the clock tree and hold cells by stage
(``tree.txt``, ``make tree-report``), the strict antenna check
(``antenna.txt``) and the final layout without fill (``final.png``).

1. Change
=========

=============================================  ==============================================
Change (commit)                                Effect
=============================================  ==============================================
ECO driver pass reads the timer's report at    electrical passes, 19 of 19 items (pallene-13:
six digits and keeps 15% of the limits free    u_dd_update.s1_r_imag[0]_reg/Q 309.7 fF
(fab27a9); its pending row removed (ed75dc8)   against 300 fF at the slow corner)
=============================================  ==============================================

The shift-mode session made 78 driver edits in its first round and 1 in
its second. The functional session found no driver left to repair; 21 pad
pins face the board and are judged under the pad rules. The ECO ended at
setup +0.235 ns and hold +0.033 ns on its own extraction.

2. Verdict
==========

Stage times: synthesis 26 s, placement 155 s, tree 192 s, routing
1,232 s, ECO 1,640 s, finish 361 s; sign-off about 31 minutes, drc
1,858 s of it.

**SIGNOFF OPEN**, 28 passed; open: routing (tool row) and record. Every
other check passes: slack 42 of 42, electrical 19 of 19, drc 3 of 3, lvs
27 of 27, antenna, clocks 16 of 16, gatesim 24 of 24, goals 3 of 3 (die
8,412,788.6 um2), IR 2 of 2 in both windows. The own checks on the final
layout pass: scan 10 of 10, floorplan 8 of 8, current density 20 of 20 in
both windows, X-check 5 of 5. The views build and read back with 0 failed.

============================================  ===================================
Figure (sign-off)                             Value
============================================  ===================================
Setup, func, slow / typical / fast            +0.147 / +0.559 / +0.788 ns
Hold, func, slow / typical / fast             +0.290 / +0.135 / +0.081 ns
Setup, shift, every corner                    0.000 ns (head latches borrow)
Hold, shift, slow / typical / fast            +0.190 / +0.134 / +0.063 ns
Placed cells, cell area                       37,298; 686,212 um2
Utilization, final database                   54.47%
Wire length                                   2,370,786 um
Power, tap-pass window                        110.93 mW (clock 15.00 mW)
IR drop, tap-pass / transform window          0.55% / 0.56% (VDD)
Clock-pin slew                                79 ps
Current density, worst                        32.9% of the 70% bar, so 23.0%
                                              of the LEF's DC limit (VDD
                                              Metal1, both windows)
============================================  ===================================

3. Record
=========

The record item failed as the pending row said it would: the areas of the
new outline (core 4,374,954 um2, die 8,412,789 um2) and 11,584 excepted
endpoints against the record of the previous outline. Pallene-14 is the
first run of this outline with no other miss, so ``runs/signoff.csv`` was
renewed from its build (``signoff run signoff/pallene.toml --record``,
with its own output folder). That run wrote 19 figures, and its verdict was
SIGNOFF FAIL on the record item alone, because the row that held the
record open no longer had anything failing under it. The row is removed
in commit 1fd65d0.

4. Strict antenna check
=======================

The kit's antenna deck, with a diffusion counted only from the layer that
joins it to the gate (project checks, section 5), ran on this run's GDS
after sign-off, from a later commit of the same check (``make
check-antenna``, 38 minutes on four threads). It found two SRAM input
gates over the limit: 18 items (Ant.b from Metal3 to TopMetal2, the two
gate stripes of each input stage). The first lies below u_tap0's pins
A_BIST_ADDR[5] and A_ADDR[5], at (1114.0, 1282.2) um. For A_ADDR[5] the
router's check gives a cumulative ratio of 161 at Metal3, 175 at Metal4
and 515 at Metal5. The second lies below the twiddle table's
A_ADDR[1] and A_MEN, at (2128.0, 2208.8) um. The router passed both nets, since it counts
the driver's diffusion on every layer. Both SRAM views pass the edited
deck alone, so the ratios come from the routes outside them. The routing
stage now puts a diode beside each SRAM input (commit c31c978); the next
clean run judges that change.

5. Figures not met
==================

The clock-tree figures of the plan are still not met: clk mean 3.41 ns at
the slow corner at the tree stage (after balance) against 2.5 ns; tree and
balance cells 65,625 um2 (1,289 tree buffers, 472 balance cells) against
37,350 um2; 1,323 hold cells against 637. Of these, 833 are the shift-mode
session's delay cells, since shift hold before its edits read -0.480 ns at
the slow corner and -0.228 ns at the fast corner. The three tree attempts are named in
the record of the clock tree trials.
