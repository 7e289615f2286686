..
   ==========================================================================
   mbx_top_place_2.rst -- crossbar region, stopped after global placement
   ==========================================================================

=====================================
mbx_top placement, second run
=====================================

1 Run
=====

The second run kept the netlist, the slice abstract and the die of the first
run (``mbx_top_place_1``). The floorplan script added an inclusive region over
the middle third of the band (163.2 to 326.4 um) and put every cell of
``u_req_xbar`` and ``u_upd_xbar`` in its group, 33,099 cells. Placement
density was 0.60. The run was stopped during the repair after placement,
because it was not converging.

2 Result
========

The crossbars were placed inside the region as intended, but the worst path
after global placement was 2.6 ns short, and the repair after placement
still stood at -1,352 ps after 770 passes.

.. code-block:: text

   corner slow  setup WNS  -2643.8 ps  TNS -2931456.5 ps  hold WNS      3.8 ps
     1   38.0  880.9  350.2 2166.9 ^ u_upd_xbar/g_arbiter[1].u_arbiter/_068_/Y (AOI211x1_ASAP7_75t_R)
     8   53.1  103.0  241.3 2408.2 ^ u_upd_xbar/place13891/Y (BUFx6f_ASAP7_75t_L)
    18   43.4  162.0  126.0 2534.2 ^ u_upd_xbar/place13885/Y (BUFx3_ASAP7_75t_L)

3 Diagnosis
===========

Timing-driven placement inserted 7,177 buffers (``place*``) while it placed.
New cells join no region, so the placer spread them over the empty parts of
the band: 5,398 ended outside the region and 1,307 more than 50 um from it.
Every net through such a buffer left the region and came back, which gave
the 38 fF loads and 0.9 ns slews above.

4 Fix
=====

The next run keeps timing-driven placement but sets ``GPL_KEEP_OVERFLOW`` to
0, so that the placer's resizing only weights the nets and is undone. The
buffers then come from the repair after placement, which puts each one on
its own net's route.

5 Figures
=========

The figures of this run at global placement are given in the following
table, against the first run at the same stage.

======================== =============== ===============
Figure                   First run       This run
======================== =============== ===============
Setup WNS, global (ps)   -388.9          -2,643.8
Setup TNS, global (ps)   -85,142         -2,931,457
Buffers outside region                   5,398 of 7,177
======================== =============== ===============

The run ended before detailed placement, so it has no placed figures, no
global route and no picture.
