====================================================
Hold cells of the sized tree: where they go, and why
====================================================

Run pallene-23 (f1b9443) holds 908 hold cells against the target of at
most 637 (``pallene-23.rst``, section 3). This record finds where the
functional ones go, and measures what two changes at their cause would
save. Every probe below was run on pallene-23's own databases (its build
folder), or on the tree stage run again from pallene-23's placed database,
which is the same stage input as any build of f1b9443 or 8ec8017. Figures
are on the tree stage's placement parasitics (the fitted wire RC), with
both corners loaded as the stage loads them, unless a line says otherwise.

1. Hold endpoints at the tree stage
===================================

Probe: pallene-23's tree database after its functional repair
(``5_1_cts.odb``), with the 391 cells of that repair removed
(``remove_buffers`` on their names), the functional constraints read, and
every endpoint listed whose hold slack at the fast corner is under the
stage's 0.1 ns margin. Repair run again on that state inserted 388 cells
(391 in the stage itself, whose state differs by the order of edits).

=============================================  =========  =======================
Endpoint at the fast corner                    Endpoints  Shortfall under 0.1 ns:
                                                          sum and worst, ns
=============================================  =========  =======================
SRAM data inputs (A_DIN, B_DIN)                      188  16.30, 0.234
SRAM address inputs (A_ADDR, B_ADDR)                  78  7.02, 0.232
SRAM BIST address inputs                               2  0.01, 0.009
Register D pins                                      112  3.99, 0.143
Transmit outputs (tx_data, tx_valid, tx_sym)          18  not repaired here
=============================================  =========  =======================

