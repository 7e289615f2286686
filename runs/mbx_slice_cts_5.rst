..
   ==========================================================================
   mbx_slice_cts_5.rst -- slice clock tree on the repaired ninth placement
   ==========================================================================

=================================
mbx_slice clock tree, fifth run
=================================

1 Run
=====

The tree of the second and fourth runs was built on the ninth placement,
whose place stage already repairs setup, with ``make -f flow/flow.mk
slice-cts NUM_CORES=8``, and read with ``make -f flow/flow.mk
slice-cts-report``. This is the flow's current clock tree.

2 Result
========

The tree came out 19 ps later on average than on the eighth placement, with
the same settings and nearly the same cells, and the repair after it left
``scan_en`` into one clock gate's test enable short.

.. code-block:: text

   [INFO CTS-0036]  inserted 51 delay buffers
   final |       0 |     205 |        6 |      6 |     2 |    +0.1% |  -13.818 |      -13.8 |      -27.7 |      7 | u_core_port/u_queue/u_head_gate/u_icg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   FIGURE setup_wns_ps -2.7
   FIGURE hold_worst_ps -2.2
   FIGURE insertion_slow_ps min 222.4 mean 265.9 max 287.8 skew 65.4 sinks 4903
   FIGURE insertion_fast_ps min 130.2 mean 155.0 max 169.4 skew 39.3 sinks 4903

Read again from the written database, setup misses by 2.7 ps
(``scan_en`` to ``u_core_port/u_queue/u_head_gate``) and hold by 2.2 ps
(``core_rst_n`` to its edge register). The two readings differ because a
fresh reading picks its own reference register for the port delays.

The insertion and skew of the same tree settings on two placements are
given in the following table, without and with the port driver. The
builder's balancing of 4,535 gated against 368 ungated registers moves the
latest registers by about 20 ps between placements.

======================== ============= =============
Insertion at SS          Run 4         Run 5
======================== ============= =============
Mean, from the port      246.8         265.9
Mean, inside the slice   about 215     about 234
Latest register, inside  about 234     about 256
Skew                     53.2          65.4
======================== ============= =============

The slice's budget of 220 ps inside is met on average in the fourth run
and missed in this one. Utilization is 57.4%, over the 55% limit, as in
the fourth run.

3 Figures
=========

The figures of this run are given in the following table.

======================== ===========
Figure                   Run 5
======================== ===========
Setup WNS (ps)           -2.7
Setup TNS (ps)           -2.7
Hold WNS (ps)            -2.2
Insertion, SS mean (ps)  265.9
Skew, SS (ps)            65.4
Skew, FF (ps)            39.3
Cell area (um2)          7,305
Utilization              57.4%
Instances                24,765
Global route overflow    0
======================== ===========

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run, because the slice is over its utilization limit.
