=================================================
Run pallene-35: fill within the kit's extra rules
=================================================

Pallene-35 is one ``make signoff`` at commit baa5358 from an empty build
folder, with threads pinned as the Makefile sets them. The commit changes
the stream's Activ and GatPoly fill and turns on the kit's extra rules in
the sign-off configuration; every earlier stage has the inputs of
pallene-34's. The tools are those of ``pallene-35/tool_versions.txt``
(OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d).

1. The fault
============

The stream placed Activ fill (tiles of 4.0 and 1.5 um) and GatPoly fill
(tiles of 5.0 x 1.4 um) each on its own origins, so GatPoly tiles ended on
or just past Activ tiles. The kit's extra rule GFil.j asks GatPoly fill to
reach at least 0.18 um past any edge of Activ fill that it covers. The
sign-off configuration had the extra rules off (``decks.extra_rules``), so
no sign-off run judged the rule; a ``--release`` run of over 10,000 cells
leaves them out in any case.

Fill is added by the stream alone, so the old and the new stream were
both run on this run's routed database
(``6_route.odb``, before the ECO stage) in a scratch folder, and windows
of 80 um were cut from both GDS files and from this run's final GDS and run
through the kit's main deck and its maximal deck (``pallene-35/windows.txt``).
With the old fill the windows at the three places where the fault was
found, (47.3, 68.95), (768.6, 105.25) and (2128.2, 2729.6) um, held 46, 72
and 73 GFil.j markers, and one at the east edge 11. With the new fill no
window holds a marker of either deck away from the cut edges. One KLayout
rule written as the maximal deck's GFil.j counted 27,610 markers over the
whole die with the old fill and none on this run's final GDS.

2. The change
=============

Activ and GatPoly fill are now one pattern (``flow/finish.py``): each
Activ tile is crossed by GatPoly strips, two of 1.4 um on a 4.0 um tile
at a 4.6 um pitch and one of 0.8 um on a 1.5 um tile at 2.1 um, which span
the tile's pitch in x. The strips of a row of tiles join into one strip,
which ends 0.3 um past the row's last tile. Tiles keep 0.6 um of Activ
space and 0.9 um of GatPoly space within a pattern, and the small pattern
keeps 0.9 x 0.3 um from the large one. A test layout of 300 um with 60
random obstructions, filled with these patterns, passed the maximal deck
with no marker before the run.

The stream's own density report (``pallene-35/density.txt``) gives
GatPoly 18.5% of the die, against 15.9% for the old fill on the same
routed database; Activ stays at 23.6%. The report counts the top cell's
shapes with macros and pads left out; the density rules themselves are
judged by sign-off's drc check, which passed.

``signoff/pallene.toml`` sets ``extra_rules = true`` and ``patience = 2``.

3. Verdict
==========

``make signoff`` gave **SIGNOFF OPEN**, 28 checks passed, with the record
21 of 21 among them, and routing and electrical open on their tool rows
alone (``pallene-35/signoff.txt``). The drc check ran 863 KLayout rules,
the extra rules and density among them, against 591 on runs without the
extra rules, in 5,170 s, and found no marker; the 839 Pad.fR markers where
a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted. The strict antenna check found no item, the own checks on the
final layout, the hand-off views and the tree report passed, and the target
ended with exit status 0.

4. Figures
==========

Every layout figure equals pallene-34's: the ECO stage's closing lines,
the tree report, the own checks on the final layout, the worst paths of
the views' read-back (``pallene-35/paths.txt``) and every sign-off figure
that the record compares, to its six digits. ``make picture``, which
leaves out filler and decap cells and draws no fill, gave a PNG equal byte
for byte to pallene-34's (``pallene-34/final.png``). Pallene-34's own
databases were gone, so its DEF could not be compared.

5. Not checked
==============

The GDS files of releases 1.0 to 1.2 were not checked, since their builds
are gone; they were streamed with the old fill, and their sign-off runs
left the extra rules out (integration notes, section 11). The windows of
section 1 are 80 um squares at nine places, and their counts leave out
markers within 6 um of a window's edge, where the cut itself breaks
shapes; the whole die was judged by sign-off's drc check alone.
