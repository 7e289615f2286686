..
   ==========================================================================
   mbx_top_eco_3.rst -- second ECO round on the rebuilt top
   ==========================================================================

=============================================
mbx_top ECO stage, second round
=============================================

1 Run
=====

``make top-eco2`` (commit ``3d51298``) ran ``top_eco.tcl`` on eight threads
on the final database and SPEF of the first round (run ``mbx_top_eco_2``)
with 10 ps of setup margin, then the markers step and the flow's final
report and GDS, into the flow variant ``eco2``.

2 Result
========

.. code-block:: text

   == Before the ECO
   worst slack max -6.6
   worst slack min -13.0
   final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   10.098 | ...
   [INFO RSZ-0032] Inserted 55 hold buffers.
   [INFO FLW-0970] ECO: 1565 nets lose their wires and are routed again.
   [INFO FLW-0976] ECO: 0 margin strap ends cut back from port stubs.
   [INFO FLW-0978] ECO markers: the ECO route left no marker.

The repair resized five cells for setup and added 55 hold buffers. The
route needed four passes (632, 32, 31, 0) and left no marker, so the
markers step had nothing to do. The final report of the variant is given in
the following table, on the flow's constraints (10 ps more hold uncertainty
at the slice clock pins than sign-off's).

============================== ================= =================
Figure                         After round 1     After round 2
============================== ================= =================
Worst setup                    -6.6 ps           +9.8 ps
Setup TNS                      -12.7 ps          0
Worst hold                     -19.1 ps          +9.7 ps
Pins over 320 ps slew          0                 0
Router markers                 0                 0
Instances                      43,979            44,756
============================== ================= =================

The 1,565 rerouted nets, and the 777 instances that the final report
counts more than after round 1, are more than the 55 buffers and five
resized cells account for. Neither figure was broken down in this run.

3 Not checked
=============

The figures above are the flow's. Sign-off reads this database in run
``mbx_top_signoff_3``.
