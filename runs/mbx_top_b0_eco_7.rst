..
   ==========================================================================
   mbx_top_b0_eco_7.rst -- B0 ECO round 1 with edge rows and leaf delay
   ==========================================================================

=================================================
mbx_top_b0 ECO stage, run 7 (round 1)
=================================================

1 Run
=====

B0's first ECO round ran again on six threads from its base route (run
``mbx_top_b0_route_5``), with the scripts of commit ``072a83e``, which keep
new cells out of the two die-edge rows and delay a leaf that starts more
than 50 ps before the top registers' mean (run ``mbx_top_eco_12`` gives
the reasons). A0's two rounds and a clean-clone CI trial ran beside it.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay buffer tap_delay_3 taken out (18.3 ps).
   [INFO FLW-0978] ECO: leaf u_req_xbar/g_input\[7\].u_rx/u_fifo/g_back.g_entry\[1\].entry_clk_part5, 1 delay buffers, first register 447.7 ps to 464.2 ps, bound 462.4 ps.
   [INFO RSZ-0094] Found 55 endpoints with setup violations.
   [INFO RSZ-0051] Resized 26 instances: 9 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0046] Found 886 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2006 hold buffers.
   [INFO FLW-0970] ECO: 4106 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.

The tap trim took one of three delay buffers out, as in the earlier round
(run ``mbx_top_b0_eco_6``), and one leaf of the request crossbar's input 7
got a delay buffer. The route of the 4,106 changed nets took 77 minutes
(17.5 GB) and left no marker. On the final extraction setup is +3.0 ps and
hold +4.5 ps, where the earlier round ended at +4.3 ps and -3.8 ps.

This round's database is the one that B0's sign-off judges (run
``mbx_top_b0_eco_8`` gives the reason).
