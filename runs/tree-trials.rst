=====================================
Clock tree trials on the 520-row core
=====================================

The trials below were made on one placed database of the freeze netlist
with the 520-row outline (the placement of trial tree-a, the same flow
files as run pallene-11's placement). Each runs the tree stage alone, and
is judged at the tree, before routing. Figures are at the slow corner on
placement parasitics unless stated.

1. Trunk buffer distance and gate clones
========================================

Trial tree-a is the tree stage as it stood (trunk buffers every 100 um).
Its first attempt stopped in the shift-mode session:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold11619
   [ERROR DPL-0036] Detailed placement failed.

Hold repair had put hold11619 on the scan_en pad's net at (1,504.9,
2,399.9) um, above the core and over u_tbank1, 425 um above the nearest row
and 300 um from the north channel, out of the legalizer's default reach of
500 sites and 100 rows. Every legalization after the tree now searches
600 um each way (``legalize`` in ``flow/load.tcl``), and the stage then
completed.

Trial tree-b puts trunk buffers every 300 um. Trial tree-d is tree-b with
the clocks defined at the pads' core-side pins while the tree is built
(section 2). Trial tree-c adds clone
gates: every clock gate whose registers span more than 250 um (width plus
height) is split by halving at the median until each cluster fits, at most
six clones a gate, and every gate is moved to the centre of its loads
(67 clones, 169 gates placed). The figures after the whole tree stage are
listed in the table below. The clk mean is before the balance; the span
is after it. Cell areas come from the floorplan check's breakdown of the
tree stage's database.

================================  =========  =========  =========  =========  =========
Figure                            tree-a     tree-b     tree-c     tree-d     tree-e
================================  =========  =========  =========  =========  =========
Trunk buffer distance, um         100        300        300        300        300
Gate clones                       0          0          67         0          0
Clocks at the pads for the build  no         no         no         yes        yes
Fitted wire RC for the estimate   no         no         no         no         yes
clk mean before hand balance, ns  3.023      2.813      2.570      3.498      3.334
Balance target (90th pct.), ns    3.666      3.419      3.120      3.573      3.406
clk mean after balance, ns        3.681      3.449      3.138      3.585      3.406
clk span after balance, ns        0.521      0.630      0.853      0.313      0.389
Tree buffers, um2                 60,195     52,937     59,786     52,937     52,937
Balance cells, um2                26,216     26,013     29,052     11,095     9,818
Hold cells, um2                   9,892      9,761      8,393      7,904      6,173
Shift hold, fast, after repair    +0.001     -0.023     +0.015     -0.005     +0.012
================================  =========  =========  =========  =========  =========

Run pallene-11 takes tree-b's setting. The clones shorten the mean but
build more trees and a wider span, so they were not taken. Trial tree-d
(section 2) was made after pallene-11 had started: the tree builder's own
balancer puts 6,804 um\ :sup:`2` of delay buffers at the top of the early
groups, the hand balance then adds 4,291 um\ :sup:`2`, and tree buffers
with balance cells take 64,032 um\ :sup:`2` against tree-b's 78,950, with
half the span. Its balance cells count the builder's delay buffers.
Trial tree-e adds to tree-d the placement estimate's wire RC fitted to
sign-off's extraction (``set_wire_rc`` per corner for clock and signal
nets, the wire RC correlation record), on which the tree stage's hold
repair inserts 22% fewer hold cells than tree-d's.

