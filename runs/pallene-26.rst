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

{{BASE}}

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

{{STAGE_LOG}}

3. Verdicts
===========

{{VERDICTS}}

4. Figures
==========

The frozen check gave 0 cells added, removed, resized or moved, and 30
nets rerouted. Its clock-tree item passed with one change allowed, the
flop's clock pin, which is the configuration's one except entry. The
mask comparison (``make check-eco1``) found changes on Metal1 to Metal4
and Via1 to Via3 alone, fill included, and none on the 34 frozen layers.
The spare report found 12 cells used and 789 left in 89 groups, with every
cell within 133.6 um of a spare cell left.

{{FIGURES}}

5. Unchecked or missed
======================

- The target that no path off the new cells lose more than 20 ps against
  pallene-23 is missed (section 4). One layout was judged against it.
- The reset of the BIST_INJECT flop is not seen by any bench run, since
  every run loads the flop at its accepted BIST_START
  (``eco/eco1/bench-faults.rst``); equivalence and rtl compare the
  flop's reset with the RTL's.
- The routing tool row stays open in both configurations.
