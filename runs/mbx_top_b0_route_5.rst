..
   ==========================================================================
   mbx_top_b0_route_5.rst -- B0 of the mended RTL placed and routed
   ==========================================================================

=============================================
mbx_top_b0 routed, run 5
=============================================

1 Run
=====

B0 was built from the RTL frozen at ``851dc8d`` with the slice's views of
run ``mbx_slice_signoff_10`` and the layout scripts of commit ``00147c7``,
on six threads, in the same rebuild as A0's run ``mbx_top_route_8``. Its
placement, tree and global route ran beside A0's. Its detailed route ran
beside A0's ECO rounds without the build's lock, since the two processes
together stay under 42 GB of the machine's 47 GB (A0's ECO route 18.7 GB,
B0's route 23.1 GB).

2 Result
========

Placement ended at +1.6 ps of setup slack at SS. The global route has no
overflow at 16.88% usage and +20.4 ps after repair. The router took 13
passes and stopped at 24 markers, which the ECO round routes again.

.. code-block:: text

   detailed place report_worst_slack   worst slack max 1.57
   Total          7193643       1214637           16.88%             0 /  0 /  0
   global route report_worst_slack     worst slack max 20.42
   Number of violations: 17500, 3276, 2557, 144, 77, 74, 73, 73, then 24 for five passes
   Metal Spacing 14, Lef58EolKeepOut 7, Rect Only 3
   Elapsed time: 1:32:31[h:]min:sec. CPU time: user 27180.50 sys 1363.78 (514%). Peak memory: 23146316KB.
   finish report_tns           tns max -414.39
   finish report_worst_slack   worst slack max -30.88

The finish report on the flow's extraction reads setup -30.9 ps (TNS
-414.4 ps) and hold -2.6 ps, which the ECO round repairs. The route's peak
memory was 23.1 GB, against 19.4 GB for B0's route in release 1.0.

3 Not checked
=============

The base route is not judged by the sign-off command, and its clock
insertion and skew were not measured.
