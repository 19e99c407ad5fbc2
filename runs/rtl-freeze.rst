==========================================
Echo list size and outline at RTL freeze
==========================================

The echo list's size parameter and the core outline were set from trial
placements before the first full pass. Trials p16, p16b and p16c ran the
RTL of commit eeeff93 (``ECHO_ENTRIES`` = 16) with the flow of the commits
that followed it, and the release run placed commit b3436f3 from an empty
build folder.

1. Echo list size
=================

The requirements accept 16 to 32 entries and plan 24, and the plan's size
is about 32,000 placed cells. At 24 entries run pallene-3b placed 34,398
cells, 7.5% over. At 16 entries trial p16 placed 32,560, 1.8% over, so 16
is the setting nearest the planned size. The committed vectors list only
the echo entries that every size from 16 to 32 gives, and they came out
byte for byte the same.

The placements are compared in the table below (slow corner, before the
clock tree).

===========  ==========  ========  ===============  ==============  ========
Run          Entries     Cells     Area, um2        Core            Setup
===========  ==========  ========  ===============  ==============  ========
pallene-3b   24          34,398    608,978          4,637 x 545     +0.082
p16          16          32,560    579,409          4,637 x 545     +0.075
release      16          32,574    579,554          4,637 x 535     +0.093
===========  ==========  ========  ===============  ==============  ========

2. Outline
==========

The outline is recomputed from the placed cell area at 52% utilization.
With the macros' 1,696,678 um\ :sup:`2`, the p16 area needs a core of
4,377,090 um\ :sup:`2`. At the aspect ratio of the earlier core that is
4,526 sites by 533 rows, which trial p16b placed. The floorplan check
failed it:

::

    FAIL keep-out square: {instance u_core.u_est0.g_1024x32.u_macro}
    FAIL macros: {u_prev1 outside the core}
    FAIL bands: {upper band 596.10 um under 600 um}

Its global route also ended with an overflow of 7 (``GRT-0116``), all of it
where u_est0 reached into the keep-out square's routing blockage.

The macro plan bounds the core from below in both directions. The south
row's four macros, 30 um apart, need 1,756.56 um east of a keep-out square
that is a fifth of the core width, with a 10 um halo at each end, so the
core must be at least 2,223.44 um wide. The stack of three macro rows with
bands of 320 and 600 um needs 2,018.29 um, and since the north row is
snapped to the row grid, 535 rows. The smallest core that holds the plan is
therefore 4,637 sites by 535 rows. On the floorplan database of trial
p16c, the check's macro and band items passed:

::

    pass core aspect ratio 1.101
    pass keep-out square of 445.2 um empty
    pass nine macros in R0 or MX with pins toward the logic
    pass bands between halos: lower 320.16 um, upper 603.66 um

The outline and the figures that follow from it are listed in the table
below. Utilization is at placement in the release run, with standard cells
(fill, decap and tap excluded) and macros over the core area.

===============================  =====================================
Figure                           Value
===============================  =====================================
Placed cell area                 579,554 um\ :sup:`2` (32,574 cells)
Core                             2,225.76 x 2,022.30 um (1.101)
Core area                        4,501,154 um\ :sup:`2`
Utilization at placement         50.6% (target 52%)
Die, pad ring and seal ring      3,032.16 x 2,831.22 um
Die area                         8,584,712 um\ :sup:`2`
===============================  =====================================

The utilization misses its target by 1.4 points, because at 16 entries the
logic no longer fills the core that the macro plan needs. Reaching 52% on
this core would take 643,922 um\ :sup:`2` of cells, more than 32 entries
would give (about 638,500 um\ :sup:`2` at 3,696 um\ :sup:`2` an entry, from
the 24- and 16-entry placements). The miss is listed in ``signoff/pending``.
The die area is the figure for the outline's goal on ``die_area_um2``.
