=========================================
Run pallene-27: release 1.2 rebuilt
=========================================

Pallene-27 is one ``make signoff`` in a fresh clone of commit a78cb5b,
release 1.2, from an empty build folder, with the thread counts pinned in
the flow. At that commit ``rtl/`` and ``tb/`` still hold release 1.1's
sources, and make applies the patch of ``eco/eco1/`` to a copy, so the run
rebuilt release 1.1's layout, signed it off as ``pallene``, built the
metal-only change on it and signed that off as ``pallene-eco1``. It ran on
the same machine and tools as run pallene-28: OpenROAD 26Q2, Yosys
0.69+post, KLayout 0.30.8, signoff 1.6d, Verilator 5.046 and Icarus
Verilog 13.0 (``pallene-27/tool_versions.txt``, written with ``make
versions`` of base revision 1, since commit a78cb5b has no such target).

1. Verdicts
===========

The verdicts of the two sign-offs are listed in the table below. Each
compared its record rows of commit a78cb5b without renewal.

==============  ==================  ======  =====================================
Configuration   Verdict             Passed  Open or failed
==============  ==================  ======  =====================================
pallene         SIGNOFF OPEN        29      routing (tool row)
pallene-eco1    SIGNOFF OPEN        30      routing (tool row)
==============  ==================  ======  =====================================

Both record checks passed 21 of 21, and pallene-eco1's frozen check 14 of
14. Every one of the 19 recorded figures of each configuration equals its
committed row to the row's six significant digits (cell area, wire
length, power, slacks, endpoints, synthesis cells, die and core area and
the bench figures). The lock check compared the project with the lock as
it stands on the day of the rebuild, which no longer holds the testbench,
so it passed 2 items where pallene-26 passed 3.

The run's other outputs were compared with the excerpts committed from
pallene-23 and pallene-26, as listed in the table below.

=================================  =============================================  ===========
Output of pallene-27               Committed excerpt                              Outcome
=================================  =============================================  ===========
worst paths of release 1.1         ``pallene-23/paths.txt``                       equal
(``make paths``)
worst paths of release 1.2         ``pallene-26/paths.txt``                       equal
mask list of eco1                  ``pallene-26/mask_list.csv``                   equal
spare cells of eco1                ``pallene-26/spares.txt``                      equal
endpoint comparison of eco1        ``pallene-26/eco1-timing.txt``                 equal
tree report of release 1.1         figures of ``pallene-23.rst``, section 3       equal
=================================  =============================================  ===========

The paths are compared below their first line, which names the run, and
the spare report without its wall time. The strict antenna check found 0
items on both GDS files, ``check-final`` passed on both layouts, and every
hand-off view of both read back with 0 failed. ``make signoff`` exited
with status 1, as in pallene-26, since the endpoint comparison of eco1
still fails its 20 ps target (release 1.2's listed miss).


2. Not checked
==============

- Pallene-23's and pallene-26's final databases were not at hand, so the
  rebuilt DEF and GDS could not be compared with them byte for byte. The
  comparison rests on the record figures and the excerpts above.
- The release run of ``pallene-eco1`` (``--release``) was not repeated.
