==================================================
Runs pallene-12 and pallene-13, the clean runs
==================================================

Each run is one ``make signoff`` on a fresh clone from an empty build
folder, with no stage copied and the flow's pinned thread counts (four for
the back end, eight for placement and detailed routing): pallene-12 on
commit 01a9ea9, pallene-13 on commit 9af031a. Pallene-12's build folder
was lost with its machine; its figures below are those read from its
reports when it ended. Pallene-13's excerpts are in ``runs/pallene-13/``:
the sign-off report (``signoff.txt``), the ECO stage's summary
(``eco.txt``) and the final layout without fill (``final.png``).

1. Changes
==========

=============================================  ==============================================
Change (commit)                                Effect
=============================================  ==============================================
SRAM Liberty views with sign-off's 0.5952 ns   the stages repair the SRAM input slew that
slew limit in every stage (f4a3bc8)            sign-off judges (pallene-11: 0.754 ns on
                                               A_BIST_ADDR[7])
Margin-based driver pass on extracted          pallene-12: electrical passes but for the
parasitics, placement estimate for the         pads' rows; trial on pallene-11's routed
shift session's new nets (f4a3bc8, 01a9ea9)    database: 19 of 21 items, the rest pads
Denser Metal2 fill (f4a3bc8)                   M2Fil.h passes on pallene-12 and pallene-13
Delay cells keep their masters through         shift hold passes (pallene-11: -0.0515 ns
setup repair (4531382)                         fast); pallene-13: +0.100 ns fast after the
                                               shift edits
Forwarded clock with a fixed 1.5 ns lead       pallene-12: tx_data[15] output setup
(4531382)                                      -0.0351 ns slow; pallene-13: every slack
                                               item passes (42 of 42)
=============================================  ==============================================

2. Verdicts
===========

Pallene-12: SIGNOFF FAIL, 25 passed; failed drc, slack, electrical; open
routing (tool row), record. Its only real miss was output setup at the slow
corner, -0.0351 ns from core_tx_data[15]_reg/Q to tx_data[15] (1 of 20
outputs): the tree builder's balance put 17 buf_16 at the root, and the
forwarded clock kept only 0.065 ns of lead. Drc, slew, capacitance and
shift hold failed only because their pending rows had nothing left to hold.

Pallene-13 (stage times: synthesis 21 s, placement 158 s, tree 181 s,
routing 1,172 s, ECO 2,106 s, finish 406 s): **SIGNOFF FAIL**, 27 passed;
failed electrical; open routing (tool row) and record. Every slack item
passes (42 of 42), drc 3 of 3, lvs 27 of 27, antenna, clocks 16 of 16,
gatesim 24 of 24, goals 3 of 3 (die 8,412,788.6 um2), IR 2 of 2 in both
windows (110.93 mW; transform window 127.89 mW). The own checks on the
final layout pass: scan 10 of 10, floorplan 8 of 8, current density 20 of
20 in both windows, X-check 5 of 5; views 0 failed. Hold slack figure
+0.0636 ns.

3. The miss and its cause
=========================

Electrical, capacitance at the slow corner in both modes:
u_core.u_dd_update.s1_r_imag[0]_reg/Q, 309.7 fF against 300 fF. The driver
is a scan flop (sdfrbpq_1) whose size the ECO may not change, on a net to
five loads about 420 um away. On the routed database with sign-off's
parasitics the pin read 273.5 fF, above the driver pass's 270 fF (10%
margin), yet the pass left it: ``check_report`` took the value from
``report_check_types`` at its default of two digits, where 0.2735 pF reads
0.27 and is not over 0.27. The ECO's reroute then raised the net's wire
capacitance from 257.4 to 293.5 fF (13.2%). The ECO's own report on its
nominal extraction counted the pin among 22 within the margin, not over.

Fix (fab27a9): the report is read at six digits, and the margin is 15% in
both ECO sessions. Not yet judged by a run; the next clean run judges it.

4. Figures not met
==================

The clock-tree figures of the plan are not met: clk mean 3.33 ns at the
tree stage (3.40 ns after balance, pallene-12 3.41 ns) against 2.5 ns;
tree and balance cells 65,609 um2 on pallene-12 against 37,350 um2; 854
hold cells on pallene-12 against 637. Pallene-11's hold cell count is 818
when the ECO stage's shift-mode delay cells (eco_delay_N) are counted; its
record's 611 left them out. The three tree attempts are named in the record
of the clock tree trials.
