=====================================
Pallene-CE clock trees
=====================================

Pallene-CE has three clock pads and one forwarded clock. The core clock clk
reaches about 4,200 registers, 110 clock gates and the nine SRAM macros. The
receive clock rx_clk and the SPI clock spi_sck each pass a test clock
multiplexer (``rtl/clock_mux.sv``), which selects clk in test mode. tx_clk
is clk forwarded to an output pad. The trees are built by
``flow/cts.tcl`` on the placed database and written to
``build/pallene/5_cts.odb``.

1. Structure
============

1.1 Branches
------------

Each clock pad drives one root net. The branches that hang on each root are
listed in the table below.

=================  =====================================  ===========================
Root               Branch                                 Built by
=================  =====================================  ===========================
clk                register tree, clock gates and         clock_tree_synthesis
                   lockup latches
clk                SRAM clock pins, about 0.6 ns ahead    insert_buffer -load_pins
                   of the registers                       and delay cells
clk                forwarded tx_clk pad                   insert_buffer at the root
clk                test inputs of the three clock         insert_buffer at the root
                   multiplexers
rx_clk             receive registers behind the           clock_tree_synthesis
                   multiplexer of the receive port and
                   of the receive reset synchronizer
spi_sck            SPI frame registers behind the         clock_tree_synthesis
                   multiplexer of the SPI port
=================  =====================================  ===========================

The tree builder would treat the tx_clk pad and the multiplexer inputs as
sinks and balance them with the clock gates. They are taken off the root
before the tree is built and get a buffer of their own at the root
afterwards. Long branch wires are then buffered by repair_clock_nets.

1.2 Tree settings
-----------------

The Liberty fanout limit of 8 holds on clock nets as well, so the tree is
built with the settings in the table below.

===============================  ================================
Setting                          Value
===============================  ================================
Buffers                          sg13g2_buf_4, _8
Root buffer                      sg13g2_buf_8
Leaf (sink cluster) buffer       sg13g2_buf_4
Sinks per leaf cluster           8 at most
Leaf cluster diameter            60 um
Distance between trunk buffers   300 um
Non-default rule                 none
===============================  ================================

The builder infers its leaf buffer, when none is named, as the buffer that
can drive a wire as long as the core's longer side, and takes the largest
buffer of its list as the buffer that it characterizes the wire segments
with; the root buffer also serves every branching level near the root and
the builder's own delay buffers. With sg13g2_buf_16 as root buffer and all
four sizes in the list, 1,166 of pallene-16's 1,289 tree buffers were
sg13g2_buf_16 (``CTS-0051 Sink buffer is sg13g2_buf_16`` in its tree log),
although a leaf cluster of eight clock pins within 60 um is a load for a
sg13g2_buf_4. The leaf, root and list buffers are therefore named, and the
tree is then sized on the timer (section 1.3).

Trunk buffers stand 300 um apart. Extracted clock wire has about
0.44 ohm/um and 0.10 to 0.16 fF/um (the wire RC correlation record), so
300 um of wire adds under 20 ps, while each buffer stage adds about 70 ps.
On the freeze netlist with the 520-row outline, 300 um steps brought the
tree buffers from 60,195 to 52,937 um\ :sup:`2` and the clk mean before
the balance from 3.02 to 2.81 ns at the slow corner, against 100 um steps
(trials tree-a and tree-b of the record of the clock tree trials).

While the tree is built, each of clk, rx_clk and spi_sck is defined at its
pad's core-side pin (``p2c``) with the constraints' period, and the
constraints are read again after the build. Defined at the port, the clock
reaches the tree builder's latency balancer through the bond pad only, and
the balancer inserted no delay buffer; defined at the pad's core-side pin,
it walks the tree and puts delay buffers at the top of the early gated
groups (147 on the freeze netlist: 112 on clk, 33 on rx_clk, 2 on spi_sck).
The placement estimate uses the wire RC fitted to sign-off's extraction,
per corner, for clock and signal nets. With both, the balance cells fell
from 26,013 to 9,818 um\ :sup:`2` and the clk span after the balance from
0.630 to 0.389 ns at the slow corner, and the clk mean after the balance
from 3.45 to 3.41 ns (trials tree-b and tree-e of the record of the clock
tree trials, on placement parasitics).

Every clock gate is an sg13g2_slgcp_1 with its test enable on scan_en, so
that in shift mode every gated register receives the clock.

1.3 Source buffers and sizing
-----------------------------

