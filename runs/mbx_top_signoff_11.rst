..
   ==========================================================================
   mbx_top_signoff_11.rst -- sign-off of A0 of the mended RTL, ECO round 2
   ==========================================================================

=============================================
mbx_top sign-off, run 11
=============================================

1 Run
=====

The sign-off command judged A0's database after ECO round 2 (run
``mbx_top_eco_11``) on eight threads (``signoff run signoff/mbx_top.toml
-j 8``, which now reads the second round), with the slice's run
``mbx_slice_signoff_10``. B0's first ECO round and then its sign-off ran
beside it. The own checks of the top ran from the same databases and the
command's parasitics (stages ``a0-check-*``, ``a0-scan-shift-*`` and
``a0-reset-x``).

2 Result
========

The run had reported 29 of its checks when the working period ended, 41
minutes in. Twenty-five passed, three had nothing to judge and one failed.
The DRC and record checks had not reported, so the run gave no verdict.
The lines it had printed are in ``mbx_top_signoff_11.txt``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 406 s
   PASS  electrical   13 of 13 items passed, 401 s
   PASS  routing      6 of 6 items passed, 1274 s
   PASS  lvs          7 of 7 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 2248 s
   FAIL  ir           1 of 2 items passed, 1481 s
           fail drop/VDD: 2.0457 % (at most 2), 14.3 mV at hold21153 (295.353, 314.01)

VSS passed. The VDD drop exceeds the top's 2.0% share by 0.3 mV. The 74
points over the limit all lie in the top row of the north margin (y =
314.01 um) between x = 290.1 and 300.3 um, above slice 2. A count of the
hold buffers in the command's voltage report gives 1,610 in the north
margin and 1,613 in the south margin, 342 of them in the north margin
between x = 280 and 320 um. They hold the core-port inputs against the
500 ps input budget. Release 1.0's A0 read 1.60% (run ``release_1_0``).

3 Own checks
============

.. code-block:: text

   FLAT TIMING PASS func slow: setup 5.6 ps, hold 27.3 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 368.7 ps, hold 5.8 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 869.2 ps, hold 44.6 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1008.7 ps, hold 10.9 ps (top parasitics extracted)
   CLOCK INSERTION FAIL func slow: insertion 472.8 to 573.4 ps, skew 100.6 ps, 47367 sinks (top parasitics extracted): skew 100.6 ps over 100 ps
   CLOCK INSERTION PASS func fast: insertion 310.3 to 383.9 ps, skew 73.6 ps, 47367 sinks (top parasitics extracted)
     top flop                 8095    472.8    532.4    562.9     90.1
     latest slice clock pin u_slice5/core_clk at 363.9 ps, over the budget
   SLVT PASS: 2 level(s) within 35%   (top 1.8% of 43152 standard cells)
   UTILIZATION PASS
   SPARES PASS   (48 clusters, 564 spare cells, 65.0 um2, 0 used)

The scan shift of the top's 17 chains (47,385 flops) and of the slice's
four chains, the slice's spare inventory and the four-state reset check
also passed. The skew misses by 0.6 ps. It is set by the top's earliest
flop (472.8 ps) and a slice's latest sink (573.4 ps), and the top's own
flops span 90.1 ps by themselves, so the top's span sits about 0.6 ps too
early. The round-2 tap trim left its centre at 518.9 ps, 4 ps under its
target of 522.9 ps, since the trim can only take delay buffers out.

4 Open
======

Both misses are listed in ``signoff/pending``. No fix has been tried.
The DRC and record checks of this database, the comparison of B0's kept
pins with A0's, and the bad-input runs of the own checks were not run.
