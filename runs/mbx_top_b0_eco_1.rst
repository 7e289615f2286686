..
   ==========================================================================
   mbx_top_b0_eco_1.rst -- first ECO round on the routed B0 top
   ==========================================================================

=============================================
mbx_top_b0 ECO stage, first round
=============================================

1 Run
=====

``make top-b0-eco`` ran on six threads on the routed B0 top of run
``mbx_top_b0_route_2``, beside A0's ECO rounds and sign-off. A first attempt
stopped at its end, when ``top_eco.tcl`` was changed on disk while the
session was still reading it (``Ambiguous command name "gl"``), and
wrote nothing. The second attempt ran from commit ``3d51298``.

2 Result
========

.. code-block:: text

   == Before the ECO
   worst slack max -26.0
   worst slack min -6.7
   [INFO RSZ-0032] Inserted 1325 hold buffers.
   [INFO FLW-0970] ECO: 2750 nets lose their wires and are routed again.
   [INFO FLW-0976] ECO: 56 margin strap ends cut back from port stubs.
   [INFO FLW-0971] ECO: 14 nets with router markers are routed again.

The route cleared the 21 port-stub markers and left 4, on the trunk nets
``clk_root_out`` and ``clk_trunk_2_out`` and the trunk repeater's net. The
markers step put those three nets on the default rule and routed them
again, and the router then stopped on a trunk net that it had ripped up and
could not connect again:

.. code-block:: text

   Error: clk_trunk_3_out 1 pin not visited #guides = 11
   [ERROR DRT-0206] checkConnectivity error.

This is the same class as A0's open ``clk_h1_east_out`` (run
``mbx_top_signoff_3``) and A0's trunk markers (run ``mbx_top_signoff_4``):
the ECO routes rip up the trunk and H-tree nets, whose pins never change.
The fix planned next is to keep those nets out of every ECO route.

3 Not run
=========

The markers step's database was not written, so B0's ECO rounds, its open
check, its sign-off and its own checks are open.
