..
   ==========================================================================
   mbx_top_eco_11.rst -- A0 ECO round 2 of the mended RTL
   ==========================================================================

=============================================
mbx_top ECO stage, run 11 (round 2)
=============================================

1 Run
=====

The second ECO round ran on eight threads from the final database of
round 1 (run ``mbx_top_eco_10``), with that round's extraction and a 10 ps
setup margin (stages eco2-repair to eco2-opens, commit ``d69690a``).
B0's base route and then its first ECO round ran beside it on six threads.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 0 of 2 buffers taken out, centre of the top registers' span 518.9 ps to about 518.9 ps, target 522.9 ps.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0046] Found 132 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 130 hold buffers.
   [INFO FLW-0970] ECO: 296 nets lose their wires and are routed again.
   Number of violations: 16379, 2921, 2222, 30, 2, 2, 0
   finish report_tns           tns max 0.00
   finish report_worst_slack   worst slack max 5.64
   (min path, scan_en to u_cfg_decoder/cmd_line[9])   6.29 slack (MET)

Setup repair resized 12 cells, ten of them to a faster threshold voltage,
and reached +10.1 ps on its estimate. Hold repair added 130 buffers. The
route of the 296 changed nets took 53 minutes (18.6 GB) and left no
marker. On the final extraction the worst setup path is a head-gate enable
of the request crossbar again (``returned_q`` of output 0 to the gate of
input 1), now at +5.6 ps, and hold is +6.3 ps.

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
   * - round 1 (run ``mbx_top_eco_10``)
     - -3.0
     - -3.6
     - -0.4
     - 2,206 (database count)
     - 0
   * - round 2 (this run)
     - +5.6
     - 0
     - +6.3
     - 130
     - 0

This round's database is the one that A0's sign-off judges.
