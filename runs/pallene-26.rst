==================================================================
Run pallene-26: release 1.2, the metal-only change eco1
==================================================================

Pallene-26 is one ``make signoff`` on a fresh clone of commit 60c9969 from
an empty build folder, with the thread counts pinned. It rebuilt release
1.1's layout and signed it off as ``pallene``, then applied the patch of
``eco/eco1/``, synthesized the patched copy, ran the ECO stage on the
rebuilt final database and signed off the change as ``pallene-eco1``.
Release 1.2 ships it.

1. Release 1.1 rebuilt
======================

The rebuild's final DEF is byte for byte that of pallene-23, and so is
the ECO stage's result of the change (the final DEF of the ECO layout is
that of the trial eco1-t3 in ``eco1-trials.rst``). The sign-off of
``pallene`` ended ``SIGNOFF OPEN`` with 29 checks passed and the routing
tool row open. Its record check passed 21 of 21 figures against
pallene-23's record (``runs/signoff.csv``), without renewal. The strict
antenna check found no net over a ratio limit, check-final passed, and the
views were read back with 0 failures. The stage times were 28 s for
synthesis, 165 s for placement, 460 s for the clock tree, 1,865 s for
routing, 1,715 s for release 1.1's ECO stage and 411 s for the final
views and stream.

2. The change
=============

The ECO stage connected twelve spare cells with the 40 rows of
``eco/eco1/connections.txt``: eight cells of group spare_eco5 and four of
group spare_12. The BIST_INJECT flop is ``spare_eco5_sg13g2_dfrbpq_1`` on
the leaf ``clknet_5_26__leaf_core_clk_regs`` (BIST_START's leaf, five
sinks before the change), reset from ``net6820``. Thirty nets changed,
of which 28 were routed in the scratch session, on Metal2 to Metal4, and
two tie nets lost every load. The stage's log reads as below.

::

    eco_edit: 40 connections, 30 nets to route
    eco_route: 37296 nets held as special wiring with 69863 patches, 30 to route
    Total wire length = 2655 um.  (Metal2 816, Metal3 1270, Metal4 569)
    eco_splice: 28 wires copied, each equal to the scratch DEF's
    synth: 32 s, exit 0
    eco1: 554 s, exit 0

3. Verdicts
===========

The verdicts on pallene-26's build are listed in the table below, with
the excerpt of each.

======================================  ==========================================  =====================
Run                                     Verdict                                     Excerpt
======================================  ==========================================  =====================
``pallene``, in ``make signoff``        OPEN: 29 passed, record 21 of 21, routing   ``signoff.txt``
                                        tool row open
``pallene-eco1``, in ``make signoff``   FAIL on the record alone (no rows at        ``eco1-signoff.txt``
                                        60c9969); 29 passed, routing open
``pallene-eco1 --record``               OPEN: 29 passed, routing open; 19 figures   ``record.txt``
                                        written, equal to the committed rows
``pallene-eco1 --release``              FAIL on routing alone, which the release    ``release.txt``
                                        bars allow no row for; 30 passed, record
                                        21 of 21
======================================  ==========================================  =====================

The ``--record`` and ``--release`` runs ran from clones of commit 480de77,
whose build inputs equal 60c9969's, with ``build/`` linked to this run's
folder. The record rows committed before the run came from a full sign-off of the
trial layout eco1-t3, whose final DEF equals this run's ECO layout. The
first ``--release`` and ``--record`` runs on this build were stopped after
a few minutes, since three sign-offs beside the strict antenna check
loaded the machine to 47 on 15 cores; both were run again once
``make signoff`` had ended, and the verdicts above are theirs.

4. Figures
==========

The frozen check gave 0 cells added, removed, resized or moved, and 30
nets rerouted. Its clock-tree item passed with one change allowed, the
flop's clock pin, which is the configuration's one except entry. The
mask comparison (``make check-eco1``) found changes on Metal1 to Metal4
and Via1 to Via3 alone, fill included, and none on the 34 frozen layers.
The spare report found 12 cells used and 789 left in 89 groups, with every
cell within 133.6 um of a spare cell left.

Every slack item passed in both modes at all three corners
(``eco1-timing.txt``). Setup is release 1.1's: +0.198, +0.714 and
+0.907 ns in functional mode at the slow, typical and fast corners. Hold
is +0.157, +0.111 and +0.017 ns against +0.159, +0.112 and +0.017 ns, and
the fast-corner margin stays at prev0's A_DIN[31]. The worst hold path
through a new cell is +0.147 ns, from ``req_wdata[3]`` to the inject flop
at the fast corner. At the slow corner in functional mode 85 endpoints
lose more than 20 ps: 10 behind the new cells (the fail bits lose
0.599 ns and keep 2.34 ns at least), 60 behind a tapped net (up to 235 ps,
``u_core.req_addr[0]_reg/SCD``) and 15 elsewhere (up to 34 ps,
``tap_config[5]_reg/D`` among them), likely by coupling to the new wires.

Power is 104.58 mW in the tap-pass window and 122.51 mW in the transform
window (104.57 and 122.50 mW on pallene-23), with static drop of 0.49% and
0.53%. Current density is at most 26.2% of the 70% bar, decap 57.3% of the
free row area, and electrical, DRC, LVS and antenna pass as on release
1.1. The strict antenna check of the ECO's GDS found no net over a ratio
limit (``antenna.txt``). The scan check of the ECO's final netlist traced
the four chains of release 1.1 and shifted them intact, with 4,795 of
4,796 flops on a chain and the inject flop as its one named exception
(``scan_shift.txt``). The masks that changed are in ``mask_list.csv`` and
the spare cells by group in ``spares.txt``; ``paths.txt`` holds the worst
setup and hold paths of each mode from the views' read-back.

5. Unchecked or missed
======================

- The target that no path off the new cells lose more than 20 ps against
  pallene-23 is missed (section 4). One layout was judged against it.
- The reset of the BIST_INJECT flop is not seen by any bench run, since
  every run loads the flop at its accepted BIST_START
  (``eco/eco1/bench-faults.rst``); equivalence and rtl compare the
  flop's reset with the RTL's.
- The routing tool row stays open in both configurations.
