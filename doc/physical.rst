=====================================
Pallene-CE physical design
=====================================

Pallene-CE is built flat in IHP SG13G2 as one level, ``pallene_chip``, with a
ring of 61 pads around a core that holds nine SRAM macros and the standard
cells. The flow is the project's own Yosys and OpenROAD Tcl in ``flow/``, one
script for each stage with a database checkpoint, driven by the Makefile.
Platform and kit files are read at run time from ``$FLOW_HOME`` and
``$PDK_ROOT``.

1. Floorplan
============

1.1 Core size
-------------

Utilization is the area of the standard cells (fill, decap and tap
excluded) plus the macros, divided by the core area, and it is judged on
the placed database before the clock tree. The outline holds it at 52%.
With ECHO_ENTRIES = 16 the placed design carries about 580,800 um\ :sup:`2`
of cells (scan flops, ties and placement repair included), and the nine
macros take 1,696,678 um\ :sup:`2`. At 52% the core needs about
4,377,000 um\ :sup:`2`.

The width is bounded by the south row. Its four 416.64 um macros stand 30 um
apart (1,756.56 um) east of the keep-out square, which is a fifth of the
core width rounded up to 3.36 um, with a 10 um halo at each end. That needs
a core width of at least 2,223.44 um, and the core is 4,637 sites of
0.48 um (2,225.76 um). The area then sets the height at 520 rows of
3.78 um (1,965.60 um), and the aspect ratio is 1.132.

The macro rows take a fixed part of that height, and the two logic bands
share the rest. The stack is summed in the table below, from south to
north. Halos of 10 um are counted on every macro edge that faces a band.

=================================  ==========
Item                               Height, um
=================================  ==========
South row (RM_IHPSG13_1P_1024x32)  336.46
Middle row (1024x64)               336.46
North row (2P 1024x32)             385.37
Halos facing the bands             40.00
Bands, together                    867.31
Core                               1,965.60
=================================  ==========

The bands are shared in proportion to the cell area and the wire that each
holds. Run pallene-9 placed 394,792 um\ :sup:`2` of cells in the upper band
and 145,323 um\ :sup:`2` in the lower band, and its global route laid
3,320 mm of wire over the upper band and 1,151 mm over the lower band. The
upper band's share is 73.1% by area and 74.3% by wire, 73.7% on average,
so the lower band is given 26.3% of 867.31 um, or 228 um. The middle row is
placed on the row grid above it, and the north row on the row grid below
the core's top edge. The bands then come out at 229.44 um (lower) and
637.68 um (upper). Both bands hold cells at about the same density, and
their wire per unit area differs by less than a tenth.

Run pallene-9's core, 535 rows with bands of 320.16 um and 603.66 um, was
set by first estimates of the band heights, and gave 50.6% at placement.

The floorplan figures are listed in the table below.

=============================  =========================
Figure                         Value
=============================  =========================
Die                            3,032.16 x 2,774.52 um
Die area                       8,412,699 um\ :sup:`2`
Core                           2,225.76 x 1,965.60 um
Core origin                    (403.20, 404.46) um
Rows                           520 of 3.78 um
Core area                      4,374,954 um\ :sup:`2`
Keep-out square                446.88 x 446.88 um
Upper band                     637.68 um
Lower band                     229.44 um
=============================  =========================

The core origin lies on the 0.48 um track grid in x and on the row grid in
y, which is also the 0.42 um track grid, so cell pins fall on tracks.

1.2 Macros
----------

The macros stand in three rows with their pin edges toward the logic. Their
pins lie on one long edge, at the bottom in orientation R0, so R0 faces the
pins down and MX faces them up. The placement is listed in the table below.

