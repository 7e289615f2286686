..
   ==========================================================================
   check_final_6.rst -- own checks on A0's ECO round 1 of run 7
   ==========================================================================

=============================================
Own checks, run 6
=============================================

1 Run
=====

The own scripts ran on the netlist and parasitics that sign-off run
``mbx_top_signoff_8`` wrote for A0's ECO round 1 (run ``mbx_top_eco_7``),
copied out of the command's folder before the next run emptied it:
``make check-clock-insertion`` and ``make check-flat-timing check-slvt
check-utilization``, each with the copy as ``CHECK_SIGNOFF_TOP``.

2 Result
========

.. code-block:: text

   CLOCK INSERTION PASS func slow: insertion 465.2 to 560.7 ps, skew 95.6 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 305.2 to 377.3 ps, skew 72.1 ps, 47366 sinks (top parasitics extracted)
   FLAT TIMING PASS func slow: setup 8.2 ps, hold 28.5 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 350.6 ps, hold 7.6 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 872.5 ps, hold 44.0 ps (top parasitics extracted)

The flat skew meets 100 ps with 4.4 ps in hand and the largest insertion
is 560.7 ps against 595 ps, on the database whose sign-off checks all
passed. The figures are within 4 ps of those of run ``check_final_5`` on
the round of run ``mbx_top_eco_6``, which had the same repair.

3 Not checked
=============

Flat timing in shift mode at FF, the SLVT share and utilization were still
running when this was written, and the scan shift simulation of the top's
17 chains was not run on this netlist.
