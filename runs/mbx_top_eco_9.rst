..
   ==========================================================================
   mbx_top_eco_9.rst -- A0 ECO route with spare cells crashed
   ==========================================================================

=============================================
mbx_top ECO, run 9 (spare cells)
=============================================

1 Run
=====

ECO round 1 on A0 with spare cells (base route ``mbx_top_route_7``), with
the router computing pin access beside the held trunk
(``ECO_PIN_ACCESS router``), as in release 1.0. The repair took the
extracted database from -27.6 ps of setup and -21.2 ps of hold to +5.2 ps
of setup at its 5 ps margin, took one of the two tap delay buffers out
(18.5 ps), and took the wires off 4,787 nets.

2 Result
========

The route stopped once on a pin without access point, and the ECO took
that net's wires off and routed again in the same process, as it is
written to. The second route finished and then crashed while writing pin
access back into the database, so nothing was written:

.. code-block:: text

   [ERROR DRT-1231] Pin u_upd_xbar/g_input\[2\].u_rx/u_fifo/g_back.g_entry\[0\].entry_q\[78\]$_DFF_P_/D does not have access point
   [INFO FLW-0973] ECO: hupd_flit\[238\] at u_upd_xbar/g_input\[2\].u_rx/u_fifo/g_back.g_entry\[0\].entry_q\[78\]$_DFF_P_/D has no access point, routed again (attempt 1).
   [INFO DRT-0267] cpu time = 06:31:39, elapsed time = 00:55:30, memory = 16351.48 (MB), peak = 18861.23 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

This is the crash that B0's router gave with the trunk held, where it also
stopped with DRT-0300 (run ``mbx_top_b0_eco_3``), now on A0. The
route took 86 minutes beside B0's base route.

3 Fix
=====

A0 now computes pin access in the repair step, before the trunk is held,
and its routes read it (``ECO_PIN_ACCESS separate``), as B0 does (its signed-off
round, run ``mbx_top_b0_eco_5``). The router then writes no pin access back. The
repair and route of round 1 were started again with that setting.
