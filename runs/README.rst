=====================================
Pallene-CE run records
=====================================

Every run of the flow that decided something is listed in the table below,
oldest first. Slack is at the slow corner for setup and the fast corner for
hold, in ns, with 5% OCV and 0.3 ns setup uncertainty. A dash means the
stage did not produce the figure. Cells are placed standard cells (pads and
macros excluded), and area is their area in um\ :sup:`2`.

============  ===========  ===========  ========  =========  =========  ========  =====  ========  =========================
Run           Netlist      Stage        WNS       TNS        Hold WNS   Overflow  DRC    Cells     Area
============  ===========  ===========  ========  =========  =========  ========  =====  ========  =========================
real-1        stand-in dd  synth        -         -          -          -         -      40,467    556,397 (synthesis)
r2            full RTL     place        -1.163    -45.96     -0.206     -         -      41,770    626,175
r3            full RTL     place        -1.308    -70.80     -0.209     -         -      42,026    631,507
r3b           full RTL     place        -1.105    -44.40     -0.196     -         -      37,508    598,337
r3c           full RTL     place        -0.145    -0.145     -1.825     -         -      37,572    598,870
r4            full RTL     place        +0.047    0.000      -1.820     -         -      32,134    578,638
pallene-1     full RTL     place        +0.025    0.000      -0.810     -         -      32,546    585,224
pallene-2     full RTL     place        +0.030    0.000      -0.820     -         -      32,460    584,906
pallene-2g    full RTL     global rte   -1.05     -29.62     -0.83      0         -      32,460    584,906
pallene-3     ce4c35e      place        +0.082    0.000      -0.828     -         -      33,487    602,350
pallene-3g    ce4c35e      global rte   -0.24     -2.62      -0.83      0         -      33,487    602,350
pallene-3b    scan_en buf  place        +0.082    0.000      -0.828     -         -      34,398    608,978
pallene-3b    scan_en buf  cts          +0.24     -          +0.10      -         -      -         -
pallene-3b    scan_en buf  route, stop  -         -          -          0         0      -         -
p16           16 entries   place        +0.075    0.000      -0.814     -         -      32,560    579,409
p16           16 entries   route        -         -          -          0         0      -         -
p16b          533 rows     place        -0.169    -0.169     -0.834     -         -      32,558    579,349
p16b          533 rows     global rte   -         -          -          7         -      -         -
pallene-4     bc7e9d8      place        +0.092    0.000      -0.823     -         -      32,555    579,476
pallene-4     bc7e9d8      cts          +0.002    0.000      +0.090     -         -      -         -
pallene-4     bc7e9d8      route        -         -          -          0         0      -         -
pallene-5     1752c74      place        +0.092    0.000      -0.823     -         -      32,555    579,476
pallene-5     1752c74      route        -         -          -          0         0      -         -
pallene-5     c42b2ff      eco          +0.092    0.000      +0.072     -         0      -         -
pallene-5     c42b2ff      sign-off     -0.013    -0.013     +0.068     -         12     -         -
pallene-6     3dc0107      place        -0.088    -0.088     -0.831     -         -      32,726    580,750
pallene-6     3dc0107      cts          +0.264    0.000      +0.091     -         -      -         -
pallene-6     3dc0107      route        -         -          -          0         0      -         -
pallene-6     3dc0107      eco          +0.001    0.000      +0.056     -         0      -         -
pallene-6     3dc0107      sign-off     -0.073    -0.073     -0.157     -         25     38,742    707,768
pallene-7     3c0c5f0      place        -0.088    -0.088     -0.831     -         -      32,726    580,750
pallene-7     3c0c5f0      route        -         -          -          0         0      -         -
pallene-7     3c0c5f0      eco          -0.043    -0.043     +0.054     -         0      -         -
pallene-7     3c0c5f0      sign-off     -0.121    -0.121     -0.162     -         0      38,759    708,055
pallene-8     050c670      place        -0.088    -0.088     -0.831     -         -      32,726    580,750
pallene-8     050c670      route        -         -          -          0         0      -         -
pallene-8     fffbe36      eco          +0.008    0.000      +0.068     -         0      -         -
pallene-8     fffbe36      sign-off     -0.084    -0.084     -0.030     -         0      38,889    709,964
pallene-9     08bddd8      place        -0.088    -0.088     -0.831     -         -      32,726    580,750
pallene-9     08bddd8      route        -         -          -          0         0      -         -
pallene-9     08bddd8      eco          +0.008    0.000      +0.068     -         0      -         -
pallene-9     bfd2280      sign-off     -0.084    -0.084     -0.030     -         0      38,889    709,964
pallene-10    8b9cd65      eco          +0.329    0.000      +0.010     -         0      -         -
pallene-10    8b9cd65      sign-off     +0.054    0.000      -0.0004    -         0      38,877    708,926
pallene-11    8cd5fc5      place        +0.108    0.000      -0.829     -         -      32,763    580,835
pallene-11    8cd5fc5      route        -         -          -          0         0      -         -
pallene-11    8cd5fc5      eco          +0.548    0.000      +0.066     -         0      -         -
pallene-11    8cd5fc5      sign-off     +0.153    0.000      -0.051     -         1      38,275    696,013
pallene-12    01a9ea9      place        -         -          -          -         -      32,763    580,835
pallene-12    01a9ea9      route        -         -          -          0         0      -         -
pallene-12    01a9ea9      eco          +0.218    0.000      +0.074     -         0      -         -
pallene-12    01a9ea9      sign-off     -0.035    -          +0.062     -         0      36,808    678,713
pallene-13    9af031a      place        -         -          -          -         -      32,763    -
pallene-13    9af031a      eco          +0.252    0.000      +0.042     -         0      -         -
pallene-13    9af031a      sign-off     0.000     -          +0.064     -         0      -         686,090
pallene-14    ed75dc8      place        +0.108    0.000      -0.829     -         -      32,763    580,835
pallene-14    ed75dc8      route        -         -          -          0         0      -         -
pallene-14    ed75dc8      eco          +0.235    0.000      +0.033     -         0      -         -
pallene-14    ed75dc8      sign-off     0.000     0.000      +0.063     -         0      37,298    686,212
pallene-15    1fd65d0      eco          +0.235    0.000      +0.033     -         0      -         -
pallene-15    1fd65d0      sign-off     0.000     0.000      +0.063     -         0      37,298    686,212
pallene-16    c31c978      route        -         -          -          0         0      -         -
pallene-16    c31c978      eco          +0.297    0.000      +0.053     -         0      -         -
pallene-16    c31c978      sign-off     0.000     0.000      +0.034     -         0      38,280    692,901
pallene-17    b6715e7      eco          -0.612    -1.756     +0.037     -         0      -         -
pallene-17    b6715e7      sign-off     -0.690    -          +0.041     -         0      -         661,363
pallene-21    f634ac0      eco          +0.297    0.000      +0.064     -         0      -         -
pallene-21    f634ac0      sign-off     +0.077    0.000      +0.064     -         0      -         677,136
pallene-23    f1b9443      eco          +0.398    0.000      +0.034     -         0      -         -
pallene-23    f1b9443      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-24    8c7cc58      eco          +0.094    0.000      -0.018     -         0      -         -
pallene-24    8c7cc58      sign-off     -0.007    -0.007     +0.002     -         0      -         651,540
pallene-25    44a8598      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
eco1-t1       3f1b733      sign-off     +0.198    0.000      +0.017     -         32     38,723    654,819
eco1-t2       ab33368      sign-off     +0.198    0.000      +0.017     -         3      38,723    654,819
eco1-t3       60c9969      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-26    60c9969      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-26e   60c9969      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-27    a78cb5b      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-27e   a78cb5b      sign-off     +0.198    0.000      +0.017     -         0      38,723    654,819
pallene-28    8b401d1      eco          +0.290    0.000      -0.125     -         0      -         -
pallene-28    8b401d1      sign-off     +0.120    0.000      -0.100     -         0      38,455    653,531
pallene-29    8b401d1      cts          -         -          -          -         -      -         -
pallene-30    trial        place        +0.103    0.000      -0.837     -         -      32,380    -
pallene-31    trial        groute       +0.330    0.000      +0.100     0         -      -         -
pallene-32    0ef8fdf      place        +0.243    0.000      -0.836     -         -      32,907    584,932
pallene-32    0ef8fdf      route        -         -          -          0         0      -         -
pallene-32    0ef8fdf      eco          +0.078    0.000      +0.070     -         0      -         -
pallene-32    0ef8fdf      sign-off     +0.038    0.000      +0.033     -         0      36,326    624,741
pallene-33    b36282f      place        +0.120    0.000      -0.843     -         -      33,014    585,324
pallene-33    b36282f      route        -         -          -          0         0      -         -
pallene-33    b36282f      eco          -0.031    -0.031     +0.107     -         0      -         -
pallene-33    d36ab16      eco          +0.493    0.000      +0.107     -         0      -         -
pallene-33    d36ab16      sign-off     +0.227    0.000      +0.037     -         0      36,379    624,326
pallene-34    10b7e8c      eco          +0.493    0.000      +0.106     -         0      -         -
pallene-34    b2d414b      sign-off     +0.227    0.000      +0.037     -         0      36,380    624,331
pallene-35    baa5358      sign-off     +0.227    0.000      +0.037     -         0      36,380    624,331
============  ===========  ===========  ========  =========  =========  ========  =====  ========  =========================

