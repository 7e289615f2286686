..
   ==========================================================================
   mbx_slice_cts_10.rst -- scan_en leaf nets cut after the tree
   ==========================================================================

================================
mbx_slice clock tree, tenth run
================================

1 Cause
=======

In runs ``mbx_slice_cts_9`` and ``mbx_slice_route_1`` setup was met after
the tree but missed by 30 ps at global route and after routing, on 171
``scan_en`` endpoints. The ``scan_en`` tree from placement repair has leaf
nets of up to 78 scan enables spread over 30 to 68 um. The placement
estimate gives their far pins 23 ps of wire and 5 to 25 ps of slack, and
the global routes on M2 and M3 give them 68 ps and 206 ps of slew, so the
repair after the tree never saw them and the repair at global route could
not recover them.

2 Fix
=====

``post_cts.tcl`` now walks the ``scan_en`` buffer tree before the repair
and cuts every leaf net of more than 16 enables into compact groups by the
same bisection as the clock gates, each group behind its own BUFx6f at its
centre. The repair after the tree and the later stages are unchanged.

.. code-block:: text

   [INFO FLW-0955] scan_en: 339 leaf buffers added.
   [INFO RSZ-0094] Found 744 endpoints with setup violations.
       final |       0 |      12 |        0 |      0 |     0 |    +0.0% |   13.902 |        0.0 |        0.0 |      0 | u_watch/g_setting\[70\].u_gate/u_icg/SE

The run used the placement of run ``mbx_slice_cts_9`` in a copy
(``FLOW_VARIANT`` cts13, the new ``post_cts.tcl`` given on the make command
line) through ``do-cts`` and ``do-grt``, and was read with ``make -f
flow/flow.mk slice-cts-report``. Once the script was in the flow, ``make
-f flow/flow.mk slice-grt NUM_CORES=4`` (376 s) rebuilt the tree and the
global route in the flow's own folder from the same placement, and gave
the same ``4_cts.odb`` and ``5_1_grt.odb``, byte for byte.

3 Result
========

Global route now meets setup after its own repair, which started from
93 failing endpoints instead of 733.

.. code-block:: text

   [INFO RSZ-0094] Found 93 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -35.056 |      -60.3 |     -975.7 |     93 | u_tags/g_set\[26\].valid_q\[1\]$_SDFF_PN0_/D
       final |       0 |       9 |        0 |      0 |     0 |    +0.0% |    0.066 |        0.0 |        0.0 |      0 | u_core_port/u_store_buffer/u_head_gate/u_icg/SE
   wns max 0.00
   tns max 0.00

The figures of both runs are given in the following table.

======================== =========== =========== =========== ===========
Figure                   Run 9       Run 9       This run    This run
                         tree        global      tree        global
                                     route                   route
======================== =========== =========== =========== ===========
Setup WNS, SS (ps)       0.0         -30.0       0.0         0.0
Setup TNS (ps)           0           -1,429      0           0
Hold WNS (ps)            +6.2        +6.0        +6.2        +6.0
Insertion, SS mean (ps)  207.4                   207.4
Skew, SS (ps)            35.8                    35.8
Cell area (um2)          6,905       6,910       6,954       6,957
Utilization              54.2%       54.3%       54.6%       54.6%
Instances                22,383      22,434      22,722      22,764
Global route usage                   21.35%                  21.58%
Global route overflow                0                       0
======================== =========== =========== =========== ===========

4 Decision
==========

The cut is kept. It costs 49 um2, which takes the slice 0.1 point past
the 54.5% planned after the tree and leaves 0.4 point for routing repair
under the 55% limit. Its 339 BUFx6f could be smaller (BUFx4f would save
about 10 um2), which was not tried. The tree itself is unchanged, and the
``scan_en`` tree would be better built short at placement, where it is
made.

The SRAM views are typical-only, so every figure here is an estimate.
