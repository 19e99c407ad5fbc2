=================================================
Run pallene-35: fill within the kit's extra rules
=================================================

Pallene-35 is one ``make signoff`` at commit baa5358 from an empty build
folder, with threads pinned as the Makefile sets them. Its stream places
Activ and GatPoly fill as one pattern, and its sign-off runs the kit's
extra rules; every stage before the stream has the inputs of
pallene-34's. The tools are those of ``pallene-35/tool_versions.txt``
(OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d).

1. Fill
=======

Activ and GatPoly fill are one pattern at commit baa5358
(``flow/finish.py``; physical design, section 5): each Activ tile is
crossed by GatPoly strips, two of 1.4 um on a 4.0 um tile at a 4.6 um
pitch and one of 0.8 um on a 1.5 um tile at 2.1 um, which span the tile's
pitch in x, so that the strips of a row join and end 0.3 um past the row's
last tile, against the 0.18 um of the kit's extra rule GFil.j. A test
layout of 300 um with 60 random obstructions, filled with these patterns,
passed the kit's maximal deck with no marker before the run.
``signoff/pallene.toml`` sets ``extra_rules = true`` and ``patience = 2``.

2. Kit decks on windows
=======================

Both streams, the fill of commit ca6edc1 (Activ and GatPoly tiles each on
their own origins) and the fill of baa5358, were run on this run's routed
database (``6_route.odb``, before the ECO stage) in a scratch folder.
Windows of 80 um were cut from both GDS files and from this run's final
GDS and run through the kit's main deck and its maximal deck
(``pallene-35/windows.txt``). With the fill of ca6edc1 the windows at
(47.3, 68.95), (768.6, 105.25) and (2128.2, 2729.6) um hold 46, 72 and 73
GFil.j markers, and one at the east edge 11. With the fill of baa5358 no
window holds a marker of either deck away from the cut edges, apart from
the main deck's Seal.n at the seal ring's corner in window 0, which the
cut itself opens (the rule asks for an unbroken Passiv ring); it stands in
the same place with either fill. One KLayout
rule written as the maximal deck's GFil.j counts 27,610 markers over the
whole die with the fill of ca6edc1 and none on this run's final GDS.

The stream's own density report (``pallene-35/density.txt``) gives
GatPoly 18.5% of the die, against 15.9% with the fill of ca6edc1 on the
same routed database; Activ stays at 23.6%. The report counts the top
cell's shapes with macros and pads left out; the density rules themselves
are judged by sign-off's drc check, which passed.

3. Verdict
==========

``make signoff`` gave **SIGNOFF OPEN**, 28 checks passed, with the record
21 of 21 among them, and routing and electrical open on their tool rows
alone (``pallene-35/signoff.txt``). The drc check ran 863 KLayout rules,
the extra rules and density among them, against 591 on pallene-26 without
them, in 5,170 s, and found no marker; the 839 Pad.fR markers where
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
