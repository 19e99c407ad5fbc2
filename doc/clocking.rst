=====================================
Pallene-CE clock trees
=====================================

Pallene-CE has three clock pads and one forwarded clock. The core clock clk
reaches 4,221 registers of its own, 109 clock gates and the nine SRAM macros
through a tree laid out along the floorplan: a trunk buffer at the top of the
channel between T1 and TW, a centre buffer on the upper band's spine, spine
drivers for each quarter of the core, region drivers, one clock-gate level,
one mid buffer beside each gate and a leaf buffer at each cluster of
registers. The receive clock rx_clk (509 registers) and the SPI clock spi_sck
(66 registers) have trees of their own behind test clock multiplexers, which
select clk in test mode. tx_clk is clk forwarded to an output pad.

This document describes the network that release 2.0's tree stage builds.
Its delays, transitions, leads and margins are derived from the kit's Liberty
at the slow and fast corners, with the tree stage's own clustering, sizing
and balance applied to a model of the clock paths on the register places of
pallene-30's placed database (section 7). Derived figures are estimates.
Figures marked pallene-31 were measured on the trial run of that name, which
built this structure on the same placement (clock tree revision trials
record, section 3). It had 12 SPI lag stages where the flow has 18, and it
ran before the tree stage repaired data nets after ordering the chains and
moved lockup latches to leaves. Section 7.3 lists the figures that later runs
are judged by.

1. Clocks and modes
===================

1.1 Clocks
----------

The clocks and the registers that each one reaches are listed in the table
below.

=========  ==========================  ========  =========  =========  =====
Clock      Source                      func, ns  shift, ns  Registers  Gates
=========  ==========================  ========  =========  =========  =====
clk        pad clk                     10        40         4,221      109
rx_clk     pad rx_clk                  10        none       509        34
spi_sck    pad spi_sck                 40        none       66         3
tx_clk     generated on port tx_clk    10        40         none       none
=========  ==========================  ========  =========  =========  =====

Every clock has 0.3 ns setup and 0.05 ns hold uncertainty, and cell and net
delays carry a 5% derate early and late. tx_clk is clk forwarded without
inversion. The nine macros take clk on every clock pin (A_CLK, B_CLK and the
BIST clocks).

1.2 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the test
clock multiplexers pass rx_clk and spi_sck. In shift mode ``test_mode`` is
held at 1, clk clocks all 4,796 registers through the multiplexers' test
inputs, every clock gate passes the clock while ``scan_en`` is 1, and
``scan_en`` is timed as an input against clk.

1.3 Crossings and resets
------------------------

The crossings are the receive FIFO's Gray pointers (8 ns each way), the drop
level (5 ns), and the FIFO words, the overflow and protocol toggles, the SPI
request and acknowledge toggles, the held request fields and the read data
(10 ns each). The drop level's tighter bound brings it to the receive side
ahead of the read pointer, which jumps in the first cycle of a drop
(specification, Receive port, section 3.1.5).
Each crossing has a set_max_delay that ignores clock latency and a cut hold
check. The insertion delays of this document therefore do not enter them.

``rst_n`` resets every domain. It is asserted asynchronously and released
through a synchronizer in the core and receive domains. The SPI frame logic
is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high. In test mode
the synchronizers and the chip-select reset are bypassed, and ``rst_n``
drives the resets directly under a 10 ns bound.

2. Structure of clk
===================

2.1 Stages
----------

Every clk register sees the same seven cells below the pad, one of each stage
in the table below, or eight levels counting the pad. The table gives each
stage's cells, fanout, wire length, load (wire and pins at the slow corner)
and stage delay, derived. A stage delay runs from the output of the stage
above to the stage's output and includes the wire in between. Delays are late
arrivals with the 5% derate, as the tree report reads them.

==========  =====  ========  =========  ===========  ====================  ====================
Stage       Cells  Fanout    Wire, um   Load, fF     Delay slow, ns        Delay fast, ns
                   mean/max  mean/max   mean/max     mean (range)          mean (range)
==========  =====  ========  =========  ===========  ====================  ====================
pad         1      1/1       206/206    50/50        0.171                 0.066
trunk       1      2/2       2513/2513  446/446      0.205                 0.076
centre      1      7/7       2708/2708  532/532      0.507                 0.249
spine       5      5.2/8     1618/2209  314/424      0.327 (0.302-0.341)   0.142 (0.120-0.163)
region      16     7.4/8     760/1353   162/260      0.350 (0.267-0.418)   0.153 (0.100-0.233)
gate        118    1/1       0/0        6/16         0.215 (0.135-0.291)   0.088 (0.055-0.120)
mid         118    5.4/8     335/2265   72/399       0.213 (0.129-0.313)   0.084 (0.054-0.130)
leaf        639    6.6/8     88/233     33/61        0.243 (0.122-0.314)   0.094 (0.052-0.154)
==========  =====  ========  =========  ===========  ====================  ====================

The stages stand as follows:

- The pad u_pad_clk (sg13g2_IOPadIn) has its core-side pin at (1774, 2465)
  um and sees the constraints' 1.0 ns input transition.
- The trunk buffer clock_trunk_1, a sg13g2_buf_16, stands at (1864, 2350)
  um, the north end of the channel between T1 and TW, 205 um from the pad
  pin. The pad drives only this buffer, since its output reaches 0.25 ns of
  transition at 50 fF. The trunk drives the centre and the forwarded clock's
  branch (section 3.2).
