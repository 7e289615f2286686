..
   ==========================================================================
   check_final_4.rst -- own checks on the A0 top of run mbx_top_eco_5
   ==========================================================================

=============================================
Own checks, run 4
=============================================

1 Run
=====

``make -k check-own scan-shift-top`` ran on the A0 top of run
``mbx_top_eco_5`` (flow variant ``eco2``), reading the netlist and SPEF of
sign-off run ``mbx_top_signoff_6`` and the final slice of run
``mbx_slice_signoff_5``.

2 Result
========

.. code-block:: text

   FLAT TIMING PASS func slow: setup 9.9 ps, hold 29.8 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 364.6 ps, hold 4.2 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 871.6 ps, hold 34.8 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1008.5 ps, hold 5.1 ps (top parasitics extracted)
   CLOCK INSERTION FAIL func slow: insertion 441.4 to 544.3 ps, skew 102.9 ps, 47366 sinks (top parasitics extracted): skew 102.9 ps over 100 ps
   CLOCK INSERTION PASS func fast: insertion 306.5 to 380.0 ps, skew 73.4 ps, 47366 sinks (top parasitics extracted)
   SLVT PASS: 2 level(s) within 35%
   UTILIZATION PASS
   SCAN-SHIFT PASS

The results against the previous run of the same checks are given in the
following table.

=============================== ============================== ==============================
Check                           check_final_3 (mbx_top_eco_3)  check_final_4 (mbx_top_eco_5)
=============================== ============================== ==============================
Flat timing, func SS            setup +9.7, hold +28.5 ps      setup +9.9, hold +29.8 ps
Flat timing, func FF            hold +7.6 ps                   hold +4.2 ps
Flat timing, shift FF           hold +10.3 ps                  hold +5.1 ps
Flat insertion and skew, SS     458.1 to 561.7 ps, 103.6 ps    441.4 to 544.3 ps, 102.9 ps
Flat insertion and skew, FF     320.4 to 394.9 ps, 74.5 ps     306.5 to 380.0 ps, 73.4 ps
SLVT share                      slice 0.3%, top 2.0%           slice 0.3%, top 2.0%
Utilization and channels        pass                           pass
Scan shift, top                 17 chains clean                17 chains, 47,381 flops, clean
=============================== ============================== ==============================

3 Cause of the skew miss
========================

The trunk and H-tree keep the wires of the routed top in this run, and the
slice clock pins are reached at about 310 ps. The earliest sinks are the
slices' data macro clock pins behind their clock gates (441.4 ps), and the
latest the update crossbar's input FIFO head registers of port 5
(544.3 ps). The top's own registers spread from 458.4 to 544.3 ps
(85.9 ps), so the miss lies in the balance of the top's register tree,
which ``top_post_cts.tcl`` sets before routing. No fix was run.

4 Not run
=========

The scan shift simulation of the slice and the bad-input runs of the
checks were not repeated here (runs ``check_final_2`` and
``check_final_3``). The B0 top's own checks other than the clock check did
not run on its latest databases.
