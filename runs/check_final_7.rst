..
   ==========================================================================
   check_final_7.rst -- rest of the own checks on A0's ECO round 1
   ==========================================================================

=============================================
Own checks, run 7
=============================================

1 Run
=====

Run ``check_final_6`` had not finished its flat timing in shift mode at FF,
the SLVT share, utilization or the scan shift simulation on A0's ECO round 1
(run ``mbx_top_eco_7``). They ran here on the same copy of the netlist and
parasitics of sign-off run ``mbx_top_signoff_8``, with the round's final
database for the cell counts:

.. code-block:: text

   make -j1 -k check-flat-timing check-slvt check-utilization CHECK_SIGNOFF_TOP=<copy> \
       CHECK_TOP_ODB=build/mbx_top/results/asap7/mbx_top/eco/6_final.odb
   make scan-shift-top SCAN_TOP_NETLIST=build/mbx_top/results/asap7/mbx_top/eco/6_final.v

2 Result
========

Every check passes. The flat timing of all four sessions is listed, the
first three repeating run ``check_final_6`` exactly.

.. code-block:: text

   FLAT TIMING PASS func slow: setup 8.2 ps, hold 28.5 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 350.6 ps, hold 7.6 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 872.5 ps, hold 44.0 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1009.1 ps, hold 10.3 ps (top parasitics extracted)
   SLVT share 0.3% of 21071 standard cells, within the 35% limit      (mbx_slice)
   SLVT share 1.8% of 42573 standard cells, within the 35% limit      (mbx_top)
   utilization 54.7%, within the 55% limit
   UTILIZATION PASS
   TRACE 17 chains, 47381 flops on chains, 47381 scan flops
   SCAN-SHIFT PASS

The six plain channels between slices are 10.008 um wide with no rows in
them. All 17 chains of the top, each through two slices where it passes
them, shift 5,980 cycles without a mismatch.

3 Not checked
=============

Nothing of the own checks is left open on this database. The B0 top is
not covered by this run.