- The centre buffer clock_centre_1, a sg13g2_buf_16, stands at the centre of
  the upper band's spine, (1516, 1656) um, where the trunk's run down the
  channel ends. It drives the five spine drivers and the test inputs of the
  receive port's and the SPI port's multiplexers (section 4.2).
- A spine driver gathers up to eight region drivers and macro branches of
  its quarter, so the upper-east quarter, with eight region drivers and two
  macros, has two and the others one. The upper ones stand on the upper
  band's spine at y = 1656 um, at the mean x of their region drivers. The
  lower ones stand at the tops of the middle row's two end channels, (560,
  1307) and (2472, 1307) um.
- The 16 region drivers (four upper west, one lower west, eight upper east
  and three lower east) each gather up to eight gate-level cells of their
  quarter and stand on the member nearest the group's centre.
- The gate level holds 109 clock gates (sg13g2_slgcp_1), each serving at
  most 64 registers, and 9 stand-in buffers for the 166 ungated registers
  (section 2.3).
- One mid buffer stands beside each gate-level cell and drives its leaves.
- A leaf buffer stands on the register nearest the centre of each cluster of
  up to eight registers within about 100 um.

Tree buffers are sg13g2_buf_1 to _16. No delay cell (sg13g2_dlygate*) and no
buffer other than those of the table stands between the clk pad and a
register. clk therefore has eight tree levels counting its pad, against the
limit of 16. In shift mode the receive and SPI registers see the same count
(section 4.2). The derivation and pallene-31 have the same five spine
drivers, 16 region drivers of clk, and 146 gates, 12 stand-in buffers and
158 mids over the three clocks, with 734 and 731 leaves.

2.2 Trunk, spines and channels
------------------------------

The trunk leaves the north pad row through the 120 um channel between T1 and
TW and ends at the centre of the upper band. The upper band's spine runs
along y = 1656 um. The lower band is reached through the two end channels of
the middle row only. Each lower spine driver stands at the top of its end
channel, and its net runs down the channel (x 403 to 717 um in the west,
2316 to 2629 um in the east) to its quarter's region drivers and to the south
row's macro branches. No clock net needs to cross S0 or S1, whose Metal5
carries the macro grid's horizontal straps.

The outputs of the three trunk buffers (clk's and the receive and SPI pads'
buffers, section 2.6), of the centre and of the five spine drivers carry the
non-default rule clock_trunk_spacing, twice the default spacing on Metal1 to
Metal5. These nine nets hold about 15,300 um of wire in the derivation, which
keeps their capacitance at the single-spacing value, and the rule's smaller
coupling is margin. Pallene-31's global route found no overflow on Metal2 to
Metal5 with the rule in place.

2.3 Gate level
--------------

Each register passes at most one clock gate. The gates are sg13g2_slgcp_1,
the kit's only clock-gate size, with the test enable on ``scan_en``. The
gate level is built as follows:

