..
   ==========================================================================
   mbx_top_b0_eco_2.rst -- B0's ECO rounds with the clock trunk held
   ==========================================================================

=============================================
mbx_top_b0 ECO stages with the trunk held
=============================================

1 Run
=====

``make top-b0-eco top-b0-eco2`` (commit ``1253493``) ran on six threads from
the routed B0 top of run ``mbx_top_b0_route_2``, beside A0's rounds (run
``mbx_top_eco_4``), with the trunk and H-tree nets held as described there.
The first attempt of B0's rounds had stopped on a trunk net that the
router ripped up and could not connect again (DRT-0206, run
``mbx_top_b0_eco_1``).

2 Result
========

.. code-block:: text

   == Before the ECO
   worst slack max -26.0
   worst slack min -6.7
   [INFO RSZ-0032] Inserted 1325 hold buffers.
   [INFO FLW-0970] ECO: 2750 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0978] ECO markers: nothing to route again.
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.

Both routes ended without a marker (round 1 in five passes, 1,688 to 0,
round 2 in six, 508 to 0), and no net was left open. The held nets' wires in
the second round's final database are identical to those of the routed B0
top (scratch comparison). The flow's final report is given in the following
table, on the flow's constraints.

============================== ================= =================
Figure                         After round 1     After round 2
============================== ================= =================
Worst setup                    -6.3 ps           +9.9 ps
Worst hold                     +10.0 ps          +10.0 ps
Hold buffers added             1,325             5
Nets routed again              2,750             116
Router markers                 0                 0
Open nets                      0                 0
============================== ================= =================

B0 needs about seven times A0's hold buffers in round 1. The cause was not
read in this run.

3 Not checked
=============

Sign-off reads the second round's database in run ``mbx_top_b0_signoff_1``.
