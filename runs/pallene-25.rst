=============================================================
Run pallene-25: release 1.1 rebuilt from a fresh clone
=============================================================

Pallene-25 is one ``make signoff`` on a fresh clone of commit 44a8598 from
an empty build folder, with the thread counts pinned. Its build inputs are
those of release 1.1 (f1b9443, run pallene-23). It was run to learn, before
the metal-only change was built on it, whether make rebuilds release 1.1's
layout exactly.

The final DEF of pallene-25 is byte for byte that of pallene-23, and the
sign-off verdict is ``SIGNOFF OPEN`` with 29 checks passed and the routing
tool row open. The record check passed 21 of 21 figures against
pallene-23's record (``runs/signoff.csv``) without renewal. The strict
antenna check found no net over a ratio limit, check-final passed its four
parts, and the views' read-back matched sign-off's slacks in both modes at
all three corners (setup +0.198 ns slow, hold +0.017 ns fast in functional
mode).

The stage times were 26 s for synthesis, 124 s for placement, 352 s for
the clock tree, 1,453 s for routing, 1,883 s for the ECO stage and 536 s
for the final views and stream.