A clock gate (sg13g2_slgcp_1, the kit's only size) and a clock pad drove
their group's tree over long wires: on pallene-16 the decision-directed
update's gate drove 131 fF at 0.82 ns of transition at the slow corner,
and the clk pad 249 fF at 0.69 ns. After the tree each clock gate and each
of the three clock pads gets one buffer beside its output
(``clkbuf_source_N``), which drives the tree, so that the gate or pad sees
one input and a short wire (``flow/clock_sizing.tcl``).

The tree's buffers are then sized on the timer with the placement
estimate, a height at a time from the leaves up (a buffer's height is the
number of tree buffers below it on its longest way to a sink). Each takes
the smallest of sg13g2_buf_2, _4, _8 and _16 whose output transition at
the slow corner stays within 0.12 ns where it drives clock pins, and
within 0.20 ns where it drives the tree, and a final round steps up any buffer
that its sized parent put over its bound. The parasitics are estimated
again before each height, since a swap below a net drops that net's
estimated wire. The builder's delay buffers (``delaybuf_*``) keep their
size: sized with the rest, each slowed, and the ungated registers behind
them came 0.3 ns after the gated groups on a trial. After the balance and
lead delays, any clock net whose driver's transition exceeds 0.25 ns at
the slow corner gets its buffer a size up, or a buffer beside a delay
cell, gate or multiplexer that drives it.

Both modes' constraints bound every clock net's transition at 0.3 ns
(``set_max_transition 0.3 -clock_path [all_clocks]``), gate and pad
outputs included, so that sign-off's electrical check judges the whole
clock network and not only the registers' clock pins. The tree stage's
report gives the worst clock-net transition of each clock, and ``make
tree-report`` gives it in both modes on sign-off's extraction. On run
pallene-17 neither sign-off's electrical check nor OpenSTA's
``report_check_types -max_slew`` on the final database reported a clock
net against this bound, although the tree report read 0.654 ns on one
(record of runs pallene-17 to pallene-21, section 2), so the tree
report's lines are the check of the bound. That net, a sg13g2_buf_4 of
the tree driving two buffers, carried 115 fF on the placement estimate
and 360 fF on sign-off's extraction: sized on the estimate, the tree has
no margin for a routed net three times heavier. The routed net ran about
1,770 um west round the tap memory u_tap0 for 555 um between its pins, a
detour that no placement estimate sees.

The ECO stage therefore sizes the tree once more on sign-off's parasitics
of the routed database. Its shift-mode session, before it judges any
hold, gives each tree buffer whose output transition at the slow corner
exceeds 0.22 ns the smallest larger size that brings it within 0.18 ns,
or sg13g2_buf_16, in up to three passes, since a larger buffer loads its
parent more. The nets keep their routes, so each swap is read with its
extracted wire. The swaps are written at the head of the session's edit
list, and the ECO stage makes them before its own repairs, so that both
modes' hold is repaired on the resized tree. On pallene-21's routed
database this took ten buffers up, clkbuf_1_0__f_core_clk from
sg13g2_buf_4 to sg13g2_buf_16 (0.627 to 0.094 ns). A clock gate or pad
output over the bound has no other size, and the session lists it.

2. SRAM clock lead
==================

The macros need 0.85 ns of address hold at the slow corner and 0.34 ns at
the fast corner, more than a register's clock to output. Their clock pins
are therefore clocked about 0.6 ns ahead of the registers, which also gives
the 7.4 ns read path that much more time. The tree builder ignores
set_clock_latency, so the lead is built in four steps:

1. Every macro clock pin (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) is taken off
   the root before the tree is built, so that the tree balances registers
   alone.
2. After the tree, the mean register latency of clk is measured at the slow
   corner, and the target for the macros is that mean less 0.6 ns.
3. Each macro's pins join the nearest buffer output of the tree whose
   arrival is at least 0.35 ns earlier than the target, and
   ``insert_buffer -load_pins`` puts a buffer of their own there.
4. Delay cells (sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd3_1) are
   inserted at the macro one round at a time until its pins arrive within
   0.08 ns of the target.

The lead at both corners is listed for every macro in
``build/pallene/5_cts.rpt``. The lead at the fast corner is about a third
of that at the slow one: 0.159 to 0.252 ns on run pallene-23, against
0.548 to 0.685 ns. That is less than the macros' hold time there (0.19 to
0.39 ns at the pins' data edges) with the 0.05 ns hold uncertainty and the
0.1 ns repair margin on top, so hold repair puts a delay cell ahead of each
SRAM input that a register's clock to output does not cover: about half
of the functional hold cells of the tree and routing stages (record of
the hold cells of the sized tree, sections 1 and 2).

3. Ports
========

3.1 Port registers
------------------

Port budgets are counted from the mean clock arrival at the registers, so
the registers on port paths must stay near that mean at every corner. The
window is 3% of the period or 500 ps, whichever is larger, since the design
contains macros. The receive registers stand next to the rx_clk pad, and the
tree clocks them about 0.8 ns ahead of the mean. After the SRAM lead is
built, the script therefore groups the port registers of each clock by leaf
net and inserts delay cells ahead of every group that arrives early, one
round at a time, until the group lies within half the window (0.25 ns) of
the mean, and the transmit registers' groups within 0.1 ns of it. A group
is never moved to the mean itself, because every delay on the transmit
registers' clock comes off the setup margin of the transmit outputs.
Registers that the tree clocks late are left as they are. With the sized
tree the transmit registers' clocks move between the tree stage and
sign-off: the tree stage of run pallene-22, whose tree is pallene-17's,
read them 0.19 to 0.34 ns after the mean, and sign-off read
``core_tx_data[11]_reg`` 0.502 ns ahead of it on pallene-17 at the slow
corner (record of runs pallene-17 to pallene-22, section 2).

The port groups are listed in the table below.

============  =========  ==================================
Group         Clock      Ports
============  =========  ==================================
rx_inputs     rx_clk     rx_data, rx_valid, rx_sym
spi_inputs    spi_sck    spi_cs_n, spi_mosi
spi_output    spi_sck    spi_miso
tx_outputs    clk        tx_data, tx_valid, tx_sym
============  =========  ==================================

Scan data pins are left out of the groups, since their paths are bounded
like crossings. The worst distance of each group from the mean at the slow
and the fast corner is written to ``build/pallene/5_cts.rpt``.

3.2 Forwarded clock
-------------------

tx_clk is generated on the tx_clk port from clk. Its branch leaves the root
ahead of the tree, so tx_clk reaches its pad before the transmit registers
launch. The transmit pads fall faster than they rise, so with opposite
derates a bit could change at the pins before tx_clk does. A chain of
sg13g2_dlygate4sd3_1 cells ahead of each of the 18 transmit data, valid and
symbol pads therefore gives every bit at least 0.6 ns of fixed delay at the
fast corner.

With both corners in one session, a generated clock's latency mixes them,
so the flow's own report of the transmit outputs is not valid. Their nets
and delay chains are marked dont_touch so that repair leaves them alone,
and they are judged at sign-off with one corner loaded at a time.

4. Scan
=======

Placement stitches the four chains by location (physical design document,
section 4), before any tree exists. Consecutive scan registers then sit on
different leaves, gated groups and test-clock branches, and on run
pallene-16 their arrivals in shift mode spread 0.70 ns around clk's mean at
the slow corner, which the ECO stage's shift session padded with 975 delay
cells. Once the tree and its balance cells are in place,
``flow/scan_order.tcl`` orders the chains again by clock leaf:

- each chain is walked from its head latch to find its registers, through
  the buffers that repair put on the scan links, and the walk must find
  every scan register of the design;
- the leaf nets are visited in a depth-first walk of the tree from the clk
  pad, as shift mode clocks it (through buffers, delay cells, clock gates
  and the test-clock multiplexers), the children of each net nearest
  first, and the registers of one leaf net follow one another, nearest
  first;
- a synchronizer's first stage is always followed by its second stage;
- the order is cut into four chains whose lengths differ by at most one
  register. Each chain keeps its scan input, head latch (moved beside its
  new first register) and tail register, so the pads stay as they are.

A lockup latch (sg13g2_dllrq_1 with RESET_B tied high), open while the
launching clock is low, stands on each link that crosses to another clock
branch, and on each link whose capturing register takes its clock more
than 0.05 ns after the launching one at the fast corner. Its clock is the
launching register's leaf net, or the first net above it with room under
the fanout limit of 8; a net higher in the tree closes the latch earlier,
which only adds to its hold margin. The stage writes the chains' lengths,
leaves, hops between leaves and latches to ``5_scan_order.rpt``. After the
tree the script walks every scan input again and stops with an error if a
register still feeds a register on another branch directly.

5. Balance of the gated branches
================================

The tree builder balances each gated branch on its own. The registers
behind one clock gate arrive within 0.2 ns of each other, but with the
clocks defined at the ports the means of the gated groups ranged from 1.6
to 3.8 ns at the slow corner, a span of 1.84 ns for clk. With the clocks
defined at the pads for the build (section 1.2), the builder's own balance
brings the group means within 0.53 ns of each other (3.1 to 3.6 ns), and
the hand balance below adds the rest. In shift mode scan_en and rst_n reach every register, so
every register is a port register there and the span is judged against the
0.5 ns window.

Sizing the tree moves the groups apart again, so each clock gate's group
of registers is first brought as a whole to the group target, the mean
arrival that 90% of the clock's registers reach when each register is
counted at its group's mean: delay cells go ahead of the gate's CLK pin,
one chain for the group. On a sized trial tree without this step, the leaf
balance below put two or three delay cells on each of some 800 leaf nets
(1,189 delay cells of sg13g2_dlygate4sd1_1 and _sd3_1 on clk), and with it
the balance cells fell from 23,845 to 18,304 um\ :sup:`2`.

After the SRAM lead, every leaf net whose registers arrive early gets delay
cells up to a common target, the arrival that 90% of the clock's registers
reach. Where the leaf net drives only those registers, the delay goes ahead
of its driver (the buffer's A pin or the gate's CLK pin), so that the
registers keep the tree's slew. Then the three branches on the clk root are
set:

* The forwarded clock gets the delay that the balance added to the mean
  arrival of clk, so that the transmit outputs keep their margin.
* Each test input of a clock multiplexer is delayed to the point at which
  its registers reach the clk mean in shift mode. The delay from the
  multiplexer to the registers is taken from the functional input.
* The functional input of the SPI clock multiplexer is delayed until
  spi_sck reaches its registers 2.4 ns after the clk mean (1.2 ns until
  the tree was sized; section 1.3). The SPI inputs
  arrive 18 ns after the falling edge, which leaves them 2 ns and the
  branch's latency for setup, while in shift mode the same pads need a data
  path longer than the clk mean for hold. The delay cells that give that
  path at the fast corner take about 3.9 ns at the slow one, since the
  pads rise in 0.07 ns at the fast corner and fall in 1.37 ns at the slow
  one. With the branch at the clk mean the SPI inputs missed setup by
  1.01 ns. Only spi_miso launches from this branch, with 22 ns to the
  host.

6. Repair after the tree
========================

After the tree the script sets ``::clock_tree_built`` and reads the SDC
again, which makes every clock propagated. Setup is then repaired with the
slow and fast corners loaded, followed by hold with a margin of 0.1 ns, and
the cells are legalized again.

OpenSTA times one mode a session, so ``flow/cts_shift.tcl`` then repairs
hold in a session of its own with the shift constraints alone, with a
margin of 0.05 ns. Shift-mode inputs have a minimum delay of 0 counted from
the clk pin, so scan_en and the receive and SPI inputs must make up the
whole insertion delay of the tree. Each chain takes its scan input through
a latch open while clk is high, which closes half a period after the
tester changes the input and passes the new bit only after the edge that
shifts the old one, so the chain heads need no delay cells. Fed straight
from the pads, they needed about 4.5 ns of delay cells at the slow corner,
which the functional 10 ns bound on scan data, counting the 4.5 ns input
delay, could not also take (run pallene-5).

scan_en reaches every SCE pin through one distribution from its pad, and
holds only if that distribution is slower than the tree's insertion at
each corner. Repaired pin by pin, that took a delay cell on each of 499
SCE pins on pallene-17. The ECO stage's shift session, on sign-off's
parasitics, therefore puts sg13g2_dlygate4sd3_1 cells ahead of the whole
distribution at the pad, one a round, until every SCE pin holds by the
session's margin of 0.1 ns at every corner; in shift mode the path has
30 ns to spare for setup (input delay 10 ns, period 40 ns). On
pallene-21's routed database two cells took SCE hold from -0.449 to
+0.170 ns, and the session then needed 185 delay cells on 175 pins. The
same delay judged at the tree stage on the placement estimate
(pallene-21: three cells, SCE hold +0.191 ns there) did not hold once
extracted, since sign-off's parasitics read the clock tree about 0.5 ns
slower, and 1,530 SCE pins took a cell each in the ECO stage after all.

The tree stage also puts a buffer beside each group of register clock pins
that lies more than 150 um from its leaf driver, grouped in tiles of
100 um, right after the tree is built and before the balance. Leaf buffers
of the tree builder up to 670 um from their registers gave them edges of
0.4 ns at the typical corner against the 150 ps limit (run pallene-5).

The clock latency and span of each clock, the SRAM lead, the port groups,
the functional slack with both corners loaded and the shift-mode hold slack
before and after its repair are written to ``build/pallene/5_cts.rpt``. With
both corners in one session, the transmit outputs' figures in that report
are not valid (section 3.2).
