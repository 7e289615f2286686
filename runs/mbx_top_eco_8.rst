..
   ==========================================================================
   mbx_top_eco_8.rst -- A0 ECO round 1 rebuilt with the present scripts
   ==========================================================================

=============================================
mbx_top ECO stage, run 8 (round 1)
=============================================

1 Run
=====

The signed-off A0 database (run ``mbx_top_eco_7``, sign-off run
``mbx_top_signoff_9``) was made with the ECO scripts of commit
``da25eb2``, in which the detailed route of the round ran in the repair's
own process. The present scripts run it in a process of its own
(``make top-eco-route``). ``make top-eco`` ran again on eight threads from
the same base route (run ``mbx_top_route_6``) to show what the present
scripts build. The first round's files were copied aside first.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 2 of 2 buffers taken out, centre of the top registers' span 553.6 ps to about 509.0 ps, target 516.5 ps.
   [INFO FLW-0970] ECO: 4093 nets lose their wires and are routed again.
   [ERROR DRT-1231] Pin u_upd_xbar/g_input\[5\].u_dest_fifo/g_back.g_entry\[3\].entry_q\[2\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_req_xbar/g_input\[4\].u_rx/u_fifo/head\[45\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 660.
   [INFO FLW-0977] ECO markers, round 1: 574 marked nets are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.

The round repeated run ``mbx_top_eco_7`` step for step, the two DRT-1231
retries and the 660 markers that the router left after them included. Its
final files were compared with that run's, as given in the following
table.

========================== ==================================================
File                       Against run ``mbx_top_eco_7``
========================== ==================================================
``6_final.def``            identical (``cmp``)
``6_final.v``              identical
``6_final.sdc``            identical
``6_final.spef``           identical after its header lines (date)
``6_final.gds``            1,098 bytes differ, all in the date fields of the
                           library and 182 structure headers (BGNLIB, BGNSTR)
``6_final.odb``            differs in its binary layout
========================== ==================================================

The placement, wiring, netlist and parasitics are therefore those that run
``mbx_top_signoff_9`` signed off. The round took 1 h 55 min beside the
sign-off runs of both tops: repair 7 minutes, route 67 minutes, markers 31
minutes, final report and GDS 9 minutes.

3 Not checked
=============

The sign-off command was run on this database with its release bars in
run ``mbx_top_release_1``. The retry after DRT-1231 still runs in the
route's process and leaves markers that the markers step has to clear.
