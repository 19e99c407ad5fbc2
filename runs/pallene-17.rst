===================================================
Runs pallene-17 to pallene-22: the sized clock tree
===================================================

Each run is one ``make signoff`` on a fresh clone from an empty build
folder, with the lock copied beside it and the thread counts pinned. The
runs carry the clock tree sized for its loads and the scan chains ordered
by clock leaf (tree trials record, section 5), and each later run adds
the fix for what the one before it missed.

1. Runs and changes
===================

===========  =======  ================================================  ==============================
Run          Commit   Change against the run before                     Outcome
===========  =======  ================================================  ==============================
pallene-17   b6715e7  sized tree, source buffers, group balance,        SIGNOFF FAIL (section 2)
                      chains by leaf, clock transition bound, diodes
                      on kept nets
pallene-18   3cf4b4e  delay ahead of the scan enable's distribution     stopped in routing, since
                                                                        pallene-17's ECO stage showed
                                                                        the SPI setup miss
pallene-19   ccfa5b5  SPI clock branch 2.4 ns behind clk's mean         stopped in placement, since
                      (was 1.2)                                         pallene-17's sign-off showed
                                                                        the port window miss
pallene-20   c1b8a8f  transmit registers 0.1 ns ahead of clk's mean     stopped in the ECO stage for
                      (was 0.25)                                        pallene-21, once pallene-17's
                                                                        strict antenna check failed
pallene-21   f634ac0  ECO-stage diodes at SRAM clock pins and at the    section 3; the release run
                      inputs of far delay cells
pallene-22   2dd3355  transmit registers brought to clk's mean          stopped after its tree stage:
                                                                        the transmit registers stood
                                                                        0.19 to 0.34 ns after the mean
                                                                        of clk's 4,795 registers
                                                                        there, so the target did not
                                                                        bind; reverted (89cf2b4)
===========  =======  ================================================  ==============================

2. Pallene-17
=============

Verdict: **SIGNOFF FAIL**, 26 checks passed; slack, clocks and record
failed, and the routing tool row was open (``pallene-17/signoff.txt``).

- Slack: functional setup at the slow corner -0.690 ns, from ``spi_mosi``
  to the SPI command register (3 endpoints); +0.0001 ns at the typical
  corner. Cause: the SPI inputs carry delay chains for shift-mode hold,
  which grow with clk's arrival at the fast corner (1.82 ns at sign-off,
  against 1.42 on pallene-16), while the SPI branch stood a fixed 1.2 ns
  behind clk's mean. Fix: ccfa5b5, 2.4 ns.
- Clocks: ``core_tx_data[11]_reg`` took its clock 0.502 ns ahead of the
  mean that sign-off reads (4.561 ns) at the slow corner, against the
  0.5 ns window. The tree stage aligns the transmit registers 0.25 ns
  ahead of its own mean (4.458 ns, 0.10 ns earlier than sign-off's), and
  read them 0.198 ns off. Change: c1b8a8f, 0.1 ns ahead, since the
  transmit outputs kept 1.00 ns of setup. It does not bind: on
  pallene-22's tree stage, which is pallene-17's with the SPI lag, the
  placement estimate put all sixteen transmit data registers 0.19 to
  0.34 ns after the mean of clk's 4,795 registers (``core_tx_data[11]``
  at 4.568 ns), while sign-off read ``core_tx_data[11]`` at 4.059 ns on
  pallene-17. That register's branch, buffers alone below the register
  tree's root, came 0.5 ns earlier between the tree stage and sign-off,
  and the mean did not. The miss is not fixed; pallene-21 shows whether
  it recurs.
- Record: the figures moved with the tree (cell area 661,363 um2 against
  6.862e+05 recorded, power 104.56 against 110.93 mW, wire length,
  excepted endpoints), and the setup miss.
- Passed: electrical 19 of 19, drc, lvs 27 of 27, antenna, gatesim 24 of
  24, IR in both windows, the die goal, and every own check of
  ``check-final``: the shift simulation of the final netlist moved random
  bits intact through all four chains (1,199, 1,199, 1,199 and 1,198
  flops, 25 latches with the head latches), and views read back with 0
  failed.
- The strict antenna check failed on three gates from Metal3 up: two SRAM
  clock inputs of tbank1, on a net that the ECO stage's clock leaf buffer
  ``eco_leaf_27`` made after the routing stage had put its diodes in, and
  the input of one ECO delay cell with a long input net. Fix: f634ac0.

Figures of pallene-17 beside pallene-16's (sign-off and ``make
tree-report``; ``pallene-17/tree.txt``):

