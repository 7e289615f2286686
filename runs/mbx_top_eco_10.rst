..
   ==========================================================================
   mbx_top_eco_10.rst -- A0 ECO round 1 of the mended RTL, short by 3 ps
   ==========================================================================

=============================================
mbx_top ECO stage, run 10 (round 1)
=============================================

1 Run
=====

The first ECO round ran on eight threads from A0's base route of run
``mbx_top_route_8`` (stages eco-repair to eco-opens of ``make
signoff-top-build``, scripts of commit ``00147c7``). B0's base route ran
beside it on six threads.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 0 of 2 buffers taken out, centre of the top registers' span 526.7 ps to about 526.7 ps, target 524.4 ps.
   [INFO RSZ-0094] Found 37 endpoints with setup violations.
   [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0046] Found 987 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 214 hold buffers.
   [INFO FLW-0970] ECO: 4457 nets lose their wires and are routed again.
   [INFO FLW-0987] ECO: 13 held nets have their wires back (0 router copies of their special wires dropped).
   [INFO DRT-0199]   Number of violations = 0.
   finish report_tns           tns max -3.56
   finish report_worst_slack   worst slack max -2.98

The tap trim kept both delay buffers, since the top registers' span was
already centred on the slices' (526.7 ps against 524.4 ps). Setup repair
took the base route from -27.7 ps to +1.8 ps on the repair's estimate,
short of its 5 ps margin, and hold repair put buffers on the slice
inputs. The count of 214 in the excerpt above is not borne out by the
round's final database, which holds 2,206 more cells named ``hold*`` than
the base route (counted later on the kept database). The round's log was
overwritten by a later run, so the excerpt could not be read again. The route of the 4,457 changed nets took 49 minutes (18.7 GB) and
left no marker, so the markers step had nothing to do. On the final
extraction the round is 3.0 ps short of setup.

The worst path runs from a request crossbar input's ``arrived_q`` through
the arbiter of home 2 to the clock gate enable of input 0's head register.
Its data path is 1,069 ps, and the gate takes its clock 124 ps before the
launching register, as every head gate does, since it sits above its own
flops in the tree.

.. code-block:: text

   Startpoint: u_req_xbar/g_input[4].u_rx/u_fifo/arrived_q$_SDFF_PN0_
   Endpoint: u_req_xbar/g_input[0].u_rx/u_fifo/u_head_gate/u_icg
     542.26 ^ .../arrived_q$_SDFF_PN0_/CLK
   1611.77 v u_req_xbar/g_input[0].u_rx/u_fifo/u_head_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)
   1667.97 ^ u_req_xbar/g_input[0].u_rx/u_fifo/u_head_gate/u_icg/CLK
     -2.98   slack (VIOLATED)

3 Change that followed
======================

The round's database was not judged. The build's sign-off stage started
on it and was stopped a minute in, since the flow's report already shows
it short. A second round of the same repair,
on this round's database and its own extraction with a 10 ps margin
(``make top-eco2``), is now part of A0's build, and A0's sign-off
configuration judges it. B0 stays on its first round unless that round is
short too.
