..
   ==========================================================================
   mbx_top_route_8.rst -- A0 of the mended RTL placed and routed
   ==========================================================================

=============================================
mbx_top routed, run 8
=============================================

1 Run
=====

A0 was built from the RTL frozen at ``851dc8d``, with the slice's views of
the same RTL and the layout scripts of commit ``00147c7``, on eight
threads (``make signoff-top-build``, stages place to final). A first build
of the same commit had reached the detailed route when the build machine
was restarted and its cache area, build folder included, was lost. Every
level was then built again from the committed files. The slice's second
build gave the same figures as its first to the last digit (SIGNOFF PASS,
setup +3.772 ps, hold +8.242 ps, 3411.9 um2, run ``mbx_slice_signoff_9``),
and A0's placement and global route gave the same slack as the first
build.

2 Placement and global route
============================

Placement ended at +6.2 ps of setup slack at SS. The global route has no
overflow at 14.84% usage and +20.6 ps after repair.

.. code-block:: text

   detailed place report_worst_slack   worst slack max 6.21
   Total          8472063       1256912           14.84%             0 /  0 /  0
   global route report_worst_slack     worst slack max 20.57

3 Detailed route
================

The router took 16 passes (16,404, 2,896, 2,231, 115, 71, 68, 68, then 21
for the rest) and stopped at 21 markers: 14 metal spacing and 7
end-of-line keep-out, which the ECO round routes again. It ran 68 minutes
with a peak of 20.3 GB, against 28.3 GB for run ``mbx_top_route_6``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21.
   Elapsed time: 1:08:08[h:]min:sec. CPU time: user 25811.95 sys 1399.95 (665%). Peak memory: 20349476KB.
   Total wire length = 730362 um.

The finish report on the flow's extraction reads setup -27.7 ps (TNS
-212.7 ps) and hold -4.7 ps, which the ECO round repairs.

.. code-block:: text

   finish report_tns           tns max -212.71
   finish report_worst_slack   worst slack max -27.69
   (min path, cfg_in_data[0] to u_cfg_decoder/cmd_line[0])   -4.67 slack (VIOLATED)

4 Not checked
=============

The base route is not judged by the sign-off command. Its clock insertion
and skew were not measured, since the ECO round trims the top's tap delay
and changes both.
