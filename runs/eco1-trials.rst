=========================================================
Metal-only change eco1: trial layouts on release 1.1
=========================================================

The ECO stage of eco1 (``make eco1``) edits release 1.1's final database
with the connections of ``eco/eco1/connections.txt``, routes the 28 new and
changed nets on Metal2 to Metal4 in a scratch session in which every other
net is held as fixed special wiring, and splices their wires back. Three
trial layouts were made on pallene-23's own final database, which the
release run of 1.1 rebuilds exactly (run pallene-25 below), and each was
judged with ``signoff run signoff/pallene-eco1.toml --only`` on its groups.
Each fix below went into the next trial.

1. Trials
=========

The trials and the sign-off items that decided each are listed in the
table below. Every trial passed equivalence against the patched RTL's
synthesis (6 of 6), the rtl check (6 of 6), structure (7 of 7) and slack
in both modes at all three corners (42 of 42), with frozen figures of 0
cells added, removed, resized or moved and 30 nets rerouted.

=====  ================  ===================================================  =====================================
Trial  Commits           Finding                                              Fix for the next trial
=====  ================  ===================================================  =====================================
1      3f1b733, 9f00e02  routing: 22 Min_Area on Metal2, 7 on Metal3 and 3    splice through the scratch DEF, each
                         Metal_Spacing on Metal2, all on or next to new       net's statements written back equal
                         nets; electrical: place6803/X drives 9 pins          (eco_splice.py); the flop's reset
                         against 8 in every scene                             from net6820, five loads, 31 um away
2      ab33368           electrical 19 of 19, frozen 14 of 14 with the clock  patches of the held nets taken from a
                         tree kept, antenna 1 of 1; routing: the same 3       DEF of the edit (eco_route.py)
                         Metal_Spacing on Metal2
3      60c9969           routing: 5 of 6, the routing tool row alone          none
=====  ================  ===================================================  =====================================

The Min_Area items of trial 1 were the router's patches. The Python
binding of the wire decoder cannot return a patch's offsets, and the first
splice read each one as an empty rectangle. The second splice takes the
scratch session's DEF statements instead, and checks that every spliced
net writes back exactly as the scratch session wrote it.

The three spacing items of trial 2 lay between a new wire and a patch of a
release 1.1 net (``u_core.u_spi_port.u_frame.command[2]``, ``net8885`` and
``u_core.u_spi_port.held_addr[0]``). The walk over a wire's paths leaves
its patches out, so the scratch session held release 1.1's wiring without
its 69,863 patches, and the router saw no obstacle there. The scratch
session now writes a DEF of the edit and holds every patch as special
wiring too.

2. Timing of trial 2
====================

Endpoint slacks of trial 2 and of pallene-23 were read on their sign-off
extractions, one corner per session, in both modes
(``make eco1-timing``, ``flow/eco_compare.py``). The worst slacks of each
mode and corner are those of pallene-23, apart from hold at the slow corner
(+0.1569 against +0.1587 ns). The paths through the new cells at the fast
corner are listed in the table below with their worst hold slack.

===================================  =========================================  ==========
New cell                             Worst hold path                            Hold, ns
===================================  =========================================  ==========
spare_eco5 mux2 (inject next state)  ``req_wdata[3]`` to the inject flop        +0.148
spare_eco5 dfrbpq (inject flop)      the flop to itself                         +0.159
spare_eco5 inv, o21ai (REVISION)     ``event_flags[0]`` to ``rsp_rdata[0]``     +0.237
spare_eco5 nand2 (accepted start)    ``bist_start_cmd`` to the inject flop      +0.251
spare_12 inv (RUN or HOLD)           ``mode[1]`` to the inject flop             +0.280
spare_eco5 xor2 (inverted compare)   the inject flop to ``bist_fail[1]``        +0.399
===================================  =========================================  ==========

The target that no other path lose more than 20 ps against pallene-23 was
missed. At the slow corner in functional mode 82 endpoints lose more than
20 ps. Ten lie behind the new cells (the nine fail bits lose 0.599 ns of
setup slack and keep 2.34 ns at least, and ``rsp_rdata[0]`` keeps 3.34 ns).
Sixty lie behind a net that the change taps, whose driver now sees the
branch to a spare cell 50 to 110 um away, for example
``u_core.req_addr[3]_reg/SCD`` (9.271 to 9.039 ns) and the ``dd_config``
registers (6.43 to 6.26 ns). Twelve lie elsewhere and lose 32 to 35 ps, for
example ``tap_config[5]_reg/D`` (8.539 to 8.505 ns); their cause was not
traced, and coupling to the new wires is the likely one. Every such path
keeps more than 2 ns of setup slack. A tap that costs under 20 ps on a
register's output would need a spare within a few micrometres of the
register, and group spare_eco5, the nearest, is fully used.
