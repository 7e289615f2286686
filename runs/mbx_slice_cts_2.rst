..
   ==========================================================================
   mbx_slice_cts_2.rst -- clock tree with LVT gates and 6 ps margin
   ==========================================================================

=================================
mbx_slice clock tree, second run
=================================

1 Run
=====

The tree was built again on the placed database of the first clock tree
run (``mbx_slice_place_7``). Before the tree, every clock gate was swapped
to the LVT ICGx2, and hold was repaired to 6 ps beyond the uncertainty
instead of 20 ps. Everything else was as in the first run.

2 Result
========

Hold repair now takes 94 um2 instead of 450 um2, and the insertion fell by
18 ps. The slice is still over its utilization limit, and the clock tree
itself is now the largest addition.

.. code-block:: text

   [INFO FLW-0950] Clock gates: 330 swapped to ICGx2_ASAP7_75t_L.
   [INFO RSZ-0046] Found 1298 endpoints with hold violations.
   FIGURE insertion_slow_ps min 209.4 mean 246.5 max 266.1 skew 56.7 sinks 4903
   FIGURE insertion_fast_ps min 122.0 mean 143.3 max 159.1 skew 37.1 sinks 4903

The cells that the tree and the repairs added are counted in the following
table.

======================== ========= ===========
Added cells              Count     Area (um2)
======================== ========= ===========
Clock buffers            1,241     319.0
Dummy loads              476       69.9
Delay buffers            43        11.3
Hold buffers             1,283     93.5
Clock gate upsizing      330       4.8
======================== ========= ===========

3 Diagnosis
===========

Each of the 330 gated clock nets holds about 15 registers within a few
microns. The builder clustered their sinks by the buffer's capacitance,
which gave each net a root buffer and two leaves of six or seven sinks,
all of them BUFx12f. That accounts for about 1,000 of the 1,241 clock
buffers.

The insertion at SS includes the port driver, 29 to 36 ps of
``BUFx4_ASAP7_75t_R`` that the constraints place on every input. Without
it the mean is about 214 ps, within the slice's 220 ps, and the latest
register is at about 233 ps.

The link valids into the receive FIFOs' clock gates still fail, by 54 ps
after repair. That cause lies in the RTL.

4 Fix
=====

The next run sets the sink clusters to 30 sinks within 25 um, with BUFx6f
as the cluster buffer and BUFx12f at the root.

5 Figures
=========

The figures of both clock tree runs are given in the following table.

======================== ============= =============
Figure                   Run 1         Run 2
======================== ============= =============
Setup WNS (ps)           -85.8         -53.9
Setup TNS (ps)           -1,084        -286
Hold WNS (ps)            -2.0          +3.6
Insertion, SS mean (ps)  264.7         246.5
Insertion, SS max (ps)   295.6         266.1
Skew, SS (ps)            71.3          56.7
Cell area (um2)          7,636         7,271
Utilization              60.0%         57.1%
Instances                29,517        24,566
Global route overflow    0             0
======================== ============= =============

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