- Synthesis moves each gate that it infers behind a unit's gate to the clock
  root and ANDs the unit's enable into its own. Its registers then see
  exactly the edges that the two gates in series gave them. A unit's gate
  with no register left is removed (the SPI port's core-side gate and the
  receive port's storage gate).
- The tree stage clusters each gate's registers into leaves of up to eight
  registers within about 100 um, and the leaves into parts of up to eight.
  The gate is copied for every part after the first (``_splitN``), each copy
  with the same enable, test enable and clock, so a gate serves at most 64
  registers.
- Ungated registers are taken a quarter of the core at a time and get a
  stand-in buffer (``clock_ungated_N``) for each part, so that they see the
  same stages as gated ones.
- Each gate-level cell stands on the leaf nearest its part's centre and
  drives one mid buffer beside it, which drives the part's leaves.

The netlist and the gate level that these rules give are compared in the
table below.

===============================  ======================  ===========================
Item                             Netlist at placement    Gate level
===============================  ======================  ===========================
unit gates (all on clk)          10                      53 cells
inferred gates                   90 at the root          93 cells
clk: gate-level cells            63 gates                109 gates and 9 buffers
rx_clk: gate-level cells         34 gates                34 gates and 2 buffers
spi_sck: gate-level cells        3 gates                 3 gates and 1 buffer
largest clk group, registers     728 (transform)         64
===============================  ======================  ===========================

The copies are all on clk, 46 of them. A gate serves 64 registers and not
the 512 that a fanout of 8 at the gate, mid and leaf levels would allow,
because sg13g2_slgcp_1 drives like a sg13g2_buf_1: its output transition at
the slow corner is 0.27 ns at 40 fF and 0.39 ns at 60 fF. A gate that drives
several mids therefore slows with each one, and the balance can only slow
the small groups to meet the large ones. Three splits, each built, sized and
balanced as the tree stage does it, are compared in the table below at the
slow corner.

==================  ==============  =================  ===========  ========
Split               Mids at a gate  Worst gate output  clk mean     clk span
==================  ==============  =================  ===========  ========
512 registers       up to 8         0.67 ns            2.382 ns     0.808 ns
128 registers       up to 2         0.22 ns            2.270 ns     0.457 ns
64 registers        1               0.12 ns            2.242 ns     0.404 ns
==================  ==============  =================  ===========  ========

With a split at 64 every gate sees the same light load of one mid beside it.
Pallene-30 measured the same trend on its placed database, a clk span of
0.770 ns with gates of up to 512 registers and 0.447 ns at 64 (clock tree
revision trials record, section 2).

A gate's enable is checked at the gate's own clock pin, which the region
driver reaches about 0.7 ns before the registers' mean at the slow corner.
An enable path therefore has that much less time than a register path, and a
moved gate's enable passes one more cell, the AND. The copies of a gate
share its enable net, so the tree stage repairs data nets after it has
ordered the chains. Before that repair the trials read 4.6 ns of transition
on an enable that reached twelve copies across the chip.

The clock power of the gate level changes as follows. A register still sees
the enabled edges that it saw before, and its leaf and mid nets and clock pin
toggle as before. The 66 moved gates and the 46 copies see the free-running
clock at their clock pins. At the typical corner a gate's clock pin (4.6 fF)
and the internal energy of its idle latch (about 7.3 fJ an edge) take about
21 fJ a cycle, 2.1 uW at 100 MHz. The 112 together add at most 0.24 mW,
which they reach only if their units never run, against the 8.61 mW of
pallene-28's tap-pass window. The tree itself drops from pallene-28's 2,767
tree and balance cells (686 of them delay cells) to the 963 buffers of
section 2.4, and the clock power is expected to fall. A power run in the
tap-pass window measures it.

2.4 Sizing and balance
----------------------

The network is balanced by equal stage counts and by sizing alone, in two
passes over all three clocks. In the first, each tree buffer, leaves first,
takes the smallest of sg13g2_buf_2, _4, _8 and _16 whose output transition at
the slow corner stays within its stage's bound. The bounds are listed in the
table below.

================================  ========================
Stage                             Transition bound, slow
================================  ========================
leaf                              0.20 ns
mid, stand-in, region             0.25 ns
spine, centre, trunk              0.20 ns
================================  ========================

In the second pass the spine, region, stand-in, mid and leaf buffers are
sized again among sg13g2_buf_1 to _16, a stage at a time from the top and
twice over. Each takes the size, within its stage's bound, that brings the
mean arrival of its own registers nearest one target, clk's register mean
after the first pass but at most 2.35 ns. A register behind a test clock
multiplexer is judged at its functional arrival plus the multiplexer's
offset, the arrival at its test input less that at its functional input, so
that one target serves both modes (section 4.2). The trunk and centre keep
their first sizes, and the macro and forwarded-clock branches (sg13g2_buf_8)
and the SPI lag stages (sg13g2_buf_1) are not sized. The derived target is
2.304 ns (2.296 ns on pallene-31).

The tree's cells are counted in the table below, derived and on pallene-31's
tree stage.

==========================  =====  ==========  ==========================================
Cells                       Count  Area, um2   Sizes
==========================  =====  ==========  ==========================================
clock buffers, derived      963    12,626      buf_16 64, buf_8 42, buf_4 220, buf_2 505,
                                               buf_1 132
clock buffers, pallene-31   954    14,697      buf_16 135, buf_8 47, buf_4 126, buf_2 522,
                                               buf_1 124
clock gates, both           146    4,503       slgcp_1
delay cells in the tree     0      0
==========================  =====  ==========  ==========================================

The buffers include the 18 SPI lag stages (12 on pallene-31), the nine macro
branches and the forwarded clock's branch. They take 12,600 um2 derived and
14,700 um2 on pallene-31 against the limit of 35,548 um2, pallene-28's tree
and balance cells. The worst clock-net transition at the slow corner is
0.25 ns derived, at the clk pad's output and a region driver (0.261 ns at the
pad on pallene-31). Register clock pins see at most 0.20 ns at the slow
corner, the leaves' bound, and macro clock pins at most 0.06 ns. At the
typical corner pallene-31's register clock pins read at most 127 ps against
the 150 ps limit, with the platform's wire RC, since the fitted wire RC
covers the slow and fast corners only.

2.5 Insertion and span
----------------------

clk's mean insertion over its own registers is built up stage by stage in
the table below. Each entry is the stage's mean contribution over the 4,221
registers. Pallene-31's figures were read on its tree stage's database after
the balance, before the chains were ordered.

==============  ==============  ==============  ================  ================
Stage           Derived slow,   Derived fast,   Pallene-31 slow,  Pallene-31 fast,
                ns              ns              ns                ns
==============  ==============  ==============  ================  ================
pad             0.171           0.066           0.180             0.069
trunk           0.205           0.076           0.217             0.079
centre          0.507           0.249           0.456             0.220
spine           0.329           0.140           0.340             0.152
region          0.349           0.154           0.368             0.159
gate            0.205           0.083           0.234             0.093
mid             0.227           0.089           0.228             0.088
leaf            0.248           0.096           0.243             0.094
mean            2.242           0.954           2.266             0.955
==============  ==============  ==============  ================  ================

The derived mean is 2.242 ns at the slow corner against the limit of 2.5 ns
(2.135 ns without the late derate), and 0.954 ns at the fast corner. At
pallene-31's global route, whose layer RC is fitted to sign-off's extraction,
clk's mean read 2.090 ns at the slow corner, with the centre's and the spine
drivers' outputs at 0.741 and 1.048 ns against 0.853 and 1.194 ns on the
placement estimate. The region, mid and leaf levels vary most from one
register to the next, since their wire depends on how their groups lie, and
the balance sets them against each other. The spans that the balance leaves
are listed in the table below, each over the registers that the clock reaches
in that mode.

