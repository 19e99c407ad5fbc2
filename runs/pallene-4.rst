====================================
Run pallene-4, the first full pass
====================================

Run pallene-4 is the first pass from an empty build folder to a filled and
sealed GDS and a full sign-off run, made by ``make final`` and ``make
signoff`` on a fresh checkout. Its placement, tree and routing come from
commit bc7e9d8, its ECO stage from commit 6661a35 and its stream from
commit b9f59b2, since the checkout was brought forward between stages
whose scripts had not yet run. Trial p16 ran the same stages ahead of it on
the placement of the first 16-entry netlist (545-row core, placed before
commit c52be93), with the tree of commit c394161 and the routing of commit
8b4e8fd, and what it found went into the flow before pallene-4 reached
that stage. This record gives the trial's findings first and the run's
figures after them.

1. Findings of trial p16
========================

1.1 Shift-mode hold against the functional inputs
-------------------------------------------------

Shift mode counts its inputs' minimum delay of 0 from the clk pin, so every
input that reaches a register must make up the insertion delay of the tree.
The pads rise in 0.07 ns at the fast corner and fall in 1.37 ns at the slow
one, so the delay cells that hold at the fast corner take about 3.9 ns at
the slow one. Two kinds of functional path could not take that delay:

::

    spi_mosi -> u_core.u_spi_port.held_addr[0]_reg/D   slack -1.01 ns (slow, func)
    rx_data[1] -> u_core.u_dd_update.symbol_parity_reg/SCD  slack -1.15 ns (slow, func)

The SPI branch now reaches its registers 1.2 ns after the clk mean, which
the 2 ns input window and spi_miso's 22 ns allow. The four links from the
rx_data pads to the chain heads are cut in functional mode, since the
scan-data bound would also count their 4.5 ns input delay (clock tree
document, sections 5 and 6). With both changes, the tree met every mode
and corner on placement parasitics, one corner a session. The table below
gives the tree of commit 98046f7's placement, the last before the rows
beside the keep-out square moved by one site, and that of pallene-4.

=============  ===================  ===================
Mode, corner   98046f7 setup/hold   pallene-4 setup/hold
=============  ===================  ===================
func, slow     +0.087 / +0.152      +0.002 / +0.113
func, fast     +0.716 / +0.098      +0.655 / +0.090
shift, slow    +2.583 / +0.092      +2.244 / +0.113
shift, fast    +6.802 / +0.027      +6.619 / +0.050
=============  ===================  ===================

1.2 Routing
-----------

Antennas repaired on the global routes (92 violations, then 77 jumpers and
66 diodes down to 0) left 5 nets for the one round after detailed routing. Detailed routing took 28 minutes
on eight threads to 3 violations, and the antenna round 14 more, ending
with 0 violations and 0 antenna nets. A spare group at the cell nearest
each 200 um square's centre left a cell 173.7 um from the nearest group on
the narrower trial core, so cells still out of reach now get a group of
their own (91 groups, 2.25% of cell area, farthest cell 142.3 um).

1.3 Stream
----------

Every cell's NWell reaches 0.24 um and its pSD up to 0.16 um past its
outline. Fill, decap and one hold buffer at the row starts beside the
keep-out square put 40 pSD and 13 NWell shapes into the square, and the
stream stopped:

::

    ERROR: 40 shapes on 14/0 lie in the keep-out square
    ERROR: 13 shapes on 31/0 lie in the keep-out square

The rows there now start one site east of the square. The trial's stream
was finished with that check reporting only, so that the sign-off checks
could be tried on it.

With GatPoly fill kept off the Activ fill, an earlier stream reached 5.7%
GatPoly over the die against the global minimum of 15%. GatPoly fill now
crosses Activ fill, as the kit's own fill does.

1.4 Sign-off of the trial
-------------------------

The trial's stream was judged by a full ``signoff run`` (``-D build=`` the
trial's folder). Its verdict and every failed item are listed in the table
below, with the cause and what was done about it before pallene-4.

The trial passed lock, design, size, structure, placement, bench,
equiv, antenna, parasitics, grid, corners, coverage, sdc, exceptions,
gatesim (24 runs), macros, power, mutants, ir and rtl. The failed items
are listed in the table below.

=============  ==============================================  ==========================================
Check          Trial p16                                       Before pallene-4
=============  ==============================================  ==========================================
crossings      rx_data[0..3] taken as asynchronous inputs (4   open, listed: the cut that causes it stays
               crossings); two pointer synchronizer first
               stages fed lockup latches
constrained    rx_clk to clk: no bound on the four links to    open, listed
               the chain heads
