..
   ==========================================================================
   mbx_top_eco_4.rst -- both ECO rounds with the clock trunk held
   ==========================================================================

=============================================
mbx_top ECO stages with the trunk held
=============================================

1 Run
=====

``make top-eco top-eco2`` (commit ``1253493``) ran on eight threads from the
routed top of run ``mbx_top_route_4``, beside B0's rounds (run
``mbx_top_b0_eco_2``). New in this run, ``eco_hold_clock_nets`` encodes the
paths of the 13 trunk and H-tree nets again with the FIXED wire type, which
the detailed router neither rips up nor routes again. The step compares the
new encoding with the old one and stops (FLW-983) unless only the wire type
of the paths changed. It was seen to stop on a copy of the procedure that
moved one patch rectangle by one database unit. The markers step no longer
puts a net on the default rule and never unroutes a held net unless the open
check names it.

2 Cause
=======

In the earlier rounds (runs ``mbx_top_eco_2`` and ``mbx_top_eco_3``) the
router ripped up trunk nets near the repaired cells, although their pins
had not changed. It left trunk markers, one H-tree branch open, and after
the reroutes on the default rule three M4 markers between two trunk nets
(run ``mbx_top_signoff_4``) and 10.8 ps more flat skew (``check_final_3``).

3 Result
========

.. code-block:: text

   [INFO FLW-0984] ECO: 13 trunk and H-tree nets keep their wires.
   [INFO RSZ-0032] Inserted 183 hold buffers.
   [INFO FLW-0970] ECO: 762 nets lose their wires and are routed again.
   [INFO FLW-0971] ECO: 14 nets with router markers are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0978] ECO markers: nothing to route again.
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.

Each round's route ended without a marker (round 1 in five passes, 2,166 to
0, round 2 in four, 488 to 0), so neither markers step had work and the
open check found no open net. The wires of the 13 held nets in both rounds'
final databases are identical to those of the routed top, compared code by
code with a scratch script. The figures of the flow's final report, on the
flow's constraints, are given in the following table.

============================== ================= =================
Figure                         After round 1     After round 2
============================== ================= =================
Worst setup                    -6.0 ps           +9.6 ps
Setup TNS                      -11.6 ps          0
Worst hold                     +9.7 ps           +9.7 ps
Hold buffers added             183               33
Nets routed again              762               87
Router markers                 0                 0
Open nets                      0                 0
============================== ================= =================

Round 1 took 39 minutes and round 2 38 minutes, against about 80 minutes
a round with the markers steps before.

4 Not checked
=============

The comparison of the held wires is a scratch check and is not part of
the flow. Sign-off reads the second round's database in run
``mbx_top_signoff_5``.
