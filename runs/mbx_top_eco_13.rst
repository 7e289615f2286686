..
   ==========================================================================
   mbx_top_eco_13.rst -- A0 ECO round 2 with edge rows and leaf delay
   ==========================================================================

=============================================
mbx_top ECO stage, run 13 (round 2)
=============================================

1 Run
=====

The second ECO round ran on eight threads from the final database of
round 1 (run ``mbx_top_eco_12``), with that round's extraction and a 10 ps
setup margin (scripts of commit ``072a83e``). B0's second round ran beside
it on six threads.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 0 of 2 buffers taken out, centre of the top registers' span 528.2 ps to about 528.2 ps, target 523.1 ps.
   [INFO FLW-0978] ECO: early leaves, 0 delay buffers, registers' mean 533.8 ps, bound 483.8 ps.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   [INFO FLW-0970] ECO: 119 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.

With the early leaf delayed in round 1, the centre of the top registers'
span moved from 518.9 ps (run ``mbx_top_eco_11``) to 528.2 ps, and no leaf
is left more than 50 ps before their mean. The route of the 119 changed
nets took 64 minutes (18.5 GB) and left no marker. On the final
extraction setup is +4.6 ps and hold +6.8 ps.

The figures of both rounds are given in the following table (flow's final
report, SS setup and FF hold).

.. list-table:: A0 ECO rounds
   :header-rows: 1

   * - Database
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers added
     - Markers
   * - base route (run ``mbx_top_route_8``)
     - -27.7
     - -212.7
     - -4.7
     - 0
     - 21
   * - round 1 (run ``mbx_top_eco_12``)
     - -1.7
     - -1.7
     - +6.6
     - 2,357
     - 0
   * - round 2 (this run)
     - +4.6
     - 0
     - +6.8
     - 50
     - 0

This round's database is the one that A0's sign-off judges.