The SRAM inputs hold 268 of the 380 repairable endpoints and 23.3 of the
27.3 ns of shortfall. Each of them is short by 0.09 ns on average, and at
most by 0.234 ns (u_tbank1's B_DIN[8]), so each takes one delay cell of its
own. The register D pins are the receive, SPI and transmit port registers
(35), the core's bin_power registers (31), the echo list (27) and 19
others. The transmit outputs show the forwarded clock's latency mixed
across the two corners of the session; sign-off times them one corner at
a time, and repair leaves their nets alone (clock tree document, section
3.2).

The hold cells themselves were followed through buffers, delay cells and
other hold cells to the pins where their chains end, on pallene-23's
databases before and after each stage (a gate counts as ahead of an SRAM
input when its output reaches one through buffers alone):

=================================================  ==========  =========  =========
Chain ends at                                      Tree stage  Routing    ECO stage
                                                   (func)      stage      (func)
=================================================  ==========  =========  =========
SRAM inputs alone                                          97         34          3
Gates ahead of SRAM inputs, with or without them           80          1          0
SRAM inputs with other gates or registers                  32         65          1
Register D pins alone                                     124         58          2
Other gates, or registers and other gates                  58         60         15
Total                                                     391        218         21
=================================================  ==========  =========  =========

At least 209 of the tree stage's 391 cells and 100 of the routing stage's
218 hold an SRAM input. The tree stage's 80 cells ahead of gates end at 82
gate pins: 75 on the a21o_1 and and2_1 cells that drive the transform
banks' (u_tbank0, u_tbank1) pins, and 7 on multiplexers into u_twiddle
and the estimate and previous-symbol banks. The routing stage's register
pins are mostly the decision-directed update's (42). The shift-mode repair of the tree
stage (100 cells, 70 of them at the receive port's registers) and the ECO
stage's shift session (222) are counted apart.

2. Cause: the lead at the fast corner
=====================================

The tree stage clocks the macros 0.6 ns ahead of the registers' mean at the
slow corner (specification, section 4.1; clock tree document, section 2).
On pallene-23 that lead is 0.548 to 0.685 ns at the slow corner and 0.159
to 0.252 ns at the fast corner (``5_cts.rpt``): about a third, not a half.
The macros' Liberty at the fast corner (RM_IHPSG13_1P_1024x32_c2_bm_bist,
fast_1p32V_m55C) asks for an A_DIN hold time of 0.358 ns at the sharpest
data edge and 0.057 ns at a 0.38 ns edge. At the 268 SRAM endpoints of
the probe the hold times read 0.19 to 0.39 ns, with data edges of 0.04 to
0.22 ns. With the 0.05 ns hold
uncertainty and the 0.1 ns margin on top, a register's clock to output and
a short path do not cover what the lead leaves, and every such pin takes a
cell. On pallene-16's tree the fast-corner lead was 0.185 to 0.240 ns, and
its tree stage inserted 241 functional hold cells.

3. Trials
=========

3.1 Slow edges at the SRAM inputs
---------------------------------

Since the macro's hold time falls as its data edge slows, the buffers
that drive SRAM inputs with a shortfall were sized down, on the probe's
state, to the smallest size whose slowest edge at every load stays under a
bound and whose setup slack stays over 1 ns, and repair was run again:

==========================  ===============  ====================
Edge bound, slow corner     Buffers sized    Hold cells inserted
==========================  ===============  ====================
none (probe as it stands)   0                388
0.30 ns                     14               380
0.45 ns                     39               366
==========================  ===============  ====================

Most of these buffers drive several macro pins over long wires, and a
smaller size breaks the bound; the gates ahead of u_tbank1 and the
registers ahead of the estimate banks are already the smallest size. The
trial saves 22 cells at most and was not taken into the flow.

3.2 A longer lead
-----------------

The plan fixes the lead at about 0.6 ns, and the tree work keeps it; this
trial only measures what a longer one would save. The tree stage was run
again from pallene-23's placed database with the lead target set to
0.9 ns and to 1.2 ns at the slow corner. Both are the one-line edit of
``sram_lead`` in ``flow/cts.tcl``; the 0.9 ns edit is commit 8c7cc58 on
the trial branch ``trial-sram-lead``, which is not merged. The stage at
0.6 ns, run the same way, inserted 391 cells as on pallene-23. Setup
slacks are after the stage's own setup repair.

===============  ==============  ==============  ==========  ============  ============
Lead target,     Lead, slow, ns  Lead, fast, ns  Hold cells  SRAM input    SRAM read
slow corner                                      of the      setup, slow,  path setup,
                                                 stage       ns            slow, ns
===============  ==============  ==============  ==========  ============  ============
0.6 ns (plan)    0.548 to 0.685  0.159 to 0.252         391  +0.034        +1.986
0.9 ns           0.825 to 0.946  0.283 to 0.326         225  +0.300        +2.159
1.2 ns           1.087 to 1.271  0.363 to 0.449         134  +0.066        +2.349
===============  ==============  ==============  ==========  ============  ============

The worst SRAM input setup is at a transform bank's A_MEN in each case,
a path that the stage's setup repair closes; it does not follow the lead.

Trial run pallene-24 then took the 0.9 ns branch through the whole flow,
``make signoff`` in a clone of 8c7cc58 whose build folder held
pallene-23's stages up to placement (the same inputs). Excerpts are in
``pallene-24/`` (``cts.txt``, ``eco.txt``, ``signoff.txt``,
``antenna.txt``).

======================================  ======================  ======================
Figure                                  pallene-23 (0.6)        pallene-24 (0.9)
======================================  ======================  ======================
Hold cells, tree stage, functional      391                     225
Hold cells, tree stage, shift           100                     100
Hold cells, routing stage               218                     170
Hold cells, ECO stage, added / removed  243 / 44                241 / 24
Hold cells, all stages                  908                     712
Setup, func, slow / typ / fast, ns      +0.198 / +0.714 /       -0.007 / +0.456 /
                                        +0.907                  +0.736
Hold, slow / fast, both modes, ns       +0.159 / +0.017         +0.002 / +0.030
Power, tap-pass window, mW              104.57 (clock 8.60)     104.55 (clock 8.62)
Cell area of the final database, um2    654,819                 651,540
Sign-off verdict                        FAIL: record            FAIL: slack,
                                        (figures moved)         electrical, record
Strict antenna check on the GDS         0 items                 20 items
======================================  ======================  ======================

Pallene-24's sign-off missed setup by 0.007 ns on spi_mosi to the SPI
command register, through the shift-mode delay chain of six cells from
the tree stage's shift repair and one from the ECO stage's shift session, and the slew bar of one SRAM BIST address pin
(u_est1's A_BIST_ADDR[0], 0.6004 ns against 0.5952 ns at the slow corner);
the record failed on the excepted endpoints (11,584 against 11,594). The
strict antenna check found four gate polygons, at two places near
(1,446, 2,016) and (1,477, 2,016) um, over the ratio on every layer from
Metal3 up (20 items). Views read
back with 0 failed, and every own check of ``check-final`` passed.

4. Verdict
==========

- The functional hold cells of the sized tree follow from the plan's SRAM
  lead: the lead of about 0.6 ns at the slow corner is about 0.2 ns at
  the fast corner, less than the macros' hold time there with the
  uncertainty and the margin on top, so that 309 hold cells of the tree
  and routing stages hold an SRAM input. The specification sets
  the lead from the address hold times at both corners (0.85 and
  0.34 ns) against a register's clock to output, but a lead set at the
  slow corner shrinks to about a third at the fast one, and the rest
  falls to hold repair.
- Neither trial meets the target of 637. Slow edges at the SRAM inputs
  save at most 22 cells. A 0.9 ns lead saves 196 cells, to 712, and its
  first run fails sign-off on setup and a macro pin's slew, and the
  strict antenna check; a 1.2 ns lead saves 257 cells at the tree stage alone
  and was not run further. Every margin stayed as it is in both trials.
- Nothing of either trial is taken into the flow. The hold-cell target
  stays missed with pallene-23's 908 cells. A longer lead is a change of
  the plan's clocking (specification, section 4.1), and would need its
  own closure runs for the misses above.