The routing stage's hold repair on the fitted global-route RC was run on
tree-d's database as well. It found 129 endpoints under the margin and
added 105 hold cells, against 70 endpoints and 48 cells on pallene-11's
tree (tree-b's setting) in the same stage, and 567 cells on pallene-10
with the platform's RC. The cells are counted in the databases before and
after the stage.

2. Gated groups before the balance
==================================

The registers behind each clock gate form a group. Sessions that stop
right after the tree builder give the group means in the table below
(clk registers, macros aside, grouped by the nearest gate upstream).

=============================  ==========  ==========  ============  ==========
Tree                           Group min   Group max   Tree cells    Area, um2
=============================  ==========  ==========  ============  ==========
100 um                         1.875       3.697       1,326         60,147
300 um                         1.800       3.543       1,166         52,890
300 um, clones                 1.824       3.492       1,317         59,739
300 um, clocks at the pads     3.114       3.643       1,316         59,694
=============================  ==========  ==========  ============  ==========

The latest groups are those behind two gates in a row, such as the decision
unit's gate and the synthesis gates below it (3.3 to 3.5 ns), and the
earliest are small gates near the root (1.8 to 2.0 ns).

The tree builder's latency balancer reported ``inserted 0 delay buffers``
for every clock in the first three trees, and neither ``-balance_levels``,
propagated clocks nor ``-delay_buffer_derate 1.0`` changed that. Its debug
output names the cause:

.. code-block:: text

   [DEBUG CTS-insertion delay] Sink IO_BOND_u_pad_clk/pad: average sink arrival is 0.000e+00
   [INFO CTS-0036]  inserted 0 delay buffers

It walks the clock from the port's net, whose only load it takes for a
sink is the bond pad, so it never reaches the gates. Given the pads'
core-side nets with ``-clk_nets``, it walks the tree but finds no timing
path that starts on that net (``CTS-0179 No paths found`` on 1,001 pins),
since the clocks are defined at the ports. With the clocks defined at the
pads' core-side pins during the build, it inserted 115 delay buffers on
clk, 33 on rx_clk and 2 on spi_sck, and the group means came within
0.53 ns of each other, at 3.1 to 3.6 ns. That is a balance by delay, as the
hand balance does it, not a shorter tree.

3. Findings
===========

None of the tree figures that the closure aims at is met by these trials:
the clk mean before the balance is 2.57 ns at best against 2.5 ns, the
gated groups span 1.7 ns without delay cells against 0.5 ns, and tree
buffers with balance cells take 78,950 um\ :sup:`2` at best against
37,350 um\ :sup:`2`. The span comes from gates in series and from the
trunk's depth to the lower band, so the next step is a tree whose gated
groups are fed at matching depth rather than padded to the latest.

4. The three attempts and the best figures
==========================================

Three different attempts were made on the plan's tree figures:

1. The trunk, with buffers every 100 um (tree-a) and every 300 um (tree-b).
   The 300 um trunk has fewer tree buffers and an earlier mean, and the
   flow takes that setting.
2. Gate clones, with each clock gate split where its registers span more
   than 250 um and every gate placed at the centre of its loads (tree-c).
   This trial gave the earliest clk mean, but it built more trees and a
   wider span, so the flow does not take it.
3. The tree builder's own balance with the clocks defined at the pads'
   core-side pins while the tree is built, and the placement estimate's
   wire RC fitted to sign-off's extraction (tree-d, tree-e). The flow
   takes both from run pallene-12 on.

None of the three met the figures. The table below gives the best figure
of each attempt and that of clean run pallene-16, which uses the third
attempt's tree.

===========================================  ==========  ==============  ===========
Figure                                       Plan        Best trial      pallene-16
===========================================  ==========  ==============  ===========
clk mean, slow corner, ns                    under 2.5   2.570 (tree-c)  3.406
Gated group means, spread before balance     0.5 ns      0.53 (tree-d)   not read
Tree buffers and balance cells, um2          37,350      62,755 (tree-e) 65,625
Hold cells                                   637         not counted     1,453
===========================================  ==========  ==============  ===========

The trials did not count hold cells through routing and the ECO stage.
Pallene-16's 1,453 hold cells include 975 delay cells from the ECO stage's
shift-mode session. The causes are those of section 3: gates in series, the
trunk's depth to the lower band, and a balance made by delay rather than
by matching depth. Pallene-16's tree-stage figure is the mean after
balance.

5. Trials on the tree's sizing
==============================

These trials ran the tree stage alone on pallene-16's placed database
(and, for the trials with the clock-transition bound in the constraints,
on the placement that those constraints gave, which the stage hashes
moved), with the thread counts pinned. Figures are read from each trial's
database after the tree stage's functional repair
(``5_1_cts.odb``), with the placement estimate at the slow corner: tree
and balance cells by name as in ``flow/tree_report.py``, clock power from
``report_power`` at the slow corner with the tool's default activity
(an estimate, for comparison only; sign-off's figure is in the run
record), the clk mean as the tree stage's report gives it for clk's 4,220
registers, and hold cells as the tree stage's two repairs inserted them.
Pallene-16's own tree stage reads the same way.

=====  =====================================================  ========  ========  ========  =======  ==========
Trial  Change                                                 Tree um2  Bal. um2  clk mean  Clock    Hold cells
                                                                                  slow ns   mW est.  func/shift
=====  =====================================================  ========  ========  ========  =======  ==========
p16    pallene-16's tree stage                                55,343    9,834     3.41      12.7     241 / 137
s1     leaf buffer sg13g2_buf_4, tree buffer sg13g2_buf_8     42,533    17,220    3.77      11.0     not read
s2     leaf buffer and list sg13g2_buf_4, _8 only             42,533    16,513    not read  10.9     not read
s3     s2, root buffer sg13g2_buf_8                           26,541    16,709    3.90      8.5      305 / 235
s3b    s3, chains by leaf                                     not read  not read  3.90      not read 318 / 92
s4     s3, source buffers, sizing down to sg13g2_buf_2,       16,052    23,845    4.79      6.7      445 / 134
       chains by leaf
s5     s4, gated groups balanced at their gates               16,052    18,304    5.11      6.5      455 / 142
s6     s5, sizing down to sg13g2_buf_4 only, branches at      not read  not read  4.96      not read 465 / 130
       0.15 ns
s7     builder list sg13g2_buf_4 alone, sizing down to        20,202    24,674    4.76      7.5      407 / 156
       sg13g2_buf_4, no group balance
s8     s5, builder's delay buffers kept at their size         16,068    18,705    4.46      6.9      98 / 142
=====  =====================================================  ========  ========  ========  =======  ==========

Findings:

- The builder took sg13g2_buf_16 as its leaf buffer (``CTS-0051``), since
  it infers the leaf buffer as one that drives a wire as long as the core's
  longer side, and as its characterization buffer (``CTS-0049``), the
  largest of the list. Naming the leaf buffer made the leaves
  sg13g2_buf_4 (s1), but ``-tree_buf`` left the characterization at
  sg13g2_buf_16. With the list cut to sg13g2_buf_4 and _8 (s2) the
  characterization became sg13g2_buf_8, and 728 sg13g2_buf_16 remained:
  the builder takes the root buffer at every branching level near each
  root (``clkbuf_N_N__f_*``) and for its delay buffers. With the root
  buffer at sg13g2_buf_8 (s3) the tree fell to 26,541 um2.
- Sizing on the timer took the tree to 16,052 um2 (s4), but a first
  version read the transitions after each swap without estimating the
  parasitics again, and a swap below a net drops that net's estimated
  wire: it chose sg13g2_buf_2 for nets of 110 fF that then read 0.35 ns.
  The sizing now estimates again before each height.
- Sized trees arrive later (4.5 to 5.1 ns against 3.41): the smaller
  buffers are slower per stage, and the source buffers add two stages.
  The later tree costs hold cells on the ports and on scan_en.
- With the builder's delay buffers sized down too (s4 to s7), the
  registers behind the delay chain at the top of clk's register tree came
  last (4.96 ns against 4.66 for the FFT engine's group on s6), and the
  balance padded every other group to them. Kept at their size (s8), the
  functional hold cells of the tree stage fell from 455 to 98.
- Ordering the chains by clock leaf (s3b) cut the shift-mode hold cells of
  the tree stage from 235 to 92, with 9 lockup latches in place of 103.
- Balancing the gated groups at their gates (s5) cut the leaf balance's
  sg13g2_dlygate4sd3_1 from 439 to 49.

The flow takes s8. The tree and balance cells of s8 are 34,773 um2 at the
tree stage, against the plan's 37,350; routing and the ECO stage add to
both, and the run record gives the final figures.
