..
   ==========================================================================
   mbx_top_signoff_5.rst -- sign-off of the A0 top with the trunk held
   ==========================================================================

=============================================
mbx_top sign-off, run 5
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -j 8 --record`` judged the A0 top of run
``mbx_top_eco_4`` (flow variant ``eco2``, commit ``1253493``), in which the
trunk and H-tree nets had been held as FIXED wires through both ECO
routes. The routing row had been removed from ``signoff/pending``
beforehand. The run took 46 minutes beside B0's sign-off.

2 Result
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        30 of 30 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  ir           2 of 2 items passed, 842 s
   FAIL  routing      5 of 6 items passed, 1176 s
           fail rules/Metal_Spacing/M4: 18 in .../routing/violations.txt: clk_h1_east_out and u_cmd_bus/_116_ at 310.450 157.224 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2586 s
   SIGNOFF FAIL mbx_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the previous sign-off run are given in the following
table.

============================== ================== ==================
Figure                         mbx_top_signoff_4  mbx_top_signoff_5
============================== ================== ==================
Worst setup (func SS)          +9.7 ps            +9.6 ps
Worst hold (FF)                +7.6 ps            +6.6 ps
Pins over 320 ps slew          0                  0
Static drop VDD / VSS          1.50% / 1.39%      0.92% / 1.01%
Routing markers                3                  18
Power, workload at TT          270.4 mW           270.2 mW
============================== ================== ==================

3 Cause of the routing markers
==============================

All 18 markers lie between a held trunk or H-tree net and a signal net
routed beside it in the ECO route (``clk_h1_east_out`` and nets of
``u_cmd_bus`` near y = 157.2 um). The detailed router reads the paths of an
existing wire at the layer's minimum width and does not apply the wire's
non-default rule to them. A FIXED wire is never routed again, so the
router kept the new nets at the minimum spacing from a 24 nm wire where the
real wire is 72 nm wide. The held wires themselves are identical to those
of the routed top.

The fix that follows (commit ``3604170``) makes each held net a special net
for the duration of the ECO route, with special wires of its real shapes,
which the router treats as fixed shapes of their real width, and restores
the net's own encoding afterwards.

4 Not checked
=============

DRC judged a sample of 327 windows, as the command does. The drop fell
from 1.50% to 0.92% on VDD without a change to the grid scripts. Its
cause was not read.