=========  ===================================  ======  ===========  ================
Instance   Macro                                Row     Orientation  Pins face
=========  ===================================  ======  ===========  ================
u_tbank0   RM_IHPSG13_2P_1024x32_c2_bm_bist     north   R0           upper band
u_tbank1   RM_IHPSG13_2P_1024x32_c2_bm_bist     north   R0           upper band
u_twiddle  RM_IHPSG13_1P_512x32_c2_bm_bist      north   R0           upper band
u_tap0     RM_IHPSG13_1P_1024x64_c2_bm_bist     middle  MX           upper band
u_tap1     RM_IHPSG13_1P_1024x64_c2_bm_bist     middle  MX           upper band
u_est0     RM_IHPSG13_1P_1024x32_c2_bm_bist     south   MX           lower band
u_est1     RM_IHPSG13_1P_1024x32_c2_bm_bist     south   MX           lower band
u_prev0    RM_IHPSG13_1P_1024x32_c2_bm_bist     south   MX           lower band
u_prev1    RM_IHPSG13_1P_1024x32_c2_bm_bist     south   MX           lower band
=========  ===================================  ======  ===========  ================

The transform banks sit at the west end of the north row, 30 um apart, and
the twiddle table 120 um east of them. The north signal pads stand over that
channel, so clock, reset, SPI and test nets reach the upper band without
crossing a macro. The tap-state banks are centred in the middle row, 30 um
apart, which leaves 313.4 um at each end. The west end takes the receive
port and lets the carrier stream reach both bands, and the east end carries
the transmit signals. The four banks of the south row stand 30 um apart,
centred between the keep-out square and the core's east edge.

Rows are cut 10 um around every macro, and rows narrower than 40 um are
removed, so no cell stands in a halo or a channel. Each channel between
side-by-side macros also carries a placement blockage. Macros are placed
by query on their wrapper instance and master, never by a list of
coordinates.

1.3 Keep-out square
-------------------

The south-west corner of the core is reserved for the fab's process monitor.
The square is a fifth of the core width on a side, rounded up to 446.88 um,
a multiple of both track pitches. Rows that reach into it start again one site
east of its edge, since every cell's NWell reaches 0.24 um past its outline. It carries a placement blockage and a routing blockage on every
routing and cut layer, and the Metal1 rails stop at the row ends, so no
cell, wire or grid shape enters it.

1.4 Pad ring
------------

The pads are sg13g2 I/O cells, 80 um wide and 180 um deep, with a 70 um bond
pad outside each signal and supply pad and 70 um more to the seal ring. A
corner cell fills each corner, and I/O fillers fill every gap. No two pads
abut, so supply pads never touch, since their edges break the kit's rules
where they do. The pad order is listed in the table below, south to north on
the west and east edges and west to east on the north and south edges.

======  ====  ===================================================================
Edge    Pads  Order
======  ====  ===================================================================
west    19    rx_data[0..5], IOVDD, VDD, rx_clk, VSS, IOVSS, rx_data[6..11],
              rx_valid, rx_sym
east    23    IOVSS, tx_data[0..7], tx_valid, VDD, tx_clk, VSS, tx_sym,
              tx_data[8..15], IOVDD
north   13    IOVDD, test_mode, scan_en, rst_n, VDD, clk, VSS, spi_sck, spi_cs_n,
              spi_mosi, spi_miso, irq, IOVSS
south   6     IOVDD, VDD, VSS, VDD, VSS, IOVSS
======  ====  ===================================================================

The west, east and south pads are spread evenly along their edges. The
north pads stand at a 90 um pitch, centred over the channel of the north
row. tx_clk has nine transmit pads below it and nine above, and the clock
pads are flanked by a core supply pair.

1.5 Tracks and routing layers
-----------------------------

Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in y, the cells'
own grid, in place of the platform's tracks. Signals and clocks route on
Metal2 to Metal5, with Metal1 left to pins and rails. TopMetal1 and
TopMetal2 carry only the supply ring and grid.

2. Power grid
=============

2.1 Structure
-------------

The core ring runs on TopMetal1 and TopMetal2 in the gap between the core
and the pads. It is joined to the ring rails of the pads, which abutment
carries around the whole pad ring, and so it is fed by the ten core supply
pads. IOVDD and IOVSS run in the pad ring only, by abutment. TopMetal1
stripes run north to south and TopMetal2 stripes east to west, and via
stacks join TopMetal1 to the Metal1 rails of the rows. Each SRAM has its own
grid of Metal5 straps across its Metal4 VDD!, VDDARRAY! and VSS! pins, joined
to the TopMetal1 stripes above it.

