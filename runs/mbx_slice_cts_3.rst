..
   ==========================================================================
   mbx_slice_cts_3.rst -- slice clock tree with larger sink clusters
   ==========================================================================

=================================
mbx_slice clock tree, third run
=================================

1 Run
=====

The second run's tree gave each gated clock net a root buffer and two
leaves, all BUFx12f. This run set the sink clusters to 30 sinks within
25 um, with BUFx6f as the cluster buffer and BUFx12f at the root, through
``CTS_ARGS``. The placed database and the rest of the flow were those of
the second run.

2 Result
========

The builder took the cluster settings but still built each gated net as a
root and two branches of BUFx12f, since the branches belong to its H-tree
and not to the sink clusters. Only 100 cluster buffers became BUFx6f, and
skew grew.

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 30 and with maximum cluster diameter of 25.0 um.
   [INFO CTS-0018]     Created 3 clock buffers.
   FIGURE insertion_slow_ps min 212.3 mean 253.1 max 289.0 skew 76.7 sinks 4903

The clock buffers by master were 1,057 BUFx12f, 100 BUFx6f and 76 BUFx8,
and 383 of them drive only two loads.

3 Decision
==========

The cluster settings were taken out again, and the tree was rebuilt with
the second run's settings, which remain the flow's. Shrinking the gated
nets' trees needs another structure (for example gates sized to drive their
registers directly, with the gated nets left out of the builder), which was
not tried.

4 Figures
=========

The figures of the second and third runs are given in the following table.

======================== ============= =============
Figure                   Run 2         Run 3
======================== ============= =============
Setup WNS (ps)           -53.9         -63.5
Setup TNS (ps)           -286          -411
Hold WNS (ps)            +3.6          +5.2
Insertion, SS mean (ps)  246.5         253.1
Insertion, SS max (ps)   266.1         289.0
Skew, SS (ps)            56.7          76.7
Clock buffers (um2)      319.0         305.3
Cell area (um2)          7,271         7,277
Utilization              57.1%         57.1%
Instances                24,566        24,805
======================== ============= =============

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
