..
   ==========================================================================
   mbx_top_eco_7.rst -- A0 ECO round 1, router pin access, trunk patch
   ==========================================================================

=============================================
mbx_top ECO stage, run 7 (round 1)
=============================================

1 Run
=====

``make top-eco`` ran on eight threads (commit ``da25eb2``) from A0's base
route of run ``mbx_top_route_6``, the same database as run
``mbx_top_eco_6``. Two things changed against that round. The router
computes pin access itself with the trunk held as special nets, as in the
ECO that last gave A0 a clean route beside the trunk (run
``mbx_top_signoff_6``). Held nets whose shapes on a rectangle-only layer
do not merge into one rectangle get a patch of their bounding box. Round 2
was stopped before it began, to leave the session's time for sign-off and
B0, so this round's database is the one judged.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 2 of 2 buffers taken out, centre of the top registers' span 553.6 ps to about 509.0 ps, target 516.5 ps.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   [INFO FLW-0967] ECO: clk_root_out patched to a rectangle on M5 at (302136 159084) (302208 159181).
   [INFO FLW-0970] ECO: 4093 nets lose their wires and are routed again.
   [ERROR DRT-1231] Pin u_upd_xbar/g_input\[5\].u_dest_fifo/g_back.g_entry\[3\].entry_q\[2\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_req_xbar/g_input\[4\].u_rx/u_fifo/head\[45\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 660.
   [INFO FLW-0987] ECO: 13 held nets have their wires back (0 router copies of their special wires dropped).
   [INFO FLW-0977] ECO markers, round 1: 574 marked nets are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 8.23
   tns max 0.00
   [INFO FLW-0980] ECO opens: 0 nets with partly annotated loads.

The repair was that of run ``mbx_top_eco_6`` line for line. The patch
covers the jog of ``clk_root_out`` between two via stacks 12 nm apart,
where a via enclosure stood 13 nm out of the wide M5 wire. With the
trunk held as special nets the router wrote no copy of it back.

The router's own pin access found no access point on two scan-enable
pins of crossbar flops, and the ECO unrouted each net and called the
router again in the same process. After the second retry the route stopped
at 660 markers, mostly M2 shorts between signal nets, and its passes 4
to 15 took no CPU time, so the router no longer worked on them. The
markers step, a new process, routed the 574 marked nets again and ended
with none. The route took 31 minutes (22.1 GB peak) and the markers
step 27 minutes (20.9 GB), against 77 and 49 minutes in run
``mbx_top_eco_6``. The round took 1 h 55 min.

3 Cause of the earlier spacing markers
======================================

The router's database reader takes a regular wire at the layer's default
width, whatever its wire rule, and keeps the design that it first read for
every later router command of the process. In run ``mbx_top_eco_6`` the
pin access step read the trunk while it was still a regular wire, so the
route that followed spaced its neighbours against a 24 nm trunk where the
drawn wire is 72 nm wide, and wrote those narrow shapes back as the copies
that the release dropped. This was read from the router's source and fits
both runs; it was not tested apart. The ECO now routes in a process of its
own (commit ``cba4e56``), which B0's rounds need because they compute pin
access first.