The grid figures are listed in the table below. Pitches are between stripes
of one net, and the VDD and VSS stripes alternate at half the pitch.

=====================  ==========  =========  ========  ==========
Part                   Layer       Width, um  Pitch     Direction
=====================  ==========  =========  ========  ==========
Core ring              TopMetal1,  20.0       n/a       around core
                       TopMetal2
Core stripes           TopMetal1   4.0        100.8 um  vertical
Core stripes           TopMetal2   8.0        75.6 um   horizontal
Rails                  Metal1      0.44       7.56 um   horizontal
SRAM straps            Metal5      2.0        40.0 um   horizontal
=====================  ==========  =========  ========  ==========

The ring is 8 um from the core, with 5 um between its VDD and VSS rings, so
it takes 53 um of the 83 um between core and pads. The core origin sits
403.20 um from the die's west edge and 404.46 um from its south edge.

2.2 Current and drop budget
---------------------------

The grid is sized for 120 mW, which is 100 mA in each of VDD and VSS at
1.2 V. The static drop limit is 1.6% of 1.2 V, 19.2 mV for each net. The
current density is 100 mA over the 4.37 mm\ :sup:`2` core, 2.3e-8 A/um\ :sup:`2`.

The drop is estimated below from the kit's sheet resistances (TopMetal1
0.021, TopMetal2 0.0145, Metal1 0.135 ohm a square) and via resistances
(20 ohm a cut for Via1 to Via4).

* Stripes. A set of parallel stripes acts as a sheet of resistance
  R\ :sub:`s` times pitch over width, 0.137 ohm a square for TopMetal2 and
  0.529 ohm for TopMetal1. A strip fed at both ends that draws a uniform
  current drops J R L\ :sup:`2` / 8 at its middle. TopMetal2 alone across
  the 2,226 um width gives 2.0 mV, and TopMetal1 alone over the 1,966 um
  height gives 6.0 mV. Both carry current together, so the stripes drop no
  more than 2.0 mV.
* Ring. Five VDD pads feed a ring of about 8,700 um, so the longest run
  between two pads is about 2,200 um. A 20 um TopMetal2 ring has
  7.3e-4 ohm/um. With the whole current drawn evenly along it, 11 uA/um,
  the middle of that run drops 5.0 mV. The pad ring's own rails on Metal3
  to TopMetal1 run in parallel and lower this.
* Rails and via stacks. Each stack feeds about 100 um of one row, 5 uA. Four
  via levels at 20 ohm with at least two cuts drop 0.2 mV, and the 0.44 um
  Metal1 rail adds under 0.1 mV.

The sum is about 7 mV of the 19.2 mV budget. The sign-off IR check on the
routed layout, fed at the pads, gives the measured figure.

Current density is held below 70% of the technology LEF's DC limits. The
table below gives the highest current of each part against that bar.

==================  ===============  ==============  =================
Part                Worst current    Limit at 70%    Basis
==================  ===============  ==============  =================
TopMetal1 stripe    2.2 mA on 4 um   42 mA           column share, fed at both ends
TopMetal2 stripe    1.9 mA on 8 um   90 mA           row share, fed at both ends
Core ring           20 mA on 20 um   210 mA          one pad's current
Metal1 rail         5 uA             0.31 mA         100 um of one row
Metal5 SRAM strap   1.1 mA on 2 um   2.8 mA          9 mA of a macro over 8 straps
==================  ===============  ==============  =================

3. Clocks and constraints
=========================

The constraints are in ``constraints/func.sdc`` (functional mode) and
``constraints/shift.sdc`` (scan shift), arranged by clock and interface. The
clocks are listed in the table below.

=========  ===============================  ==========  ===========
Clock      Source                           func, ns    shift, ns
=========  ===============================  ==========  ===========
clk        pad clk                          10          40
rx_clk     pad rx_clk                       10          none
spi_sck    pad spi_sck                      40          none
tx_clk     generated on port tx_clk         10          40
=========  ===============================  ==========  ===========