electrical     slow: 74 slew and 49 capacitance pins over      ECO stage: repair_design on sign-off's
               (worst 3.32 ns, 472.8 fF); SRAM data pins at    parasitics, clock nets split to eight
               1.11 ns against 0.476 ns (typical); one clock   loads
               buffer with 16 loads
slack          setup func slow -0.139 ns (8 endpoints); hold   ECO stage for setup; shift hold open,
               shift -0.378 ns slow, -0.266 ns fast            listed
               (spi_mosi to the SPI frame registers)
clocks         clock-pin slew 568 ps at the typical corner     ECO stage: leaf buffers behind the delay
               against 150 ps (32 pins)                        cells
routing        43 signal ports on TopMetal2                    tool row: the ports sit on the bond pads
lvs            9 of 27 items: wires touching the inner         fill kept off pads and macros (the pattern
               Metal1 of every pad and I/O filler              match that chose them was false)
drc            1,659,884 markers: fill spacing to drawn        fill kept off pads and macros; the window
               metal on Metal1 to Metal5 (M1Fil.c to           density items open, listed
               M5Fil.c, at pads and macros); Activ under 25%
               in the 800 um window that holds the keep-out
               square (AFil.g2); Metal4 and Metal5 under 25%
               in windows over the macros (M4Fil.h, M5Fil.h)
=============  ==============================================  ==========================================

The pointer synchronizers' first stages fed lockup latches because the
trial's placement predates the fix of the scan stitching's pattern (commit
c52be93). Sign-off put power at 110.3 mW in the tap-pass window (35.5 mW in the
macros, 45.9 mW in the pads) and the static drop at 0.50% (5.97 mV)
against 1.6%. The per-instance power of the final netlist sums to 106.7 mW: 31.9 mW in the nine macros, 45.9 mW in the pads
and 28.8 mW in the standard cells. The transform window (``-D window=fft``,
606,081 to 689,816 ns of the workload run) gave 127.5 mW (63.4 mW in the
pads, whose transmit outputs toggle most then) and a drop of 0.53%
(6.40 mV). The own current-density check on both windows' drop files
passed every layer and cut of both supplies, the worst at 29.0% of the 70%
limit.

2. Run pallene-4
================

2.1 Placement, tree and routing
-------------------------------

The run started from an empty build folder on a fresh checkout. Placement
gave 32,555 cells (579,476 um\ :sup:`2`) at +0.092 ns setup. The tree
brought the clk registers to a span of 0.468 ns at the slow corner (mean
3.306 ns), rx_clk to 0.163 ns and spi_sck to 0.070 ns, with spi_sck's mean
at 4.451 ns, 1.145 ns after the clk mean. The SRAM clock lead came out at
0.56 to 0.67 ns slow and 0.14 to 0.33 ns fast, and every port register group
lay inside its window. Routing placed 91 spare groups (2.26% of cell area,
farthest cell 142.6 um) and decap in 60.0% of the free row area, routed
globally with no overflow, and repaired 96 antenna violations on the
global routes with 62 jumpers and 168 diodes. Detailed routing reached 0
violations. The check after it found 5 antenna nets, and one more round
with 7 diodes left 0 violations and 0 antenna nets. The routing stage took
69 minutes.

2.2 ECO
-------

The ECO stage read sign-off's parasitics of the routed database. Before
its edits, setup was -1.220 ns at the slow corner (TNS -10.278), on
``u_core.u_dd_update.symbol_floor_mantissa[0]_reg/D``, where routing had
left a register output with 468 fF against the 300 fF limit. The stage put
22 leaf buffers behind delay cells and 18 buffers into clock nets of more
than eight loads, found 22 slew, 42 capacitance and 1 fanout violations
(11 cells resized, 3 buffers), resized 6 cells for setup (-1.222 to
+0.019 ns, on estimated parasitics for the changed nets) and inserted 52
hold buffers. Its first attempt stopped in legalization:

::

    [INFO DPL-0034] Detailed placement failed on the following 38 instances:
    [ERROR DPL-0036] Detailed placement failed.

With every other cell locked, the gaps left between decap cells are one
decap_8 wide or less. Decap within 20 um and two rows of each new or
resized cell now goes first (1,740 cells), and the second attempt placed
every cell and rerouted 223 nets.
Detailed routing of the touched nets reached 0 violations, the antenna
check found 2 nets, and one more round left 0 violations and 0 antenna
nets. On the platform's nominal extraction after the edits, setup was
+0.273 ns and hold +0.087 ns with both corners loaded (transmit outputs
aside). The stage took 63 minutes, most of it in the two detailed routes,
which rerun the router's first passes over the whole die.

2.3 Sign-off
------------