The runs up to pallene-2g were made on the integration working tree while
the units landed, before the commit that first held the whole flow, so
their records name the state of the RTL in words. Later runs name the
commit they were made from. Rows eco1-t1 to eco1-t3 are the metal-only
change's trial layouts on pallene-23's database, and pallene-26e is the
change's sign-off in run pallene-26. Pallene-27 rebuilt release 1.2 from
its commit, with pallene-27e its change's sign-off, and pallene-28 is base
revision 1's baseline layout. Pallene-29 to pallene-31 are the clock tree
revision's trials at the tree stage and global route
(``tree-revision-trials.rst``; "trial" marks the working tree ahead of
commit a521f1f), and pallene-32 is its full run, whose slack lines at the
ECO stage and sign-off leave out the transmit outputs, timed a corner at
a time. Pallene-33 is the merge fix's full run, whose ECO stage ran a
second time from commit d36ab16 on the same routed database, and
pallene-34 repeats that stage and the finish with one antenna diode more
(``pallene-33.rst``). Pallene-35 is the whole flow again from an empty
build folder with the stream's new Activ and GatPoly fill and the kit's
extra rules in sign-off's drc check (``pallene-35.rst``). Their DRC
column counts sign-off's
routing markers other than the routing tool row. Hold before the
clock tree is not repaired, since the macros' early clock (specification,
section 4.1) is built by the clock tree stage.