Every clock has 0.3 ns setup and 0.05 ns hold uncertainty, and cell and net
delays are derated by 5% early and late. In functional mode ``test_mode``
and ``scan_en`` are held at 0, so the test clock muxes pass rx_clk and
spi_sck. In shift mode ``test_mode`` is held at 1, every register is clocked
from clk, and ``scan_en`` is timed as an input.

Every crossing carries a set_max_delay that ignores clock latency, with its
hold check cut. The crossings are listed in the table below.

===================================  ==================  =========
Crossing                             Direction           Bound, ns
===================================  ==================  =========
FIFO write pointer (Gray)            rx_clk to clk       8
FIFO read pointer (Gray)             clk to rx_clk       8
FIFO words                           rx_clk to clk       10
Drop level                           clk to rx_clk       5
Overflow and protocol toggles        rx_clk to clk       10
SPI request toggle                   spi_sck to clk      10
SPI acknowledge toggle               clk to spi_sck      10
SPI held request fields              spi_sck to clk      10
SPI read data                        clk to spi_sck      10
rst_n                                port to all         10
irq                                  clk to port         10
===================================  ==================  =========

In functional mode the scan data inputs (SCD) of every register carry a
10 ns bound that ignores clock latency, with the hold check cut. With
``scan_en`` held at 0 they select nothing, and the chains link registers of
clocks that are asynchronous in this mode. Each chain's scan input passes
a latch open while clk is high (``scan_head_latch_0`` to ``_3``), which
feeds only the head flop's scan data pin; the links from the rx_data pads
to the latches take the same 10 ns bound and hold cut. Shift mode times
every chain link on clk, hold included.

Clock nets are bounded at 0.3 ns of transition and every other net at
1.0 ns, in both modes, so that placement buffers or sizes heavy register
outputs. The data bound is set on the design, since repair reads no
clock's data-path limit (1,212 pins over 1.0 ns remained after repair on
a trial that set it for the clocks' data paths alone, run pallene-31).
The pad pins that face the board take the board's load or edge, and are
listed in sign-off's configuration as pins held to their tables. Sign-off
cannot list the bond pads behind the output pads, so its slew items at the
slow and typical corners stay open on those 21 pins, and the project's
data-net check (project checks) judges every other pin.

The port budgets are those of the specification, counted at the pins.
Outputs carry 10 pF and inputs a 1 ns transition at their pads. The flow
reads the same SDC. After the clock tree it sets ``::clock_tree_built`` and
reads it again, which makes every clock propagated. Before the tree the
placement stage gives the clock pins of the rx_clk and spi_sck registers an
insertion of 2.0 ns, the delay that the clock pad and the tree will add,
since ideal clocks would otherwise time their port paths against a capture
edge with no pad delay while the data pays its own.

4. Scan
=======

Synthesis maps every register to a plain flip-flop. Before global placement
the flow rebuilds each one as its scan twin under the same name
(sg13g2_dfrbpq_1 as sg13g2_sdfrbpq_1, sg13g2_dfrbp_1 as sg13g2_sdfrbp_1),
since the database cannot swap masters whose pins differ, and joins every
SCE to the scan_en pad's net, and adds one latch for each chain
(sg13g2_dlhq_1) on the core-side net of its rx_data pad. After global
placement four chains are stitched by location. Chain i starts at the
latch of the rx_data[i] pad, which moves beside the chain's first flop and
joins that flop's clock net, and ends at the register that drives the
tx_data[i] pad. The
registers are split into four bands of the core by height, with equal
counts, and each band is walked as a serpentine from west to east. A
synchronizer's first stage is always followed by its own second stage, so
no chain ends on a first stage and no first stage feeds another register.
This order only serves placement and the tree: once the tree is built, the
tree stage orders the chains again by clock leaf, with lockup latches
where a chain changes clock branch or reaches a register clocked later
(clock tree document, section 4).

5. Flow and checks
==================

The stages and their checkpoints are listed in the table below. Each make
target reruns when the hash of its scripts, its sources and the earlier
stages changes. Settings that every target shares (build folder, SDC, tool
commands and the eight threads that keep runs repeatable) are in
``flow/config.mk``, and each script holds its own stage's settings at its
top. The placement stage also writes a picture of the placed layout,
``4_place.png``, rendered headless by KLayout.

