..
   ==========================================================================
   mbx_top_b0_eco_8.rst -- B0 ECO round 2, not kept
   ==========================================================================

=============================================
mbx_top_b0 ECO stage, run 8 (round 2)
=============================================

1 Run
=====

At commit ``072a83e`` B0 was built and judged through a second ECO round,
as A0 is, because B0's earlier first round had ended 3.8 ps short of hold.
The round ran on six threads from the final database of run
``mbx_top_b0_eco_7``, with that round's extraction and a 10 ps setup
margin.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 0 of 2 buffers taken out, centre of the top registers' span 500.7 ps to about 500.7 ps, target 506.2 ps.
   [INFO FLW-0978] ECO: early leaves, 0 delay buffers, registers' mean 506.4 ps, bound 456.4 ps.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO FLW-0970] ECO: 77 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   -1.17   slack (VIOLATED)

The route of the 77 changed nets took 77 minutes (17.5 GB) and left no
marker, but setup fell from +3.0 ps to -1.2 ps on the final extraction.
The failing path runs from ``arrived_q`` of a request crossbar input
through the arbiter of home 1 and its grant buffers to the head gate of
input 5, the same class of path that A0's rounds repair. Hold is +6.7 ps.

3 Change that followed
======================

The sign-off run on this round was stopped in its first minutes. B0's
first round meets setup and hold on its own, so B0 is built and judged on
it again (commit ``4a75f66``), and ``make top-b0-eco2`` stays for a first
round that is left short.

.. list-table:: B0 ECO rounds
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Hold buffers added
     - Markers
   * - base route (run ``mbx_top_b0_route_5``)
     - -30.9
     - -2.6
     - 0
     - 24
   * - round 1 (run ``mbx_top_b0_eco_7``)
     - +3.0
     - +4.5
     - 2,006
     - 0
   * - round 2 (this run)
     - -1.2
     - +6.7
     - 27
     - 0
