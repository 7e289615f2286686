..
   ==========================================================================
   eco_hold_copies_1.rst -- release of held nets after a route that copies them
   ==========================================================================

==================================================
ECO hold and release on B0's base route, test 1
==================================================

1 Run
=====

The script now in ``tests/cases/eco_hold_copies/hold_copy_check.tcl`` ran
through the flow's ``run`` target on eight threads on B0's base route of
run ``mbx_top_b0_route_3`` (commit ``0a57c5d``'s ECO procedures with the
release change of this record): pin access, hold of the 13 trunk and H-tree
nets, one router pass with ``-no_pin_access`` (62 markers, 15 minutes),
then the check of each router copy and the release. The output below
carries the labels of that run's scratch copy (``T3``), which the
committed script prints as ``HOLD COPY``.

2 Result
========

.. code-block:: text

   T3 core_clk good=1 moved=0
   T3 clk_trunk_0_out good=1 moved=0
   ...
   T3 clk_h2_3_out good=1 moved=0
   [INFO FLW-0987] ECO: 13 held nets have their wires back (13 router copies of their special wires dropped).

Every held net had a router copy; each copy lies on the net's held shapes
(``good=1``) and none lies on the same shapes moved 10 um east (``moved=0``,
the bad input). The release then rebuilt each net's encoding and its code
by code comparison with the saved wire (FLW-983) passed for all 13.

3 Not run
=========

No full ECO round with this release has run, so the route quality of the
rounds with pin access computed first (run ``mbx_top_b0_eco_4`` ended its
route with 32 markers before the markers step) is not judged.
