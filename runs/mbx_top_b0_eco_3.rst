..
   ==========================================================================
   mbx_top_b0_eco_3.rst -- B0 ECO rounds stopped in the router (DRT-0300)
   ==========================================================================

=============================================
mbx_top_b0 ECO stage, stopped run
=============================================

1 Run
=====

``make top-b0-eco`` (commit ``ee5af36``) ran on six threads from the routed
B0 top of run ``mbx_top_b0_route_2``, beside A0's rounds (run
``mbx_top_eco_5``), with the trunk held as special wires and the new
sizing of drivers that stay over the slew limit.

2 Result
========

.. code-block:: text

   [INFO FLW-0995] ECO: u_upd_xbar/g_output\[4\].u_tx/_163_ INVx2_ASAP7_75t_R -> INVx4_ASAP7_75t_R for the slew at u_upd_xbar/g_output[4].u_tx/_163_/Y.
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DRT-0300] Preferred access point is not found

The route itself ended without a marker, and the router stopped while it
wrote its access points back to the database. A0's rounds, with the same
held nets and no resized driver, completed. The one difference seen was the
inverter whose master the script had swapped in the database alone, so a
second attempt (commit ``b3261e7``) sized it through the resizer's
``replace_cell``. That attempt stopped in the same place:

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:29:45, elapsed time = 00:27:39, memory = 18838.07 (MB), peak = 20848.12 (MB)
   [ERROR DRT-0300] Preferred access point is not found

The resized driver is therefore not shown to be the cause, and the cause
is open. The error names no pin. B0's held nets differ from A0's only in
their lengths, and the instance whose access point is missing was not
found in this session. B0's databases stay those of run
``mbx_top_b0_eco_2``, judged in run ``mbx_top_b0_signoff_1``.