The records are listed below.

=====================================  =========================================================
Record                                 Subject
=====================================  =========================================================
``synthesis-size.rst``                 first synthesis count, ABC script, ECHO_ENTRIES
``placement.rst``                      runs r2 to pallene-2, port paths, ties, scan links
``global-route-probe.rst``             run pallene-2g, the deep one-cycle paths sent to the RTL
``timing-fixes.rst``                   runs pallene-3 and pallene-3g after the RTL fixes
``back-end.rst``                       run pallene-3b and its trials: clock tree, routing, finish
``rtl-freeze.rst``                     echo list size and outline, trials p16, p16b and p16c
``pallene-4.rst``                      trial p16 and run pallene-4, the first full pass
``pallene-5.rst``                      run pallene-5, one make signoff to a verdict, and the
                                       start of run pallene-6
``pallene-7.rst``                      runs pallene-6 and pallene-7 to their verdicts, and
                                       the start of run pallene-8
``pallene-8.rst``                      runs pallene-8, pallene-9 and pallene-10 to their
                                       verdicts, the causes of pallene-8's misses and the
                                       ECO changes that follow
``tree-trials.rst``                    clock tree trials on the 520-row core: trunk steps,
                                       gate clones, the builder's balancer, fitted RC
``rc-correlation.rst``                 wire RC of the estimates against sign-off's
                                       extraction, per layer (generated)
