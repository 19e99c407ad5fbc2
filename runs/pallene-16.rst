==================================================
Runs pallene-15 and pallene-16, the clean runs
==================================================

Each run is one ``make signoff`` on a fresh clone from an empty build
folder, with no stage copied and the flow's pinned thread counts (four for
the back end, eight for placement and detailed routing). Both ran side by
side on the same machine. Pallene-15 ran on commit 1fd65d0 and pallene-16
on commit c31c978. Pallene-16's excerpts are in ``runs/pallene-16/``: the
sign-off report (``signoff.txt``), the ECO stage's summary (``eco.txt``),
the clock tree and hold cells by stage (``tree.txt``), the strict antenna
check (``antenna.txt``) and the final layout without fill (``final.png``).

1. Changes
==========

=============================================  ==============================================
Change (commit)                                Effect
=============================================  ==============================================
Record renewed from pallene-14's build and     record 21 of 21 items on pallene-15 and
its pending row removed (1fd65d0)              pallene-16
Strict antenna check in ``make signoff``       pallene-15: fails, the same 18 items as on
(8ab6bba)                                      pallene-14's GDS; pallene-16: passes, 0 items
Antenna diode beside each SRAM input before    791 diodes; the routing stage's antenna nets
global routing (c31c978)                       1 to 0; setup and hold still met
=============================================  ==============================================

2. Verdicts
===========

Pallene-15 (commit 1fd65d0): **SIGNOFF OPEN**, 29 passed; open: routing
(tool row) alone. Its netlist and all 103 sign-off figures equal
pallene-14's, since no stage's inputs changed. ``make signoff`` exits with
status 1: the strict antenna check fails with 18 items, on the same two
SRAM input gates as on pallene-14 (record of run pallene-14, section 4).

Pallene-16 (commit c31c978; stage times: synthesis 21 s, placement 131 s,
tree 179 s, routing 1,466 s, ECO 2,455 s, finish 407 s, with pallene-15
running beside it): **SIGNOFF OPEN**, 29 passed; open: routing (tool row)
alone. Slack 42 of 42, electrical 19 of 19, drc 3 of 3, lvs 27 of 27,
antenna, clocks 16 of 16, gatesim 24 of 24, goals 3 of 3 (die
8,412,788.6 um2), IR 2 of 2 in both windows and record 21 of 21 pass. The
own checks on the final layout all pass: scan 10 of 10, floorplan 8 of 8,
current density 20 of 20 in both windows, X-check 5 of 5, and the strict
antenna check (0 items). The views build and read back with 0 failed, and
``make signoff`` exits with status 0.

============================================  ===================================
Figure (sign-off, pallene-16)                 Value
============================================  ===================================
Setup, func, slow / typical / fast            +0.213 / +0.596 / +0.811 ns
Hold, func, slow / typical / fast             +0.229 / +0.135 / +0.070 ns
Setup, shift, every corner                    0.000 ns (head latches borrow)
Hold, shift, slow / typical / fast            +0.144 / +0.135 / +0.034 ns
Placed cells, cell area                       38,280; 692,901 um2
Utilization, final database                   54.62%
Wire length                                   2,380,088 um
Power, tap-pass window                        111.01 mW (clock 15.06 mW)
Power, transform window                       127.99 mW
IR drop, tap-pass / transform window          0.55% (6.63 mV) / 0.56% (6.67 mV)
Clock-pin slew, typical                       94.9 ps worst
Port registers, clk, slow                     worst 0.139 ns from the mean
Current density, worst                        34.2% of the 70% bar, so 23.9%
                                              of the LEF's DC limit (VDD
                                              Metal1, tap-pass window)
Decap; spare cells                            55.1%; 1.77% in 84 groups,
                                              farthest cell 134.0 um
============================================  ===================================

The ECO stage ended at setup +0.297 ns and hold +0.053 ns on its own
extraction. Its shift-mode session started from hold at -0.328 ns (slow)
and -0.186 ns (fast), against -0.480 and -0.228 ns on pallene-14, and
added 975 delay cells on 823 pins. The driver pass made one edit.

3. Figures not met
==================

The clock-tree figures of the plan are still not met. On pallene-16 the
clk mean at the tree stage is 3.406 ns at the slow corner, against a
target of 2.5 ns. Tree and balance cells take 65,625 um2 (1,289 tree
buffers, 472 balance cells), against 37,350 um2. The design holds 1,453
hold cells, against 637. Of the hold cells, 975 are the shift-mode
session's delay cells. The other 478 come from the hold repair of the
tree, routing and ECO stages. In shift mode, where the clocks check
counts all 4,799 scan registers as port registers, the farthest lies
0.70 ns from clk's mean arrival at the slow corner. The shift session's
delay cells pad the scan paths across that spread. The three tree
attempts are named in the record of the clock tree trials.

4. Release 1.0.1
================

Release 1.0.1 ships pallene-16's layout. ``signoff run
signoff/pallene.toml --release --out build/signoff/release`` ran on
pallene-16's build, from a clone of commit 2947989, whose build inputs
(RTL, constraints and every stage script) equal c31c978's: ``make -n
final`` there found every stage's stamp in place. Its verdict was
**SIGNOFF FAIL**, with 29 checks passed and routing failed (5 of 6 items)
on ``top_layer``, the same 43 port nets on the bond pads' TopMetal2 as in
the sign-off run (``pallene-16/release.txt``). The release bars allow
nothing open, so the tool row fails there. Every other check passed, and
the record passed 21 of 21. All 103 figures of its report equal those of
pallene-16's sign-off run, except the RTL simulation's run time.

These were regenerated from pallene-16's build for the release:

- the checklist record (``flow/checklist.py`` on the sign-off run's
  reports and the own checks' logs), which gains the row of the strict
  antenna check;
- the pad order table of the integration notes (``flow/pad_order.py`` on
  the final database; it equals pallene-11's), their chain table and open
  items;
- the views' read-back (``pallene-16/readback.txt``, 65 items passed, 0
  failed), IR drop (``pallene-16/ir.txt``) and current density
  (``pallene-16/current_density.txt``) excerpts;
- the worst setup path at the slow corner and the worst hold path at the
  fast corner of each mode, with the clock arrival at launch and capture
  (``pallene-16/paths.txt``, ``flow/worst_paths.py`` on the views'
  read-back). Functional setup is +0.213 ns, from ``spi_mosi`` to the
  SPI address register; the worst path between registers is +0.222 ns,
  launched at 3.753 ns and captured at 3.289 ns after the next edge.
  Shift setup is 0.000 ns where the head latches borrow. Hold is
  +0.070 ns in functional mode and +0.034 ns in shift mode, on
  ``scan_en`` to a flop whose clock arrives at 1.476 ns.