From base revision 1 on, the placement stage also keeps the metal revision
tie cells (integration notes, section 10.2). After global placement each
low tie is put on the nearest free row sites by its load and its high tie
against it, both firm, and after legalization the stage fails if a pair
is not in one row within 5 um. A first trial left them to legalization,
which split one pair across two rows.

==========  ==========================  ==============================
Target      Script                      Checkpoint
==========  ==========================  ==============================
synth       flow/synth.tcl (Yosys)      build/pallene/1_synth.v
floorplan   flow/floorplan.tcl          build/pallene/2_floorplan.odb
pdn         flow/pdn.tcl                build/pallene/3_pdn.odb
place       flow/place.tcl, scan.tcl    build/pallene/4_place.odb
cts         flow/cts.tcl                build/pallene/5_1_cts.odb
            flow/cts_shift.tcl          build/pallene/5_cts.odb
route       flow/route.tcl              build/pallene/6_1_groute.odb
            flow/droute.tcl             build/pallene/6_2_droute.odb,
                                        build/pallene/6_route.odb
eco         flow/setup_budget.tcl       build/pallene/7_eco_setup.txt
            flow/eco_shift.tcl          build/pallene/7_eco_shift.txt
            flow/eco.tcl                build/pallene/7_eco.odb
final       flow/finish.tcl, finish.py  build/pallene/6_final.odb,
                                        6_final.gds
early       signoff --early             build/signoff/pallene.early
check       flow/check_floorplan.tcl    none
signoff     signoff run, own checks     build/signoff/pallene
views       flow/views.tcl and others   build/pallene/views
picture     flow/picture.tcl            build/pallene/final.png
==========  ==========================  ==============================

The routing stage repairs design rules, setup and hold on global-route
parasitics. The platform's layer RC reads those routes about 200 ps late
at the clock leaves at the fast corner, with Metal2 at almost six times
the extracted resistance and the vias at a tenth of it, so the stage sets each
layer's R and C per corner to the values fitted to sign-off's extraction
of a routed database (the wire RC correlation record, made by ``make
rc-correlation``), with which the leaf arrivals come within 15 ps on
average.

Before global routing, the routing stage puts an antenna diode beside each
SRAM input pin on a signal net, shared by the pins of one net on one macro
within 20 um of each other, and leaves out tied pins and clock pins: 791
diodes on the tree stage's database of run pallene-14, moved at most 30 um
by legalization. The router's antenna check counts a driver's diffusion on
every layer of a net, while the kit's deck read strictly (project checks,
section 5) counts it only from the layer that joins it, and on pallene-14's
GDS two SRAM input gates were over the limit from Metal3 up.

Every stage reads run-time copies of the SRAM views (``sram_view`` in
``flow/load.tcl``, written to the build folder), whose default slew limit
is set to the largest input transition of the macro's constraint tables:
0.5952 ns at the slow corner, 0.476 ns typical and 0.38 ns fast. The
kit's views give only a default of 1.0 ns, while sign-off holds the data
pins to the tables' range, so no repair saw that limit before run
pallene-12.

The ECO stage reads sign-off's own parasitics of the routed database at
each corner, and edits no clock net apart from sizing a tree buffer in
place. Both of its sessions stop if an edit would put a cell on a clock
net or move a clock pin, and the functional session compares the clock
network's nets, drivers and pins before and after its edits and again
after its routing. The shift-mode session times sign-off's parasitics on
every routed net and the placement estimate on the nets that it makes, so
that they are timed with their wire. It sizes up the tree buffers that
sign-off's parasitics show over the clock-net bound, repairs the drivers
that shift mode shows over their slew or capacitance limit, or within 15%
of it, and writes them as ``size INST CELL`` and ``buffer NET CELL`` lines
(``flow/electrical.tcl``: the next drive strength of the driver's
function, a buffer at the driver where there is none, and a buffer in
place of a new size for a register). Last, it writes a delay cell for
each data pin that holds by less than 0.1 ns at any corner, as ``delay
PIN CELL`` lines, in up to 24 rounds. A cell is added or stepped up only
while the pin keeps 0.2 ns of functional setup at the slow corner, with
each cell counted at its largest measured delay (0.45 ns for
sg13g2_buf_1, 0.62 ns for sg13g2_dlygate4sd1_1 and sd2, 0.92 ns for
sd3). The slacks come from a short session on the functional constraints
and the same parasitics (``flow/setup_budget.tcl``), and a pin held back
by its budget is listed in the lines' file with its hold.

