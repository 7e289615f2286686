..
   ==========================================================================
   mbx_top_b0_eco_5.rst -- B0 ECO round 1, route in its own process
   ==========================================================================

=============================================
mbx_top_b0 ECO stage, run 5 (round 1)
=============================================

1 Run
=====

``make top-b0-eco`` ran on six threads from B0's base route (run
``mbx_top_b0_route_3``) with the route in a process of its own (commit
``cba4e56``). Its repair step ran beside A0's round 1 (run
``mbx_top_eco_7``) and its route after it. Pin access is computed in the
repair step, before the trunk is held, and the route reads it from the
database. Round 2 was not run.

2 Result
========

.. code-block:: text

   worst slack max -21.5
   worst slack min -15.1
   [INFO FLW-0999] ECO: tap delay, 1 of 3 buffers taken out, centre of the top registers' span 533.1 ps to about 514.8 ps, target 506.1 ps.
   [INFO RSZ-0032] Inserted 900 hold buffers.
   [INFO FLW-0970] ECO: 3988 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:02:27, elapsed time = 01:05:29, memory = 15050.68 (MB), peak = 17723.57 (MB)
   [INFO FLW-0987] ECO: 13 held nets have their wires back (0 router copies of their special wires dropped).
   [INFO FLW-0978] ECO markers: nothing to route again.
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.
   worst slack max 6.28
   tns max 0.00

The first two lines are the base route as the ECO read it, the last two
the round's finish report. With the route in a new process the router read
the held trunk as special wires of their real width, wrote no copy of
them back and ended without a marker, where B0's earlier rounds stopped
in the pin access write-back (run ``mbx_top_b0_eco_3``) or left copies
(run ``mbx_top_b0_eco_4``). One of the three tap delay buffers came out.

3 Not checked
=============

The round's database has not been judged: the sign-off run and the own
scripts (flat skew among them) did not run on it in this session.
