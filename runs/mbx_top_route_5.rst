..
   ==========================================================================
   mbx_top_route_5.rst -- A0 rebuild stopped in detailed route (memory)
   ==========================================================================

=============================================
mbx_top routed, run 5 (stopped)
=============================================

1 Run
=====

On the new build machine A0 was rebuilt on eight threads with the tap on
the root's input, beside B0's run ``mbx_top_b0_route_3`` on six threads and
the slice's sign-off run on one.

2 Result
========

.. code-block:: text

   [INFO FLW-0960] free_registers: 3 delay buffers, mean 410.6 ps to 467.4 ps, target 463.1 ps.
   [INFO FLW-0960] tap: 2 delay buffers, mean 463.4 ps to 505.0 ps, target 501.9 ps.
   FIGURE top_register_insertion_ps min 481.3 mean 505.8 max 539.7 sinks 8094
   FIGURE slice_pin_insertion_ps min 324.3 max 325.3
   worst slack max 19.94
   worst slack min 9.48

The tree met its margins. The detailed route reached 84 markers after its
sixth pass and was then killed by the kernel for memory:

.. code-block:: text

   Command terminated by signal 9
   Elapsed time: 1:03:03[h:]min:sec. CPU time: user 22437.51 sys 1283.51 (627%). Peak memory: 27031680KB.

A0's route alone peaked at 27 GB, and with B0's route (20 GB) and the
slice's sign-off beside it the 47 GB machine ran out. The sign-off target
now builds the two tops one at a time. A0 was not routed again in this
session, so its sign-off verdict stays that of run ``mbx_top_signoff_6``
on databases made before the tap change.