The functional session applies ``eco/timing.txt`` and those lines. Every
register cell is barred from repair, since a new size would reroute the
register's clock pin, and resized tree buffers are locked while the rest
is legalized. It then removes the hold cells that the parasitics show in
excess (``flow/trim.tcl``): one at a time on the updated timing, the worst
setup paths first, a cell whose every path keeps the hold margin of 0.1 ns
at the slow and the fast corner without it, and only where those paths
start and end at flip-flops clocked from clk alone, whose shift-mode hold
checks are the functional ones. It runs repair_design with 15% of each
slew and capacitance limit kept free, then the driver repair on the
timer, which reads sign-off's parasitics (the timer's report is read at
six digits), repairs setup without removing buffers and then hold, gives
every cell still more than 140 um from a spare group a spare group where
it stands (``flow/spares.tcl``), legalizes the new and resized cells with
the others locked, reroutes the touched nets, and writes its database
before its closing extraction, which would drop the router's patches.

Decap fills 60% of the free row area, spread evenly, except within 400 um
of the keep-out square, where every decap that the placer fits stays: the
kit's density window at (400, 400) um holds the square, and decap carries
more Activ and Metal1 than the fill cells that it replaces. The stream
(``flow/finish.py``) fills Metal1 to Metal5 0.45 um from drawn metal (the
rule is 0.42 um) with large tiles, then 1 um strips along the layer's
direction, then 1 um squares, each pattern on its own origin for each part
of the free region; Metal2's large tiles cover 75% of the open area and
the others' 50%. Metal2, whose free room lies in narrow upright strips
between routed wires, takes tiles of 2.0, 1.5 and 1.0 um by 5, 3, 2 and
1 um, each placed again with its origin moved to every part left
(KLayout's fill_region_multi): on run pallene-11's layout the 800 um
window centred at (1600, 1600) um went from 24.88% to 27.71% Metal2.
Metal5 fill also covers the macros, which draw nothing above Metal4.

Activ and GatPoly fill are one pattern, 1.1 um from every cell, macro and
pad and from drawn Activ, GatPoly and Cont: Activ tiles of 4.0 um at a
4.6 um pitch, then tiles of 1.5 um at 2.1 um where those leave room. Each
tile is crossed by GatPoly strips, two of 1.4 um on the large tile and one
of 0.8 um on the small one, that span the tile's pitch in x. The strips of
a row of tiles therefore join into one strip, which ends 0.3 um past the
row's last tile: the kit's extra rules ask GatPoly fill to reach at least
0.18 um past any edge of Activ fill that it covers (GFil.j). There is no
GatPoly fill apart from Activ fill. The sign-off configuration runs the
kit's extra rules (its maximal deck) in every drc check; a ``--release``
of over 10,000 cells leaves them out, so the release run's ``make
signoff`` is the run that judges them.

``make check`` holds the placed database to the floorplan and scan targets:
utilization between 51.5% and 52.5%, core aspect ratio between 1.0 and 1.2, the
keep-out square free of instances, rows, wires and grid with blockages on
every routing layer, every pad on its edge with tx_clk in the middle of the
transmit pads, every macro in R0 or MX with its pins toward the logic, logic bands
within one row of the derived 228 um (lower) and 638 um (upper) between the
macro halos, no
signal above Metal5, every register a scan flop on scan_en, four chains that
reach from their scan inputs through their head latches to their scan
outputs, cover every scan flop once and differ in length by at most two, and every synchronizer first stage
feeding its own second stage alone. The check was seen to fail on a copy of
the placed database with u_tap0 turned to R0.