=====  ========  =========  ==============  ==============  ==============  ==============
Mode   Clock     Registers  Derived slow,   Derived fast,   Pallene-31      Pallene-31
                            mean, span      mean, span      slow            fast
=====  ========  =========  ==============  ==============  ==============  ==============
func   clk       4,221      2.242, 0.404    0.954, 0.235    2.266, 0.447    0.955, 0.301
func   rx_clk    509        1.673, 0.262    0.677, 0.101    1.736, 0.306    0.697, 0.113
func   spi_sck   66         3.096, 0.062    1.289, 0.022    2.773, 0.051    1.114, 0.028
shift  all       4,796      2.238, 0.404    0.952, 0.235    2.260, 0.447    0.951, 0.301
=====  ========  =========  ==============  ==============  ==============  ==============

All spans are within the 0.5 ns limit. The clocks are asynchronous in
functional mode, and only clk's mean has a limit there. spi_sck's mean is set
by its lag (section 3.3), and pallene-31's with 12 lag stages. After the
chains were ordered and the tree stage's repair had run, pallene-31's clk
span read 0.487 ns, because one lockup latch joined a gate's output, which
the tree stage now moves to a leaf (section 4.1), and 0.433 ns at its global
route.

2.6 Receive and SPI trees
-------------------------

rx_clk and spi_sck follow the same rules as clk: equal stage counts within
each clock, one gate level, sizing by load and no delay cell. Their cells are
listed in the table below, with functional delays, derived.

========  =============================================  =====  =====================
Clock     Stage                                          Cells  Delay slow / fast, ns
========  =============================================  =====  =====================
rx_clk    pad u_pad_rx_clk                               1      0.115 / 0.047
rx_clk    pad buffer clock_trunk_rx_1                    1      0.216 / 0.075
rx_clk    receive port multiplexer                       1      0.333 / 0.157
rx_clk    region drivers beside the multiplexer          5      0.312 / 0.123
rx_clk    gate (34 gates, 2 stand-in buffers)            36     0.224 / 0.094
rx_clk    mid                                            36     0.205 / 0.080
rx_clk    leaf                                           86     0.251 / 0.095
rx_clk    reset synchronizer's multiplexer               1      0.387 / 0.147
spi_sck   pad u_pad_spi_sck                              1      0.115 / 0.047
spi_sck   pad buffer clock_trunk_spi_1                   1      0.196 / 0.073
spi_sck   lag chain (section 3.3)                        18     1.713 / 0.738
spi_sck   SPI multiplexer                                1      0.160 / 0.064
spi_sck   region driver beside the multiplexer           1      0.273 / 0.113
spi_sck   gate (3 gates, 1 stand-in buffer)              4      0.254 / 0.104
spi_sck   mid                                            4      0.162 / 0.064
spi_sck   leaf                                           9      0.234 / 0.093
========  =============================================  =====  =====================

Each pad drives a buffer beside it (a sg13g2_buf_16, sized to a sg13g2_buf_8
on pallene-31 and in the derivation), which drives the long net to its
multiplexer's functional input. Under the fanout limit of 8 the receive
port's 36 gate-level cells need the region level, so its multiplexer drives
five region drivers placed beside it, and the SPI multiplexer drives one.
The receive reset synchronizer's two registers sit behind their own
multiplexer, which takes a region driver's place. Its functional input is
on one of the receive port's region drivers and its test input on the
upper-west spine driver's net, so in shift mode its registers see clk's
count (section 4.2). Below their multiplexers, the receive and SPI trees are
sized to clk's target (section 2.4).

3. Ports
========

3.1 Port registers
------------------

Port budgets are counted from the mean clock arrival at the registers. The
registers on port paths must therefore stay within 0.25 ns of their clock's
mean at both corners. The port groups and their distance from the mean are
listed in the table below, derived and, as the largest distance, on
pallene-31 after its tree stage's repair.

============  =========  =====================  ==================  ==================  ================
Group         Clock      Ports                  Derived slow, ns    Derived fast, ns    Pallene-31 slow
                                                                                        / fast, ns
============  =========  =====================  ==================  ==================  ================
rx_inputs     rx_clk     rx_data, rx_valid,     -0.057 to -0.001    -0.023 to -0.001    0.145 / 0.053
                         rx_sym
spi_inputs    spi_sck    spi_cs_n, spi_mosi     -0.009 to +0.008    -0.006 to +0.010    0.023 / 0.014
spi_output    spi_sck    spi_miso               -0.008              -0.011              0.015 / 0.011
tx_outputs    clk        tx_data, tx_valid,     -0.089 to +0.065    -0.051 to +0.103    0.190 / 0.152
                         tx_sym
============  =========  =====================  ==================  ==================  ================

All groups lie inside the window, because their registers sit on the same
stage count as the rest of their clock. Scan data pins are left out of the
groups, since their paths are bounded like crossings.

3.2 Forwarded clock
-------------------

tx_clk leaves the trunk's output through one sg13g2_buf_8 beside the tx_clk
pad's core-side pin, (2719, 1387) um, and reaches the pad ahead of the
transmit registers. The transmit pads fall faster than they rise (with
10 pF at the fast corner, 1.41 ns falling against 1.93 ns rising), and with
opposite derates a bit could change at the pins before tx_clk does. The tree
stage therefore puts sg13g2_dlygate4sd3_1 ahead of each of the 18 transmit
data, valid and symbol pads until every bit has at least 0.6 ns of fixed
delay at the fast corner. Two give 0.62 ns derived on tx_data[0], and
pallene-31 placed 49 over the 18 pads.