=============================================  ============  ============
Figure                                         pallene-16    pallene-17
=============================================  ============  ============
Tree buffers and balance cells, um2            65,625        35,787
Clock power, tap-pass window, mW               15.06         8.60
Power, tap-pass / transform window, mW         111.01/127.99 104.56/122.50
Shift-mode delay cells of the ECO stage        975           695
Hold cells, all stages                         1,453         1,376
Worst clock-net transition, slow, ns           0.821         0.654
Cell area of the final database, um2           692,901       661,363
clk mean at sign-off, slow, ns                 3.309         4.561
Clock-pin slew, typical, ps                    94.9          93.4
=============================================  ============  ============

Of pallene-17's shift-mode delay cells, the scan links took 5 pins (307 on
pallene-16); 499 pins were scan enables (561), whose hold grows with the
clock's insertion, and 157 functional D pins. Pallene-18 on puts the
scan enable's delay once ahead of its distribution (three delay cells,
SCE hold at the tree stage from -1.391 to +0.191 ns).

The worst clock-net transition is on ``clkbuf_1_0__f_core_clk``, a
sg13g2_buf_4 of the tree that drives two buffers over a net of
202 x 378 um: 0.654 ns on sign-off's extraction, against the 0.20 ns that
the sizing allowed on the placement estimate. Two drivers exceed 0.3 ns.
Neither sign-off's electrical check nor OpenSTA's ``report_check_types
-max_slew`` on the final database with the constraints reports it: both
list only the pads' board-facing outputs, so the constraints' bound on
clock paths is read by no check that ran, and the tree report's clock-net
lines (``flow/clock_report.tcl``) are the only place where it shows.

3. Pallene-21
=============

Pallene-21 (f634ac0) carries pallene-17's tree with the SPI lag of
2.4 ns, the transmit registers' 0.1 ns alignment, the tree stage's delay
ahead of the scan enable's distribution and the ECO stage's diodes.

- Tree stage: as pallene-17's, with the SPI registers at 6.45 ns on the
  placement estimate (5.58 ns on pallene-17). The scan enable took three
  delay cells at its pad (SCE hold -1.391 to +0.191 ns), and the shift
  repair 94 hold cells. The transmit registers read 0.198 ns off the mean,
  as on pallene-17.
- ECO stage: setup +0.297 ns and hold +0.064 ns on its own extraction
  (pallene-17: -0.612 and +0.037), so the SPI lag closes the SPI inputs'
  setup there. Its shift session, however, put 1,644 delay cells on
  1,012 pins, 1,530 of them SCE pins in five units, against 695 cells on
  561 pins (499 SCE pins in two units) on pallene-17. The tree stage's
  scan-enable delay, judged on the placement estimate, did not hold the
  SCE pins by the ECO stage's 0.1 ns margin on sign-off's parasitics, and
  the ECO stage then delays them pin by pin. The delay was taken out
  again (eb4d550); the next step judges such a delay in the ECO stage's
  shift session.
- The ECO stage's diode pass put in 213 diodes (SRAM clock pins and far
  delay-cell inputs).

Sign-off of pallene-21: **SIGNOFF FAIL**, 28 checks passed; the record
failed alone (power 104.56 against 110.93 mW recorded, wire length
2.458e+06 against 2.371e+06 um, excepted endpoints 11,602 against
11,584: the figures that the tree moved), and the routing tool row was
open (``pallene-21/signoff.txt``). Slack passed 42 of 42: functional
setup +0.077 ns at the slow corner (``dd_t0_rd_addr[3]`` to a clock
gate's enable), hold +0.085 ns functional and +0.064 ns shift at the fast
corner. Clocks passed 16 of 16, with ``core_tx_data[11]_reg`` 0.455 ns
ahead of clk's mean (4.514 ns), inside the 0.5 ns window. Electrical,
drc, lvs, antenna, IR in both windows, gatesim and the die goal passed,
and the strict antenna check found 0 items (``pallene-21/antenna.txt``).
Every own check of ``check-final`` passed, the shift simulation of the
final netlist among them (four chains intact, lengths 1,199, 1,199, 1,199
and 1,198), and the views read back with 0 failed. ``make signoff``
exited with status 1, for the record.

=============================================  ============  ============
Figure (``pallene-21/tree.txt``, sign-off)     pallene-16    pallene-21
=============================================  ============  ============
Tree buffers and balance cells, um2            65,625        35,796
Clock power, tap-pass window, mW               15.06         8.60
Power, tap-pass / transform window, mW         111.01/127.99 104.56/122.48
Shift-mode delay cells of the ECO stage        975           1,644
Hold cells, all stages                         1,453         2,329
Worst clock-net transition, slow, ns           0.821         0.617
Cell area of the final database, um2           692,901       677,136
clk mean at sign-off, slow, ns                 3.309         4.514
Clock-pin slew, typical, ps                    94.9          84.4
=============================================  ============  ============

Pallene-21 is not released: the record must be renewed from a release
run's build, and its shift-mode delay cells and hold cells went up,
against the aim of the work, for the cause given above. The next clean
run carries eb4d550 (scan-enable delay taken out) and needs the ECO-stage
repairs named in the README.
