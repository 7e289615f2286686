..
   ==========================================================================
   mbx_slice_cts_4.rst -- slice clock tree on the eighth placement
   ==========================================================================

=================================
mbx_slice clock tree, fourth run
=================================

1 Run
=====

The tree of the second run (LVT ICGx2 gates, LVT buffers up to BUFx12f,
6 ps hold margin) was built on the eighth placement, whose RTL takes the
link valids into flops, with ``make -f flow/flow.mk slice-cts
NUM_CORES=8``, and read with ``make -f flow/flow.mk slice-cts-report``.

2 Result
========

Setup and hold are met after repair, within a few picoseconds in a fresh
reading, and the insertion is that of the second run.

.. code-block:: text

   final |       0 |     214 |       17 |      8 |     0 |    +0.1% |    0.199 |        0.0 |        0.0 |      0 | u_watch/g_setting\[8\].u_gate/u_icg/SE
   [INFO RSZ-0046] Found 1137 endpoints with hold violations.
   FIGURE setup_wns_ps -3.7
   FIGURE hold_worst_ps 5.9
   FIGURE insertion_slow_ps min 213.2 mean 246.8 max 266.4 skew 53.2 sinks 4903
   FIGURE insertion_fast_ps min 124.3 mean 143.4 max 154.3 skew 30.0 sinks 4903

The repair closed setup to +0.2 ps. Read again from the written database,
42 ``scan_en`` endpoints and two link inputs miss by up to 3.7 ps.

The insertion at SS counts from the ``core_clk`` port and includes the
``BUFx4_ASAP7_75t_R`` driver that the constraints place on it (about
32 ps), so the slice's own share is about 215 ps on average and 234 ps at
the latest register, against its budget of 220 ps. The skew among the
slice's registers is 53 ps at SS and 30 ps at FF.

The slice is over its utilization limit. The tree and the repairs added
504 um2 to the placed 6,781 um2, as the following table shows, and the
routed A0 slice is held to 55%.

======================== ========= ===========
Added cells              Count     Area (um2)
======================== ========= ===========
Clock buffers            1,241     321.1
Dummy loads              479       71.7
Delay buffers            40        10.5
Hold buffers             1,131     82.4
Clock gate upsizing      330       4.8
======================== ========= ===========

3 Decision
==========

Routing was not started. At 57.2% after the tree the slice cannot be held
to 55% after routing in this outline. The core would have to grow to about
13,250 um2 (an outline of about 115.7 um) to stay within 55% at this
stage, or the logic would have to shrink. ``LOCAL_LINES`` of 64, which the
specification accepts, removes about 1,300 flops. Either change moves the
floorplan of the top, so it is left to the plan.

4 Figures
=========

The figures of the eighth placement and of this run are given in the
following table.

======================== ============= =============
Figure                   Placed,       Clock tree
                         repaired
======================== ============= =============
Setup WNS (ps)           0.0           -3.7
Setup TNS (ps)           0             -66
Hold WNS (ps)            +0.5, ideal   +5.9
Insertion, SS mean (ps)  ideal         246.8
Insertion, SS max (ps)   ideal         266.4
Skew, SS (ps)            ideal         53.2
Cell area (um2)          6,786         7,285
Utilization              53.3%         57.2%
Instances                21,482        24,456
Global route overflow    0             0
======================== ============= =============

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