``make signoff`` streamed the GDS (11 minutes) and started the full
sign-off run and the transform window's run. A full run took about two
hours on trial p16 (LVS 110 minutes, DRC 126 minutes, the RTL check 93
minutes, all in parallel), so the verdict of pallene-4 had not been
reached when this record was written. The checks that had ended are listed
in the table below.

==============  ======  =================================================
Check           Result  Items
==============  ======  =================================================
lock, design,   pass
size,
structure,
placement,
antenna,
bench, equiv,
parasitics,
corners, grid,
sdc,
exceptions,
coverage,
gatesim
crossings       open    11 of 12, the four rx_data links (listed)
constrained     open    18 of 19, the same links (listed)
slack           open    40 of 42: shift hold -0.094 ns fast, -0.038 ns
                        typical (listed)
electrical      fail    7 of 19: 28 slew and 35 capacitance pins over at
                        the slow corner, SRAM data pins' slew at typical
                        and fast
clocks          fail    14 of 16: clock-pin slew 396.58 ps at typical on
                        38 pins
==============  ======  =================================================

The worst slack of each mode and corner, read from the run's reports, is
listed in the table below. Setup now meets the 10 ns clock with margin in
functional mode, where trial p16 missed by 0.139 ns.

===============  ==========  =========
Mode, corner     Setup, ns   Hold, ns
===============  ==========  =========
func, slow       +0.201      +0.237
func, typical    +0.566      +0.131
func, fast       +0.772      +0.069
shift, slow      +3.169      +0.080
shift, typical   +5.905      -0.038
shift, fast      +7.454      -0.094
===============  ==========  =========

The ECO stage halved the electrical misses of the trial (74 slew and 49
capacitance pins at the slow corner) but did not clear them. It repairs
with the slow and fast views only and changes nets on estimated
parasitics. (An earlier version of this record said that sign-off reads
the SRAMs' -40 C view; the kit has only a -55 C fast view for them, and
sign-off reads that one too, as its Liberty folder of pallene-5 shows.)
The leaf buffers did not clear the clock-pin slew either (38 pins at
396.58 ps, against 32 pins at 568 ps in the trial), and the remaining slow
edges are not yet traced. Both are listed in ``signoff/pending``. The
shift-mode hold misses moved from the SPI inputs of the trial to scan
links, since the ECO stage times the functional mode only.

2.4 Own checks on the final layout
----------------------------------

The own checks ran on pallene-4's final database, GDS and netlist beside
the sign-off run. The scan check traced all four chains (1,199, 1,199,
1,198 and 1,199 flops, with 0, 2, 43 and 1 lockup latches) and shifted 2,462
random bits through each, intact at every scan output, once it left out
the 91 spare flops whose every input is tied. The floorplan check gave the
figures in the table below.

=====================  ==========================================  ======
Item                   pallene-4 final                             Result
=====================  ==========================================  ======
utilization            53.02% against 51 to 53%                    fail
aspect ratio           1.101                                       pass
keep-out square        no row, cell, wire, via, fill, pin or grid  pass
decap                  58.9% of the free row area                  pass
spare area             1.93% of cell area in 91 groups             pass
spare reach            4 of 36,821 cells up to 224.6 um away       fail
seal ring              closed, around every placed instance        pass
keep-out in the GDS    no shape on any of 56 layers                pass
=====================  ==========================================  ======

Utilization rose from 50.6% at placement to 53.02% with the tree, repair,
spare, diode and ECO cells. The ECO stage adds its cells after the spare
groups are placed and does not extend them, which left 4 cells out of
reach. Both misses are listed.

3. Next steps
=============

The misses that the flow does not yet mend, each listed in
``signoff/pending``, call for the following work.

* A latch at each chain head, open while clk is high, in place of the
  functional cut of the four links from the rx_data pads. Its hold check
  falls on the far edge, so no delay cells are needed, and the links keep
  the 10 ns bound that the crossings and constrained checks ask for.
* A shift-mode hold session in the ECO stage, on sign-off's parasitics,
  with a larger lag of the SPI branch to leave its inputs setup room.
* The ECO stage's repair with the typical view loaded, and the clock-pin
  slew traced to its drivers.
* Window density: more Activ fill in the channels around the keep-out
  square, and Metal4 and Metal5 coverage over the macros.
* Spare coverage checked again in the ECO stage, with a group added where
  its new cells fall out of reach.
* ``signoff run --record`` once a full run of pallene-4 has ended, so that
  ``runs/signoff.csv`` holds its figures.
* The routing and ECO stages' reports give slack with both corners loaded,
  which the forwarded clock spoils for the transmit outputs. They should
  time one corner a session, as the tree stage's checks here did.

