..
   ==========================================================================
   check_final_3.rst -- own checks on the A0 top after both ECO rounds
   ==========================================================================

======================================
Own checks after the ECO rounds
======================================

1 Run
=====

``make -k check-own scan-shift-top`` ran the project's own scripts on the
A0 top of run ``mbx_top_eco_3`` with the netlist and extracted parasitics of
sign-off run ``mbx_top_signoff_4``, and on the slice of run
``mbx_slice_signoff_5``. The slice's scan shift simulation and the
four-state reset check were not run again, since neither their netlist nor
their RTL changed after run ``check_final_2``.

2 Result
========

=============================== ============================== ==============================
Check                           check_final_2                  check_final_3
=============================== ============================== ==============================
Flat timing, func SS            setup -61.5 ps                 setup +9.7 ps, hold +28.5 ps
Flat timing, func FF            hold -3.2 ps                   hold +7.6 ps, setup +351.9 ps
Flat timing, shift SS           pass                           setup +871.6 ps, hold +44.0 ps
Flat timing, shift FF           hold -4.8 ps                   hold +10.3 ps
Flat insertion and skew, SS     462.3 to 555.1 ps, 92.8 ps     458.1 to 561.7 ps, 103.6 ps (fail)
Flat insertion and skew, FF     306.5 to 369.4 ps, 62.9 ps     320.4 to 394.9 ps, 74.5 ps (pass)
SLVT share                      slice 0.3%, top 1.3%           slice 0.3%, top 2.0% (pass)
Utilization and channels        54.7%, 10.008 um               pass
Scan shift, top                 17 chains clean                17 chains, 47,381 flops, clean
=============================== ============================== ==============================

.. code-block:: text

   FLAT TIMING PASS: func and shift at slow and fast
   CLOCK INSERTION FAIL func slow: insertion 458.1 to 561.7 ps, skew 103.6 ps, 47366 sinks (top parasitics extracted): skew 103.6 ps over 100 ps
   SLVT PASS: 2 level(s) within 35%
   UTILIZATION PASS
   SCAN-SHIFT PASS

3 Causes
========

The test-port repeaters cleared the ``scan_in[6]`` miss, and the ECO
rounds' hold repair at 10 ps over the flow's extra slice-pin uncertainty
cleared the core-port hold misses. The skew grew by 10.8 ps after the ECO
rounds, and the trunk and H-tree nets that the ECO's markers step and open
check routed again on the default rule are the change in the clock network
between the two runs. The per-slice arrival was not broken down.
