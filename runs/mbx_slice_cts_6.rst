..
   ==========================================================================
   mbx_slice_cts_6.rst -- slice clock tree with the gate-ordered chains
   ==========================================================================

=================================
mbx_slice clock tree, sixth run
=================================

1 Run
=====

The tree settings of the fourth and fifth runs were used on the tenth
placement, whose scan chains take each clock gate's registers in turn, with
``make -f flow/flow.mk slice-cts NUM_CORES=8`` and ``make -f flow/flow.mk
slice-cts-report``. This is the flow's current clock tree.

2 Result
========

Hold repair added 818 cells (59.6 um2) against 1,399 (102.0 um2) in the
fifth run. The tree itself came out with more skew, from a few gated
branches that end late.

.. code-block:: text

   [INFO RSZ-0046] Found 874 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 904 hold buffers.
   FIGURE setup_wns_ps -3.7
   FIGURE hold_worst_ps 0.3
   FIGURE insertion_slow_ps min 223.1 mean 265.4 max 308.6 skew 85.4 sinks 4903
   FIGURE insertion_fast_ps min 130.6 mean 154.8 max 180.3 skew 49.6 sinks 4903

The latency of the gated and ungated registers at SS, from the port and
with the driver, is given for the last three runs in the following table.
The chain order does not enter the tree, so the spread between runs comes
from the builder on slightly different placements.

======================== ============= ============= =============
Registers at SS (ps)     Run 4         Run 5         Run 6
======================== ============= ============= =============
Gated, 10% to 90%        232 to 257    251 to 277    249 to 279
Gated, latest            266           286           309
Ungated, median          251           281           267
======================== ============= ============= =============

Setup misses by 3.7 ps from ``scan_en`` into the test enable of
``u_core_port/u_queue/u_head_gate``. The link ends keep little margin after
the tree, since the port delays count from the registers' mean and a link
register's clock is later than the mean.

========================================== ===========
Path                                       Slack (ps)
========================================== ===========
``xreq_flit`` register to pin              +4.1
``hupd_valid`` register to pin             +27.0
``xupd_credit`` register to pin            +19.4
``cmd_ready`` register to pin              +22.3
``xupd_valid`` pin to FIFO register        +10.9
``xreq_credit`` pin to credit register     +18.6
``core_rst_n`` pin to reset register       +21.9
========================================== ===========

The slice is at 57.0% after the tree, over its 55% limit, so routing was
not started.

3 Figures
=========

The figures of the fifth and sixth runs are given in the following table.

======================== ============= =============
Figure                   Run 5         Run 6
======================== ============= =============
Setup WNS (ps)           -2.7          -3.7
Setup TNS (ps)           -2.7          -3.7
Hold WNS (ps)            -2.2          +0.3
Insertion, SS mean (ps)  265.9         265.4
Insertion, SS max (ps)   287.8         308.6
Skew, SS (ps)            65.4          85.4
Hold buffers (um2)       102.0         59.6
Cell area (um2)          7,305         7,261
Utilization              57.4%         57.0%
Instances                24,765        24,141
Global route overflow    0             0
======================== ============= =============

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
