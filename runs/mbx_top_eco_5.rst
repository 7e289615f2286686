..
   ==========================================================================
   mbx_top_eco_5.rst -- ECO rounds with the trunk held as special wires
   ==========================================================================

=============================================
mbx_top ECO stages, trunk as special wires
=============================================

1 Run
=====

``make top-eco top-eco2`` ran on eight threads from the routed top of run
``mbx_top_route_4``. The held trunk and H-tree nets are special nets with
special wires of their real shapes while the router runs, and get their
own encoding back afterwards, which the script compares code by code with
the saved one (FLW-983). The change answers the 18 markers of run
``mbx_top_signoff_5``, where the router read the FIXED wires at the
layer's minimum width.

Two attempts stopped before the route and are part of this run's record:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (5).
   [ERROR DPL-0033] detailed placement checks failed.
   [ERROR DRT-0218] Guide is not connected to design for net clk_h2_0_out

The placement check counts special wires on the lower layers as
blockages over the cells beside them, so the nets are held only after that
check (commit ``538fcdf``). The router refuses the route guides of a net
that it does not route, so the held nets lose their guides (commit
``ee5af36``). The third attempt ran from that commit.

2 Result
========

.. code-block:: text

   [INFO FLW-0984] ECO: 13 trunk and H-tree nets keep their wires.
   [INFO RSZ-0032] Inserted 183 hold buffers.
   [INFO FLW-0970] ECO: 762 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0987] ECO: 13 held nets have their wires back.
   [INFO FLW-0978] ECO markers: nothing to route again.
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.

Both routes ended without a marker (round 1 in five passes, 2,202 to 0,
round 2 in four, 265 to 0). The flow's final report, on the flow's
constraints, is given in the following table.

============================== ================= =================
Figure                         After round 1     After round 2
============================== ================= =================
Worst setup                    -7.6 ps           0.0 ps or better
Setup TNS                      -15.2 ps          0
Worst hold                     +9.7 ps           +9.7 ps
Hold buffers added             183               10
Nets routed again              762               45
Router markers                 0                 0
Open nets                      0                 0
============================== ================= =================

Round 1 took 34 minutes and round 2 31 minutes. Sign-off reads the second
round's database in run ``mbx_top_signoff_6``.
