..
   ==========================================================================
   mbx_top_eco_6.rst -- A0 ECO round 1 with the current scripts
   ==========================================================================

=============================================
mbx_top ECO stage, run 6 (round 1)
=============================================

1 Run
=====

``make top-eco`` ran on eight threads (commit ``a4ac2cf``) from A0's base
route of run ``mbx_top_route_6``. It is the first A0 round with the
current ECO script: the tap trim on the centre of the spans, pin access
before the trunk is held, the route with ``-no_pin_access``, and the
release that drops the router's copies of the held wires. Round 2
(``make top-eco2``) was not started, because it would not have finished
in the working session, so this round's database was judged.

2 Result
========

.. code-block:: text

   worst slack max -15.2
   worst slack min -2.0
   [INFO FLW-0999] ECO: tap delay, 2 of 2 buffers taken out, centre of the top registers' span 553.6 ps to about 509.0 ps, target 516.5 ps.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   [INFO FLW-0970] ECO: 4093 nets lose their wires and are routed again.
   [INFO DRT-0267] cpu time = 09:11:25, elapsed time = 01:16:31, memory = 23572.25 (MB), peak = 30440.87 (MB)
   [INFO FLW-0987] ECO: 13 held nets have their wires back (13 router copies of their special wires dropped).
   [INFO FLW-0977] ECO markers, round 1: 14 marked nets are routed again.
   [INFO FLW-0985] ECO markers, round 2: every marked net is a held trunk net.
   worst slack max 6.61
   tns max 0.00

The first two lines are the base route as the ECO read it, the last two
the round's finish report. Setup repair reached +5.2 ps on 33 endpoints and hold repair needed only
86 buffers, although the top's registers were now clocked about 45 ps
earlier. The route ran 17 passes (16,231 markers after the first, 30 at
the end) in 77 minutes with a 30.4 GB peak, and the markers step another
49 minutes down to 9. The release recognised all 13 router copies of the
held wires and dropped them, which is the first round on either top to
pass that point with pin access computed first. The round took 2 h 35 min
in all.

The 9 markers left are M1 and M2 spacing between the held trunk nets and
the VDD and VSS rails at their buffers (``clk_root_out``,
``clk_h1_east_out``, ``clk_h1_west_out``, ``clk_trunk_0_out``,
``clk_trunk_2_out``, ``clk_trunk_3_out``, ``net16649``). None of them was
in the base route's 24 markers, so they come from routing beside the held
wires; the markers step cannot route held nets again. The finish report
read setup +6.6 ps and hold -0.08 ps at FF on the flow's extraction (the
scan input ``scan_in[0]`` into slice 0).

3 Clock insertion
=================

The flat clock check on this round's netlist and SPEF (early reading, with
the slice of run ``mbx_slice_signoff_6``):

.. code-block:: text

   top flop                 8094    468.6    511.7    556.1     87.5
   u_slice3 SRAM               6    487.0    506.6    519.3     32.2
   u_slice4 flop            4903    518.4    541.2    563.8     45.4
   all sinks               47366    468.6    534.4    563.8     95.2
   CLOCK INSERTION PASS func slow: insertion 468.6 to 563.8 ps, skew 95.2 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 307.9 to 379.6 ps, skew 71.7 ps, 47366 sinks (top parasitics extracted)

=========================== =================== ===================
Flat clock, SS              base route (run 6)  ECO round 1
=========================== =================== ===================
Top flops                   509.8 to 597.4 ps   468.6 to 556.1 ps
Slice sinks                 481.4 to 560.6 ps   487.0 to 563.8 ps
Block insertion, maximum    597.4 ps            563.8 ps
Block skew                  116.0 ps            95.2 ps
=========================== =================== ===================

The skew now meets 100 ps with 4.8 ps in hand, set by the top's earliest
flops (the reset and request synchronizers of the configuration crossing)
and the slices' latest flops.
