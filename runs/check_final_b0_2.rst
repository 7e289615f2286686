..
   ==========================================================================
   check_final_b0_2.rst -- own checks on B0's ECO round 1
   ==========================================================================

=============================================
Own checks on B0, run 2
=============================================

1 Run
=====

The own scripts ran on B0's first ECO round (run ``mbx_top_b0_eco_5``),
with the netlist and parasitics that sign-off run ``mbx_top_b0_signoff_2``
wrote, copied out of the command's folder before the next run emptied it:

.. code-block:: text

   make check-clock-insertion CHECK_SIGNOFF_TOP=<copy>
   make -j1 -k check-flat-timing check-slvt check-utilization CHECK_SIGNOFF_TOP=<copy> \
       CHECK_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top
   make scan-shift-top SCAN_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top

2 Result
========

Every check passes, the flat skew among them.

.. code-block:: text

   CLOCK INSERTION PASS func slow: insertion 469.7 to 555.2 ps, skew 85.5 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 304.4 to 372.8 ps, skew 68.4 ps, 47366 sinks (top parasitics extracted)
   FLAT TIMING PASS func slow: setup 6.3 ps, hold 26.7 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 371.9 ps, hold 7.3 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 901.4 ps, hold 36.9 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1032.0 ps, hold 10.3 ps (top parasitics extracted)
   SLVT share 2.0% of 41668 standard cells, within the 35% limit
   utilization 54.7%, within the 55% limit
   SCAN-SHIFT PASS

The skew against the last measured B0 database is given in the following
table.

======================== ===================== =====================
Figure                   check_final_b0_1      check_final_b0_2
======================== ===================== =====================
Database                 ``mbx_top_b0_eco_2``  ``mbx_top_b0_eco_5``
Insertion at SS (ps)     455.6 to 562.5        469.7 to 555.2
Skew at SS (ps)          106.9                 85.5
Skew at FF (ps)          not measured          68.4
======================== ===================== =====================

Two changes made the difference. The tap of the top's registers now takes
the root's input, and the ECO took one of the tap's three delay buffers
out (18.4 ps) on the routed arrivals, which put the centre of the top
registers' span within half a buffer of the slices'. The latest sinks are
registers of slice 4's line pipeline (555.2 ps), and the earliest are the
data macros' clock pins of slices 3 and 7 (469.7 ps). The six plain
channels are 4.008 um wide with no rows, and all 17 chains shift 5,980
cycles without a mismatch.

3 Not checked
=============

Nothing of the own checks is left open on this database.