The forwarded lead and the transmit budget (output delay 4.0 ns max and 0 ns
min against tx_clk at its pin, 10 pF) are given in the table below.
Pallene-31's figures were timed one corner at a time after its tree stage's
repair.

================================================  =========  =========  ===========  ===========
Figure                                            Derived    Derived    Pallene-31   Pallene-31
                                                  slow, ns   fast, ns   slow, ns     fast, ns
================================================  =========  =========  ===========  ===========
tx_clk at the pad's core-side pin                 0.879      0.440      0.825        0.393
lead ahead of clk's register mean                 1.363      0.513      1.447        0.564
setup slack at tx_data[0]                         +1.38      +3.91      +1.04        +3.76
hold slack at tx_data[0]                          +2.48      +0.73      +2.73        +0.86
================================================  =========  =========  ===========  ===========

The lead can grow by about 1.4 ns at the slow corner before setup fails, and
fall by about 0.7 ns at the fast corner before hold does. The branch's lead
therefore lies well inside its window. With both corners in one session a
generated clock's latency mixes them, so the transmit outputs are judged at
sign-off with one corner loaded at a time, and their nets and delay chains
are marked dont_touch.

3.3 SPI branch lag
------------------

``spi_cs_n`` and ``spi_mosi`` arrive 18 ns after the ``spi_sck`` falling edge
on which the host launches them and are captured on the next rising edge, so
2 ns and spi_sck's own insertion delay are left for the input path. In shift
mode the same registers run on clk at about clk's mean, their input pads
have a minimum input delay of 0 ns against clk, and they need hold. The two
bounds set the lag as follows:

- Shift hold binds the input path, and the tree stage's shift-mode repair
  puts hold cells on it. The derivation needs three sg13g2_dlygate4sd3_1 on
  ``spi_mosi`` for +0.055 ns of hold at the fast corner, which binds, and
  +0.267 ns at the slow one. Pallene-31's repair used two, whose longer wire
  gave +0.031 ns.
