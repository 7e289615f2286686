..
   ==========================================================================
   mbx_top_clock_1.rst -- trunk and H-tree of core_clk, first estimate
   ==========================================================================

==========================================
mbx_top clock trunk, first estimate
==========================================

1 Run
=====

``top_clock_trunk.tcl`` builds the trunk and H-tree of ``core_clk`` on a
placed top by query: it finds the port, the eight slice clock pins and the
top's own clock sinks on the port's net, places BUFx12f (LVT) buffers along
the route and reconnects the sinks. ``top_clock_report.tcl`` runs it in a
session of its own on the placed database of ``mbx_top_place_1`` (same die
and slice positions as the later runs), and times the clock at the slow
corner with the functional constraints (BUFx4 port driver, 5% derate) and
propagated clocks. Clock wire was estimated from the placement at twice the
M7 width (6.27 ohm/um, 0.176 fF/um). The same script on the placed database
of ``mbx_top_place_6`` (the slice's own views, same die) gave every arrival
within 0.1 ps of those below.

The route is given in the following table.

================================ ============================== ==========
Segment                          From, to (um)                  Length (um)
================================ ============================== ==========
Trunk, north                     port (2, 0) to (3, 157.3)      about 158
Trunk, east, three repeaters     (3, 157.3) to root (247.8)     245
H-tree, first level              root to 124.4 and 371.2        123.4
H-tree, second level             to the columns at 62.7, 186.1, 61.7
                                 309.5 and 432.9
Column to slice clock pins       north and south, to 195.2 and  37.9
                                 119.3
Port to slice clock pin                                         about 626
================================ ============================== ==========

2 Result
========

Every slice clock pin was reached in 282.5 to 282.9 ps against the budget of
330 ps. The arrivals along the route to slice 3 are given in the following
table.

====================== ============ ===========
Buffer output          Arrival (ps) Slew (ps)
====================== ============ ===========
clk_trunk_0            36.3         37.2
clk_trunk_1            83.6         25.0
clk_trunk_2            116.5        24.1
clk_trunk_3            149.4        25.0
clk_root               197.4        61.8
clk_h1_east            248.0        35.3
clk_h2_3               281.3        22.0
Slice 3 clock pin      282.5
====================== ============ ===========

3 Notes
=======

The slice's first views come from its placed database, without a clock
tree, so their clock pin carries the whole unbuffered clock net (995 fF at
the slow corner). A BUFx4 at each slice clock pin stood in for the root
buffer of the slice's own tree. The north trunk has no repeater between the
corner and the band, because the west margin beside slice 4 has no rows. The
root also drives one tap buffer for the top's own registers, whose tree was
not built here. Nothing was routed, and the trunk is not yet part of the
flow's clock tree step, so the figure is an estimate that leaves 47 ps of the
330 ps budget for routing and the tap's load.

The slice's own tree (``mbx_slice_cts_6``) reaches its registers in at most
308.6 ps at the slow corner from the slice port, BUFx4 port driver included.
Added to this trunk the far registers would sit at about 560 ps to 590 ps,
depending on how much of that driver the real trunk buffer replaces, against
the target of 595 ps. The margin is thin, so the slice's tree and the trunk
are best judged together, flat, once both are built.