``pallene-11.rst``                     run pallene-11 on the 520-row outline, its verdict,
                                       the hand-off views and release 1.0
``pallene-13.rst``                     clean runs pallene-12 and pallene-13, verdicts, the
                                       capacitance miss, its cause and fix
``pallene-14.rst``                     clean run pallene-14 of the driver fix, its verdict,
                                       the record's renewal and the strict antenna finding
``pallene-16.rst``                     clean runs pallene-15 and pallene-16, the renewed
                                       record, the SRAM input diodes; SIGNOFF OPEN on the
                                       tool row alone; release 1.0.1 and its release run
``pallene-17.rst``                     runs pallene-17 to pallene-22 on the sized clock tree
                                       and the chains by clock leaf, their misses and fixes
``pallene-23.rst``                     clean run pallene-23: the tree sized again and the scan
                                       enable delayed on sign-off's parasitics in the ECO
                                       stage; the record renewed; release 1.1
``hold-cells.rst``                     where pallene-23's hold cells go, the SRAM lead at the
                                       fast corner, and trials of slow edges and a longer
                                       lead, run pallene-24 among them (not adopted)
``pallene-25.rst``                     release 1.1 rebuilt from a fresh clone, equal to
                                       pallene-23, its record met without renewal
``eco1-trials.rst``                    the metal-only change's three trial layouts on
                                       pallene-23's database, their routing findings and
                                       fixes, and the endpoint comparison
``pallene-26.rst``                     release 1.2: release 1.1 rebuilt and the change eco1
                                       built and signed off in one run, and its release run
``pallene-27.rst``                     release 1.2 rebuilt from its commit a78cb5b with the
                                       tools of base revision 1's run, its records met
``pallene-28.rst``                     base revision 1 laid out by release 1.1's flow: its
                                       verdicts, the two misses of that flow and their
                                       causes, the record renewed
``tree-revision-trials.rst``           the clock tree revision's trials pallene-29 to
                                       pallene-31 at the tree stage and global route
``pallene-32.rst``                     the clock tree revision's full run: its verdicts,
                                       figures against the targets and the misses' causes
``pallene-33.rst``                     runs pallene-33 and pallene-34, the merge fix's
                                       layout: the ECO stage's setup budget for shift-mode
                                       delay cells and an antenna diode by the ECO list
``pallene-35.rst``                     the fill that broke the kit's extra rule GFil.j,
                                       the new fill and the extra rules' first sign-off
=====================================  =========================================================

The placed layouts of runs pallene-2 and pallene-3 are in ``pallene-2/`` and
``pallene-3/``, with report excerpts beside them, and the routed layouts of
runs pallene-4, pallene-5, pallene-7 and pallene-8 in ``pallene-4/``,
``pallene-5/``, ``pallene-7/`` and ``pallene-8/`` (rendered by ``flow/snapshot.py`` from the final DEF).
The final layout of run pallene-11 without filler and decap cells, with
report excerpts, is in ``pallene-11/`` (``make picture``), and those of runs
pallene-13, pallene-14, pallene-16, pallene-23, pallene-26 (the change
eco1, ``make eco1-picture`` at its commit) and pallene-28 in ``pallene-13/``,
``pallene-14/``, ``pallene-16/``, ``pallene-23/``, ``pallene-26/`` and
``pallene-28/``, the clock tree revision's in ``pallene-32/``, and the
merge fix's in ``pallene-33/`` (excerpts) and ``pallene-34/``; run
pallene-35's excerpts and its kit deck windows are in ``pallene-35/``, and
its picture equals pallene-34's byte for byte. The eco
row gives the stage's own slack on the platform's nominal extraction with
both corners loaded; the sign-off row gives sign-off's slack, one corner at
a time, and its DRC figure counts the Metal2 width and spacing markers,
besides 27 density windows (Activ and Metal1 to Metal5) and the global Metal2 density. The cts rows of
pallene-4 and pallene-6 give one corner a session on placement estimates.
From pallene-6 on, the sign-off row's DRC figure is sign-off's own count
(drc_violations), its hold figure the worst of both modes, and its cells
and area the final database's standard cells as sign-off counts them.
