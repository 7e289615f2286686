..
   ==========================================================================
   check_final_b0_1.rst -- own checks on the B0 top of run mbx_top_b0_eco_2
   ==========================================================================

=============================================
Own checks on B0, run 1
=============================================

1 Run
=====

``make -k check-own scan-shift-top`` ran with the B0 settings of the
Makefile's ``B0_CHECKS`` on the B0 top of run ``mbx_top_b0_eco_2`` (flow
variant ``eco2``), reading the netlist and SPEF of sign-off run
``mbx_top_b0_signoff_1`` and the final slice of run ``mbx_slice_signoff_5``.

2 Result
========

.. code-block:: text

   FLAT TIMING PASS func slow: setup 9.8 ps, hold 26.3 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 371.8 ps, hold 3.0 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 904.5 ps, hold 36.1 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1032.6 ps, hold 10.3 ps (top parasitics extracted)
   CLOCK INSERTION FAIL func slow: insertion 455.6 to 562.5 ps, skew 106.9 ps, 47366 sinks (top parasitics extracted): skew 106.9 ps over 100 ps
   CLOCK INSERTION PASS func fast: insertion 296.4 to 380.3 ps, skew 83.9 ps, 47366 sinks (top parasitics extracted)
   SLVT PASS: 2 level(s) within 35%
   UTILIZATION PASS
   TRACE 17 chains, 47381 flops on chains, 47381 scan flops
   SCAN-SHIFT PASS

Flat timing passes in both modes at both corners, and every one of the 17
chains of the routed B0 netlist shifts clean. Flat skew at SS misses by
6.9 ps, for the cause given for A0 in run ``check_final_4``: the top's
register tree (latest the update crossbar's output registers of port 5 at
562.5 ps) against the slices' data macro clock pins (455.6 ps).

3 Not run
=========

The bad-input runs of the checks were not repeated.
