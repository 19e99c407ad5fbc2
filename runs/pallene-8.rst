=====================================================
Runs pallene-8 and pallene-9, to a verdict each
=====================================================

Run pallene-8 is ``make signoff`` on a fresh clone of commit 050c670 from an
empty build folder, with the changes of section 4 of the record of runs
pallene-6 and pallene-7. Its clone was brought forward twice, to a11e08b
and fffbe36, each of which changes only the ECO stage's script (that
record, section 5). Run pallene-9 is ``make signoff`` on a fresh clone of
08bddd8, whose flow files are those of fffbe36, from another empty build
folder; it ended in ``SIGNOFF OPEN`` with every miss listed (section 2).

1. Run pallene-8 to its verdict
===============================

The third ECO run had ended when the previous session stopped, and the
stop ended the stream. A fresh clone of 08bddd8 with its build folder
linked to pallene-8's took ``make signoff`` up again: every stamp up to the
ECO stage held, since 08bddd8 changes only records, the pending list and
``runs/signoff.csv``. The stream took 719 s and the sign-off run about 81
minutes (drc 4,858 s of it), beside pallene-9 on the same machine.

1.1 Sign-off
------------

``SIGNOFF FAIL``: 24 checks passed, among them DRC (no violation of the
kit's decks), LVS (27 of 27), crossings, constrained, gatesim (24 of 24),
power, IR, mutants and rtl. Slack, electrical and routing were open with
their failures listed; antenna, clocks and record failed.

==============  ======  ==========================================================
Check           Result  Items that failed
==============  ======  ==========================================================
antenna         fail    none: the row ``pallene:antenna:nets`` failed as stale,
                        since the three antenna rounds left no net
clocks          fail    port skew: scan_head_latch_1/GATE 1.042 ns after the clk
                        port registers' mean at the slow corner (4.236 against
                        3.194 ns), 0.841 ns at typical, 0.672 ns at fast; the row
                        ``pallene:clocks:slew/*`` failed as stale (clock-pin slew
                        met on every pin)
record          fail    excepted_endpoints 11,628 against 11,600 recorded
slack           open    setup -0.084 ns at the slow corner on
                        u_core.noise_floor[29]_reg to
                        symbol_floor_mantissa[0]_reg/D (pallene-7: -0.121 ns);
                        shift hold -0.030 ns at the fast corner on
                        u_core.u_spi_port.rdata_hold[11]_reg to
                        echo_changing_reg/SCD (pallene-7: -0.162 ns)
electrical      open    2 capacitance pins at the slow corner in each mode:
                        place6060/X 326.1 fF against 300 fF, the twiddle
                        table's A_DOUT[19] 66.8 fF against 64 fF
routing         open    top_layer (tool row)
==============  ======  ==========================================================

Of pallene-7's misses, the antenna net, the clock-pin slew, the spare
reach and two of the three head latches' port skew are gone. Power in the
tap-pass window was 111.83 mW with 0.44% static drop (5.28 mV), and in the
transform window 129.22 mW with 0.61% (7.37 mV). Wire length was
2,410,500 um.

The own checks on the final layout: scan shift intact on all four chains
(1,198 to 1,199 flops, 4,795 of 4,795 flops on a chain), current density
at most 30.6% of the 70% limit (VDD Metal1, transform window), decap
58.3%, spare area 1.93% in 94 groups with the farthest cell 131.7 um from
a spare cell, keep-out empty in the database and the GDS, seal ring
closed. Utilization failed at 53.47% against 51 to 53% (section 5).

1.2 Pending list and record after the verdict
---------------------------------------------

The pending list now names pallene-8's misses and nothing else: the rows
for the antenna net, the clock-pin slew and the spare reach went, and the
rows for setup, shift hold, capacitance, port skew, the tool row and
utilization carry pallene-8's figures. ``signoff run signoff/pallene.toml
--record --only exceptions`` on pallene-8's build renewed the three figures
of that check in ``runs/signoff.csv`` (excepted_endpoints 11,600 to
11,628; exceptions 33 and max_delays_ns 18 as before); its exceptions
check passed. With the new list and file, ``signoff run --only
antenna,slack,clocks,electrical,exceptions,record`` on pallene-8's build
gave antenna, exceptions and record PASS and slack, clocks and electrical
OPEN, every failure under its row.

2. Run pallene-9
================

A fresh clone of 08bddd8 and an empty build folder, started beside
pallene-8's stream. Synthesis took 49 s, placement 271 s (the same 32,726
cells; ``4_place.def`` is byte for byte pallene-8's), the tree 645 s and
routing 4,075 s. The routed database ``6_route.odb`` and the tree's
``5_cts.odb`` are byte for byte pallene-8's: at four threads, and eight in
detailed routing, the flow repeats exactly. The ECO stage took 4,375 s and
the stream 920 s; ``7_eco.odb`` and ``6_final.odb`` are byte for byte
pallene-8's too (the GDS differs only in its header's date).

While the ECO stage ran, the clone was brought forward from 08bddd8 to
bfd2280, which changes only the README, records, the pending list and
``runs/signoff.csv``; every stamp of the run is the same at both commits,
and the stages read none of those files. The sign-off run and the own
checks then ran in the clone at bfd2280.

2.1 Sign-off
------------

``SIGNOFF OPEN``: 26 checks passed, and routing, slack, clocks and
electrical were open, each failure under its row of the pending list; no
check failed. Frozen, rebuilt, levels and faults do not apply. Every
failing item is pallene-8's, with the same figures: setup -0.084 ns and
shift hold -0.030 ns, the port skew of scan_head_latch_1 (1.042 ns at
the slow corner), 2 capacitance pins, and the tool row top_layer. Record
passed 21 of 21 against the figures of section 1.2. The own checks on the
final layout passed scan shift (all four chains), current density (20 of
20 in each window), aspect ratio, keep-out in the database and the GDS,
decap (58.3%), spare area (1.93%) and reach (131.7 um) and the seal ring,
and failed utilization at 53.47%, as listed.

3. Causes of pallene-8's misses
===============================

3.1 Setup on noise_floor[29] to symbol_floor_mantissa[0]
--------------------------------------------------------

The path runs through nine hold cells (``hold11850`` to ``hold11857`` and
``hold11892``), 5.5 ns of the 9.6 ns of data delay at the slow corner. All
nine were put in by the routing stage's hold repair on global-route
parasitics: none is in the tree stage's database, and all are in
``6_1_groute.odb``. That stage inserted 567 of the 1,275 hold cells of the
final netlist. On sign-off's parasitics the last of them, ``hold11856``,
holds by +0.675 ns at the fast corner, and the worst hold path through it
(from noise_floor[16]) held by +0.316 ns on the routing stage's own
estimate: the estimate reads the long clock wires slower than extraction
does (``clkbuf_leaf_6_core_clk`` 0.701 ns against 0.476 ns at the fast
corner on the capture side of that path).

3.2 Shift hold on rdata_hold[11] to echo_changing
-------------------------------------------------

The ECO stage's shift session repairs to a margin of 0.05 ns on the routed
database's parasitics; after the functional session's edits and the
routing of 492 nets, sign-off read -0.030 ns on one link.

3.3 Capacitance
---------------

``place6060`` is a buf_1 at (1296.0, 1534.7) um that drives one nand2 650
um away. ``A_DOUT[19]`` of the twiddle table drives ``tw_q[19]_reg`` 290
um west of the pin. The ECO stage's log lists A_DOUT[19] among the pins
still over after its driver repair, and the final netlist has no buffer
on that net: the functional setup repair, whose moves include removing
buffers, took it out.

3.4 Port skew of scan_head_latch_1
----------------------------------

The tree stage hangs each head latch on its head flop's clock net. This
latch's head flop, u_core.u_dd_update.symbol_prs_reg, sits behind two
gated branches and three long clock wires (clkbuf_leaf_6_core_clk 0.707
ns, clock_far_879119 0.420 ns, clock_far_899121 0.473 ns at the slow
corner), 4.024 ns from the clock port, while the clk registers' mean is
3.194 ns.

4. Changes after pallene-8, judged on its routed database
=========================================================

All four change only the ECO stage's scripts. The trial ran the stage's shift and
functional sessions on pallene-8's ``6_route.odb`` with sign-off's
parasitics of that database, in a build folder of its own.

* Hold cells in excess (``flow/trim.tcl``): before any repair, the
  functional session removes a hold cell where every path through it
  keeps the hold margin (0.1 ns) at the slow and the fast corner without
  it, one cell at a time on the updated timing, the worst setup paths
  first. Only cells whose paths all start and end at flip-flops clocked
  from clk alone are taken: there the shift mode's hold checks equal the
  functional ones (same tree, hold uncertainty and derates). On
  pallene-8's final database with sign-off's parasitics, this took 139
  cells out and setup at the slow corner from -0.084 to +0.096 ns on the
  session's timing; hold read -0.020 ns on one endpoint
  (s1_r_imag[0]_reg/D), where the joined nets have no parasitics until
  they are routed, and the ECO stage's hold repair follows.
* The setup repair keeps buffers (``-skip_buffer_removal``), and
  repair_design keeps 10% of each slew and capacitance limit free.
* The shift session's margin is 0.1 ns.
* Head latches of the core clock that lie more than 0.25 ns from the
  mean move to the nearest leaf net (within 600 um) whose registers arrive
  within 0.15 ns of it at the slow and the fast corner, beside that leaf's
  registers; the shift session then delays the link to the head flop. The
  moves are written as ``move`` and ``clock`` lines for the functional
  session.

On the trial, the shift session moved scan_head_latch_0 (0.538 ns from
its mean of 3.344 ns) by 588 um and scan_head_latch_1 (1.103 ns) by 239
um, and its rounds then left no shift endpoint under 0.1 ns (226 delay
cells on 211 pins, 16 rounds). The functional session removed 145 hold
cells and rerouted 806 nets, and ended with no antenna net and +0.329 ns
of setup and +0.010 ns of hold on its own timing (pallene-8: +0.008 and
+0.068 ns). ``signoff run --only parasitics,slack,clocks,electrical,antenna``
on the trial's database, against the pending list of pallene-8:

==============  ======  ==========================================================
Check           Result  Items
==============  ======  ==========================================================
slack           fail    setup met at every corner in both modes, so the setup row
                        failed as stale; shift hold -0.0004 ns at the fast corner
                        on rdata_hold[11]_reg to echo_changing_reg/SCD
clocks          fail    every port register within its window, so the port skew
                        row failed as stale
electrical      open    1 capacitance pin at the slow corner in each mode,
                        place6060/X 326.1 fF against 300 fF; A_DOUT[19] met
antenna         pass    no net
==============  ======  ==========================================================

Two misses are left. The shift link has no delay cell: its capture clock
runs through a clock fanout buffer that the ECO stage adds
(``eco_fanout_012199``), and the shift session times that buffer's new
nets without wire, so it read the link above its margin. ``place6060``'s
net read 268 fF of wire on the routed database's parasitics, under the
limit and the driver repair's reach, and 323 fF once the stage had
rerouted it. The pending list now names these two and no longer the
setup and port skew rows; the changes are in the commit that follows
pallene-9's pending list.

5. Area of the clock tree and the hold cells
============================================

The final netlist of pallene-8 holds 1,275 hold cells (``hold*``, 20,800
um\ :sup:`2`): 367 from the tree stage's functional repair, 314 from its
shift repair, 567 from the routing stage and 32 from the ECO stage. It
also holds 923 delay cells that balance the clock tree's gated branches
(``clk_balance*``, 13,840 um\ :sup:`2`), and the tree's 1,342 buf_16 take
60,873 um\ :sup:`2`. Utilization is over 53% by 20,300 um\ :sup:`2`. A
trial of the tree stage on pallene-8's placement with buf_4 at the leaves
and buf_8 in the tree took the tree's area down by 17,700 um\
:sup:`2`, but its balance then used 1,689 delay cells, and its shift-mode
legalization failed on one hold cell (DPL-0036); it is not taken.

6. Run pallene-10
=================

A fresh clone of 8b9cd65, which holds the changes of section 4, with a
build folder that holds a copy of pallene-9's stages up to routing: their
stamps hold, since the commit changes only the ECO stage's scripts and the
Makefile's ECO stamp, and pallene-9's routed database is byte for byte
pallene-8's. ``make signoff`` ran the ECO stage (4,443 s), whose
database is byte for byte the trial's of section 4, the stream (733 s),
the sign-off run and the own checks.

6.1 Sign-off
------------

``SIGNOFF FAIL``: 26 checks passed, among them clocks (every port register within its window), antenna,
DRC, LVS, gatesim, power and IR. Functional setup was +0.054 ns at the slow corner
(pallene-8: -0.084 ns), and functional hold +0.052 ns at the fast one.
Routing, slack and electrical were open with every failure under its row:
the tool row, shift hold -0.0004 ns at
the fast corner on rdata_hold[11]_reg to echo_changing_reg/SCD, and
place6060/X at 326.1 fF against 300 fF. Record failed alone:
excepted_endpoints 11,626 against the 11,628 of pallene-8's build. Power
was 111.82 mW with 0.44% drop (5.29 mV) in the tap-pass window and 129.22
mW with 0.61% (7.38 mV) in the transform window. The own checks passed
scan shift, current density, decap (57.7%), spare area (1.94%) and reach
(131.7 um), keep-out and seal ring, and failed utilization at 53.44%, as
listed.

``signoff run --record --only exceptions`` on pallene-10's build then
renewed that figure in ``runs/signoff.csv`` (11,626), since the flow at
8b9cd65 is pallene-10's; ``signoff run --only exceptions,record`` on
pallene-10's build then passed both checks (record 4 of 4 items).

7. A second ECO trial, not taken
================================

Two further changes to the ECO stage's shift session were tried on
pallene-8's routed database, with the changes of section 4:

* the clock edits' nets, which the routed database's parasitics do not
  describe, got a wire load from their pins' bounding box (a first try,
  the placement estimate for every net before sign-off's parasitics, made
  every delay insertion stop with EST-0104, inconsistent parasitics
  state);
* drivers whose load on the slow corner's parasitics is over 90% of their
  Liberty limit joined the driver repair (set_max_capacitance on pins did
  not reach the timer's capacitance check).

The shift session then put a delay cell on echo_changing_reg/SCD and made
place6060 a buf_2, and ``signoff run --only
parasitics,slack,clocks,electrical,antenna`` on the trial's database met
both of the first trial's misses. It brought two others: functional and
shift hold -0.065 ns at the fast corner on car_q[0]_reg to
u_dd_update.s1_r_imag[0]_reg/D, where the hold cell removal took a cell
that the first trial kept (147 removed against 145) on joined nets with
no parasitics, and 0.622 ns of slew against 0.595 ns on A_ADDR[3] of the
tap table u_tap0. The ECO stage's own timing read -0.122 ns of hold. The
changes are not taken; the hold cell removal needs parasitics on the nets
it joins before it judges the next cell.

8. Next steps
=============

* Shift hold behind the ECO stage's own clock buffers, and drivers within
  a tenth of their limit on the routed database's parasitics, with the
  hold cell removal judged on estimated parasitics of the nets that it
  joins (section 7).
* A clock tree with fewer long wires and delay cells, and hold repair at
  the routing stage on parasitics closer to extraction.