- The same path at the slow corner, where the pad falls in 1.51 ns and each
  hold cell adds about 0.7 ns, then needs spi_sck's registers late for
  setup. A chain of 18 sg13g2_buf_1 stacked at the multiplexer's functional
  input (1.71 ns at the slow corner and 0.74 ns at the fast one, with the
  wire from the pad's buffer) puts them 3.10 ns after the spi_sck pad and
  gives +0.44 ns of setup at the slow corner and +0.77 ns at the fast one.
  Each stage adds about 0.08 ns, and with 12 stages the same path has
  -0.05 ns.

The SPI lag, spi_sck's register mean less clk's register mean in functional
mode, is therefore 0.85 ns at the slow corner and 0.34 ns at the fast one
(pallene-31 measured 0.51 and 0.16 ns with 12 stages, and pallene-28 set 2.4
ns and measured 1.76 ns). It is built from buffer stages only. ``spi_miso``
launches from this branch and had +12.7 ns of slack against its 21.7 ns on
pallene-31, which six more stages reduce by about 0.5 ns, so the lag has no
useful upper bound. ``spi_cs_n`` passes a gate of the frame logic
(sg13g2_o21ai_1) before its register, which the derivation leaves out. That
gate's delay counts toward both bounds, and the input's hold delay can be
shorter by as much.

4. Scan
=======

4.1 Chain order
---------------

Placement stitches the four chains by location before any tree exists. The
tree stage takes the chain head latches off their clock nets while it builds
the tree, and once the gates and leaves stand at their clusters it orders
the chains again by clock leaf. The leaf nets are visited in a depth-first
walk of the tree from the clk pad as shift mode clocks it, the registers of
one leaf follow one another, a synchronizer's first stage is always followed
by its second stage, and the order is cut into four chains whose lengths
differ by at most one register. Each head latch then joins the leaf of its
chain's first register. A lockup latch (sg13g2_dllrq_1, RESET_B tied high),
open while the launching clock is low, stands on each link that crosses to
another clock branch and on each link whose capturing register takes its
clock more than 0.05 ns after the launching one at the fast corner. Its clock
is the launching register's leaf net, or the first net above it with room
under the fanout limit. A latch that lands above a leaf, where its wire would
slow a gate for every register behind it, then moves to the nearest leaf of
the same branch with room.

On pallene-31, which ran before that move, the four chains held 1,199
registers each, with 12 lockup latches. One latch (lockup_8) found its
launching register's leaf and mid full and joined the output of a
transform-engine gate copy, whose 64 registers then arrived 0.19 ns later at
the slow corner. They set clk's latest arrival after the chains were ordered
(2.502 ns, a span of 0.487 ns against 0.447 ns before).

4.2 Test clock multiplexers
---------------------------

The receive port's and the SPI port's multiplexers have their test inputs on
the centre's output, so in shift mode each multiplexer stands where a spine
driver stands for clk. Their registers then see the trunk, the centre, the
multiplexer, a region driver, the gate level, a mid and a leaf, the same
seven cells below the clk pad as clk's own registers. The receive reset
synchronizer's multiplexer takes a region driver's place, with its test
input on the upper-west spine driver's net. The taps and the arrivals in
shift mode are listed in the table below.

=============  =========  ===============  ===============  ===============  ===============  ===============
Multiplexer    Registers  Test input on    Arrival at test  Mux and tree     Registers' mean  Pallene-31,
                                           input, derived   below, derived   less clk mean,   mean less clk
                                           slow / fast, ns  slow / fast, ns  derived, ns      mean, ns
=============  =========  ===============  ===============  ===============  ===============  ===============
receive port   507        centre           0.926 / 0.424    1.306 / 0.518    -0.010 / -0.011  -0.032 / -0.022
receive reset  2          upper-west       1.244 / 0.536    0.809 / 0.328    -0.188 / -0.090  -0.202 / -0.102
                          spine driver
SPI port       66         centre           0.924 / 0.423    1.166 / 0.464    -0.152 / -0.066  -0.178 / -0.081
=============  =========  ===============  ===============  ===============  ===============  ===============

The balance (section 2.4) sizes the buffers below each multiplexer to clk's
target through the multiplexer's offset. The receive port's registers meet
clk's mean. The SPI port's four gate-level cells and the reset synchronizer's
two registers load their drivers lightly, and even the sizes that slow them
most within the stages' bounds leave them 0.15 to 0.19 ns early at the slow
corner. Both groups lie inside clk's spread, so the shift span over all 4,796
registers equals clk's, 0.404 ns derived at the slow corner and 0.447 ns on
pallene-31.

4.3 scan_en
-----------

``scan_en`` has a minimum input delay of 0 ns against clk, so it holds at a
scan-enable pin only where its own distribution, with the pin's hold time,
is slower than the clock tree at that pin. It reaches its 4,796 register pins
and 146 gate pins through the buffered distribution that placement builds
(867 sg13g2_buf_1 in up to nine levels on pallene-30's placement). The
shift-mode session then adds sg13g2_buf_2 stages at its root, beside the
pad, one at a time until every scan-enable pin holds by 0.05 ns in shift
mode, before any pin-by-pin repair. No delay cell stands at the pad. The
figures of pallene-31, where one stage was needed, are listed in the table
below.

============================================  =========  =========
Figure                                        Slow, ns   Fast, ns
============================================  =========  =========
worst hold at a scan-enable pin, no stage     +0.562     -0.002
worst hold at a scan-enable pin, one stage    +1.095     +0.182
earliest scan-enable arrival, one stage       2.959      1.003
latest clk register clock                     2.502      1.125
============================================  =========  =========

The distribution is not modelled in the derivation. Its insertion costs
nothing for setup, which has the 40 ns period less the 10 ns input delay.

5. SRAM clock lead
==================

Each macro's clock pins hang on a branch buffer of their own, a sg13g2_buf_8
beside the macro's first clock pin, whose input is on the nearest spine
driver's net of the macro's quarter. T0, T1 and S0 hang on the upper-west
spine driver, TW and S1 on the upper-east ones, E0 and E1 on the lower-west
one and P0 and P1 on the lower-east one. The lead then is about the region,
gate, mid and leaf stages less the branch buffer, and it scales with the tree
across corners.

The macros' hold requirements are read from the kit's Liberty at both
corners and given in the table below. Each lead is the hold less the scan
flop's early clock to output (0.34 ns at the slow corner, 0.16 ns at the fast
one, at a light load) plus the 0.05 ns hold uncertainty.

==================================  ===========  ============  ============  ===========  ===========
Macro                               Instances    Pin           Hold, slow /  Lead needed  Lead needed
                                                               fast, ns      slow, ns     fast, ns
==================================  ===========  ============  ============  ===========  ===========
RM_IHPSG13_2P_1024x32_c2_bm_bist    T0, T1       write data    1.03 / 0.39   0.73         0.28
RM_IHPSG13_1P_1024x64_c2_bm_bist    S0, S1       write data    1.04 / 0.40   0.75         0.29
RM_IHPSG13_1P_1024x32_c2_bm_bist    E0 to P1     write data    0.90 / 0.35   0.61         0.24
RM_IHPSG13_1P_512x32_c2_bm_bist     TW           write data    0.90 / 0.35   0.61         0.24
all                                 all          address       0.87 / 0.35   0.58         0.24
all                                 all          enables       0.43 / 0.20   0.14         0.08
==================================  ===========  ============  ============  ===========  ===========

The holds are read at clock and data transitions of 0.05 and 0.03 ns at the
slow corner (0.03 and 0.02 ns at the fast one). A slower clock edge at the
macro raises them, by 0.03 ns at 0.28 ns of transition, which is why each
macro has a branch buffer of its own. The transform banks' write data needs
0.73 ns at the slow corner and 0.28 ns at the fast one, and the tap banks'
needs marginally more.

The lead must also leave setup to the write paths and gives time to the read
paths. On pallene-28's routed database at the slow corner, the tightest write
path was S0's BIST write data, with +0.70 ns at a lead of 1.41 ns over its
launching register. The latest launching register of the new tree sits
0.19 ns after clk's mean, and the lead over the mean may therefore reach
about 1.9 ns. The read paths had at least +1.42 ns there before any lead
(T0), and the lead adds to that. On pallene-31's tree stage the tightest
SRAM input had +0.50 ns of setup at the slow corner (T0's A_MEN).

The leads are listed in the table below, derived and on pallene-31 after its
tree stage's repair.

==========  ==============  ==============  ================  ================  ==================
Macro       Derived slow,   Derived fast,   Pallene-31 slow,  Pallene-31 fast,  Clock transition
            ns              ns              ns                ns                slow, derived, ns
==========  ==============  ==============  ================  ================  ==================
T0, T1      0.791, 0.832    0.326, 0.364    0.845, 0.875      0.346, 0.373      0.06, 0.06
TW          0.811           0.314           0.891             0.346             0.05
S0, S1      0.816, 0.840    0.345, 0.339    0.875, 0.897      0.369, 0.352      0.05, 0.04
E0, E1      0.734, 0.708    0.239, 0.220    0.752, 0.736      0.236, 0.224      0.05, 0.05
P0, P1      0.686, 0.745    0.203, 0.246    0.729, 0.783      0.219, 0.258      0.06, 0.05
==========  ==============  ==============  ================  ================  ==================

The leads of 0.69 to 0.84 ns at the slow corner lie above the needs of the
previous table. At the fast corner the upper-band macros get 0.31 to 0.36 ns
against needs of 0.24 to 0.29 ns, while the south row's E0 to P1 get 0.20 to
0.25 ns against 0.24 ns. Hold is judged per pin against the earliest register
that launches it, with that register taken to stand at the pin. On that
bound the worst slack is -0.117 ns at the slow corner on T0's write data and
-0.129 ns at the fast one on P0's BIST write data, so the bound binds at both
corners alike. A count of the macro inputs under +0.05 ns gives 290 pins.
It judges each input against its own launching register where one drives it
through buffers, and against its class's earliest register otherwise, and
credits the cells already on its path in pallene-30's netlist at their
minimum delay (0.05 ns at the fast corner, 0.10 ns at the slow one). That
count gives the paths no wire and bounds the hold cells from above.

The data paths supply the rest. On pallene-31's tree stage before hold
repair, the worst SRAM-input hold slack was +0.305 ns at the slow corner and
+0.047 ns at the fast one, and 19 pins had less than +0.10 ns at the fast
corner. The fast corner therefore binds in practice. The repair, with its
0.1 ns margin, placed 16 hold cells at the SRAM inputs, against pallene-28's
173.

6. Data-net transition
======================

Both modes' constraints bound the transition of every pin at 1.0 ns with a
set_max_transition on the design, and not on the clocks' data paths, since
repair reads no clock's data-path limit. Base revision 1's worst setup path
(pallene-28, +0.120 ns) was launched by an sg13g2_sdfrbpq_1 that drove
0.25 pF with a 1.57 ns edge and a 1.44 ns clock to output, because no data
transition was bounded below the library's 2.5 ns. The flop's edge reaches
1.0 ns at 0.158 pF at the slow corner. The bound therefore makes placement
repair size or buffer any heavier output. At 0.25 pF an sg13g2_sdfrbpq_2
gives 0.80 ns of edge and 0.97 ns of delay, and a sg13g2_buf_4 behind the
sg13g2_sdfrbpq_1 gives 0.41 ns and 0.77 ns, about 0.5 to 0.7 ns back on that
path.

The pad pins that face the board are listed in the sign-off configuration as
pins held to their tables. The output pads' pins drive the 10 pF board load,
where the pad's own tables give edges of 1.2 ns at the fast corner and more
at the slow one, and the input pads' pins carry the constraints' 1.0 ns
input transition. Each output pad also has a bond pad cell on its board net,
whose pin sign-off cannot take in that list, and the project's own data-net
slew check stands in for those pins (project checks document, section 8).
Pallene-30 was placed before the bound was set, and pallene-31's global
route read up to 2.65 ns on data pins.

7. Derivation
=============

7.1 Method
----------

The network was built from the register places of pallene-30's placed
database (base revision 1's netlist with the single gate level, before its
tree) and timed with OpenSTA on a netlist of its clock paths:

- Registers keep their placed locations and their clock gates as
  synthesized. Leaves, gate parts and copies, stand-in buffers, region
  drivers, spine drivers, the centre and the trunk are formed by the tree
  stage's own recursive bisection and placed as section 2 states, each cell
  on the member nearest its group's centre, with no legalization.
- Each net is a rectilinear spanning tree from its driver over its pins, cut
  into pi segments of 40 um. Clock wire has 0.44 ohm/um and 0.15 fF/um at the
  typical corner, scaled by 1.12 at the slow corner and 0.88 at the fast
  one, as the wire RC correlation record fits routed Metal3 to Metal5 clock
  wire. Data wire on the port paths uses that record's signal fit.
- The two sizing passes of section 2.4 run in OpenSTA on the model netlist
  at the slow corner in functional mode, as the tree stage runs them on its
  placement estimate.
- The standard cells are timed at slow_1p08V_125C and fast_1p32V_m40C, the
  pads at slow_1p08V_3p0V_125C and fast_1p32V_3p6V_m40C, and the macros at
  slow_1p08V_125C and fast_1p32V_m55C. Each mode's clocks, uncertainties, 5%
  derates, input transitions and 10 pF loads are those of the constraints,
  with common-path pessimism removed.
- Arrivals are late arrivals with the derate, as the tree report reads them.
  The SRAM, SPI and transmit margins are OpenSTA's setup and hold slacks on
  paths added to the same netlist.
- The SRAM write and read bounds come from OpenSTA on pallene-28's routed
  database with sign-off's extraction at the slow corner, functional mode.

Pallene-31's tree-stage figures were read on its databases with the tree
stage's views, fitted wire RC and placement estimate, one corner a session,
as late arrivals at both corners. The tree stage's own report reads the fast
corner as early arrivals, about 10% lower (0.864 ns for clk's mean against
0.955 ns). Its global-route figures are those that the run reported at the
slow corner with the routing stage's layer RC.

7.2 What the derivation leaves out
----------------------------------

The following points are not covered, and each can move the figures:

- Routes follow spanning trees. Detours round macros, the double-spacing
  rule's lower coupling and congestion are not modelled, and wire is not
  extracted.
- Cells stand on their groups' members. The tree stage legalizes them,
  which on pallene-31 moved one cell 143 um.
- The typical corner is not timed. Clock-pin slew at typical is pallene-31's.
- The scan-enable distribution, the lockup latches and the chain head
  latches are not modelled. Their figures are pallene-31's.
- The SRAM hold bound gives each path no wire. Hold between registers,
  setup of core paths and clock power are not derived.
- The transmit budget is derived on tx_data[0] alone, ``spi_cs_n``'s path
  through the frame logic's gate is not modelled, and the SPI inputs' hold
  cells are the derivation's count, where the shift-mode repair chooses its
  own.
- Shift-mode capture timing is not derived, as it is not signed off.

7.3 Figures that runs are judged by
-----------------------------------

The figures that later runs of release 2.0 are judged by are listed in the
table below, derived and measured on pallene-31, with release 2.0's targets.
Pallene-31's means and spans are its tree stage's before the chains were
ordered, and its leads, port margins and hold figures those after the tree
stage's repair, unless stated. GR marks its global route. The test inputs are
the receive port's and the SPI port's on the centre and the receive reset
synchronizer's on the upper-west spine driver (section 4.2).

==================================  ==================  =================  ==============================  ===================
Figure                              Derived, slow       Derived, fast      Pallene-31, slow / fast         Target
==================================  ==================  =================  ==============================  ===================
tree levels, clk pad included       8                   8                  8                               at most 16
delay cells in the register tree    0                   0                  0                               none
clk mean, own registers, func       2.242 ns            0.954 ns           2.266 / 0.955 ns, GR 2.090 ns   at most 2.5 ns
                                                                           at the slow corner
clk span, func                      0.404 ns            0.235 ns           0.447 / 0.301 ns, 0.487 ns      at most 0.5 ns
                                                                           after repair, GR 0.433 ns
rx_clk span, func                   0.262 ns            0.101 ns           0.306 / 0.113 ns, GR 0.295 ns   at most 0.5 ns
spi_sck span, func                  0.062 ns            0.022 ns           0.051 / 0.028 ns (12 lag        at most 0.5 ns
                                                                           stages), GR 0.042 ns
span over all registers, shift      0.404 ns            0.235 ns           0.447 / 0.301 ns, 0.487 ns      at most 0.5 ns
                                                                           after repair
SRAM lead over clk's mean           0.686 to 0.840 ns   0.203 to 0.364 ns  0.729 to 0.897 / 0.219 to       the needs of
                                                                           0.373 ns                        section 5
receive port test input             0.926 ns            0.424 ns           0.906 / 0.409 ns                clk mean less 1.306
                                                                                                           / 0.518 ns
SPI test input                      0.924 ns            0.423 ns           0.902 / 0.407 ns                clk mean less 1.166
                                                                                                           / 0.464 ns
receive reset test input            1.244 ns            0.536 ns           1.216 / 0.517 ns                clk mean less 0.809
                                                                                                           / 0.328 ns
SPI lag behind clk's mean, func     0.854 ns (18        0.335 ns           0.508 / 0.159 ns (12 stages)    the derived offset,
                                    stages)                                                                named
spi_mosi setup, func                +0.44 ns            +0.77 ns           +0.15 ns slow (12 stages), GR   port budget
                                                                           +0.16 ns
forwarded lead, clk's mean          1.363 ns            0.513 ns           1.447 / 0.564 ns                port budget
transmit setup / hold, tx_data[0]   +1.38 / +2.48 ns    +3.91 / +0.73 ns   slow +1.04 / +2.73 ns, fast     port budget
                                                                           +3.76 / +0.86 ns
scan_en worst hold, shift           not derived                            +1.095 / +0.182 ns              at least +0.05 ns
hold at the fast corner             not derived                            shift +0.029 ns after repair,   at least +0.050 ns,
                                                                           GR func clk +0.10 ns            both modes
setup, func                         not derived                            GR clk +0.33 ns                 at least +0.198 ns
hold cells                          SRAM inputs at                         45 func (16 at SRAM inputs)     at most 637 over
                                    most 290                               and 29 shift at the tree        all stages
                                                                           stage, 9 at the routing stage
tree buffer area                    12,626 um2                             14,697 um2                      at most 35,548 um2
clock-net transition, worst         0.25 ns                                0.261 ns                        at most 0.3 ns
clock-pin slew at typical           not derived                            127 ps                          at most 150 ps
data-net transition                 bound 1.0 ns                           2.65 ns at GR, placed before    at most 1.0 ns
                                                                           the bound
clock power, tap-pass window        not derived                            not measured                    at most 8.61 mW
==================================  ==================  =================  ==============================  ===================

The structure meets every release 2.0 target that the derivation reaches.
Pallene-31 met them at its tree stage and global route apart from two. Its
shift-mode hold after the tree stage's repair was +0.029 ns at the fast
corner, and its placement predates the data-net bound.
