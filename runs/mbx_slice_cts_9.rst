..
   ==========================================================================
   mbx_slice_cts_9.rst -- the flow's clock tree and global route
   ==========================================================================

================================
mbx_slice clock tree, ninth run
================================

1 Run
=====

The tree of the seventh run (gates split and sized, gated nets left out of
the builder, 8 gates within 25 um on a macro-level buffer, no dummy loads)
and the 10 ps setup margin after it were put into the flow and run from the
RTL of 14:59 UTC, which synthesized and placed the slice again, with
``make -f flow/flow.mk slice-cts NUM_CORES=8`` (402 s from synthesis). The
database was read with ``make -f flow/flow.mk slice-cts-report`` and taken
through global route with ``make -f flow/flow.mk slice-grt NUM_CORES=8``
(340 s).

2 Clock tree
============

Setup and hold are met after the tree, read afresh from the written
database.

.. code-block:: text

   [INFO FLW-0951] Clock gates: 106 copies added for groups of up to 14 flops.
   [INFO FLW-0952] Clock gates: 436 sized in LVT (ICGx3 175 ICGx5 147 ICGx4 114).
   [INFO CTS-0018]     Created 70 clock buffers.
   [INFO CTS-0018]     Created 27 clock buffers.
   [INFO RSZ-0032] Inserted 695 hold buffers.
   FIGURE setup_wns_ps 0.0
   FIGURE hold_worst_ps 6.2
   FIGURE insertion_slow_ps min 189.1 mean 207.4 max 224.9 skew 35.8 sinks 4903
   FIGURE insertion_fast_ps min 108.1 mean 119.0 max 129.1 skew 21.0 sinks 4903

A gated flop's clock passes the port driver, four buffers and its gate.

.. code-block:: text

   36.5   36.5 ^ core_clk (in)
   33.9   70.4 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   39.1  109.4 ^ clkbuf_2_2_0_core_clk/Y (BUFx8_ASAP7_75t_L)
   37.8  147.3 ^ clkbuf_3_4__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
   38.8  186.1 ^ clkbuf_leaf_10_core_clk/Y (BUFx12f_ASAP7_75t_L)
   42.3  228.4 ^ u_line_pipe/u_p1_gate/u_icg_part5/GCLK (ICGx5_ASAP7_75t_L)
    0.2  228.7 ^ u_line_pipe/setting_write_word[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

The port driver (``BUFx4_ASAP7_75t_R`` from the constraints) takes 36.5 ps
of it at SS, so the slice's own insertion is about 171 ps on average and
188 ps at the latest flop, against its budget of 220 ps. The SRAM clock
pins are at 162 to 193 ps at SS.

The cells that the tree and the repairs added to the placed slice are
counted in the following table, against the sixth run.

======================== =========== ===========
Added cells (um2)        Run 6       This run
======================== =========== ===========
Clock buffers            322.1       25.4
Dummy loads              66.9        0
Delay buffers            7.1         0.5
Clock gates, growth      4.8         46.5
Hold buffers             59.6        49.4
Other repairs            16.4        1.5
Total added              476.9       123.3
======================== =========== ===========

3 Global route
==============

Global route found no overflow, with 21.4% of the resources in use. The
repair at global route left setup 10 ps short in its own reading, and the
stage's report shows 30 ps short, all on ``scan_en``.

.. code-block:: text

   Total          1277022        272663           21.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 198643 um
   [INFO RSZ-0094] Found 733 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.699 |     -115.8 |    -9486.5 |    733 | u_tags/g_set\[10\].g_way\[1\].tag_q\[5\]$_DFF_P_/SE
    final |       1 |      81 |        6 |      3 |     0 |    +0.0% |  -10.386 |      -10.4 |     -131.9 |     34 | u_core_port/load_bank\[1\]$_DFF_P_/SE
   [INFO RSZ-0032] Inserted 43 hold buffers.
   wns max -29.97
   tns max -1429.04

The ``scan_en`` tree comes from placement repair, which sees it with the
platform's average signal wire. One of its buffers drives 60 scan enables,
whose net reads 23 ps and 103 ps of slew after the tree and 68 ps and
206 ps of slew with the global routes on M2 and M3, as the following
lines show for the same endpoint.

.. code-block:: text

   after the tree
     60   72.2   82.4   55.2 1261.5 v place3364/Y (BUFx10_ASAP7_75t_L)
                103.5   23.0 1284.5 v u_watch/_10018_/SE (SDFHx1_ASAP7_75t_R)
                      -82.0 1309.1   library setup time
                              24.6   slack (MET)
   global route
     60   79.30   70.56   28.14 1260.57 v place3364/Y (BUFx12f_ASAP7_75t_L)
                 205.73   67.67 1328.24 v u_watch/_10018_/SE (SDFHx1_ASAP7_75t_R)
                        -97.98 1298.27   library setup time
                                -29.97   slack (VIOLATED)

4 Figures
=========

The figures of the placement, the tree and the global route of this run
are given in the following table, with the sixth run's tree for
comparison.

======================== =========== =========== =========== ===========
Figure                   Run 6       Placed      Clock tree  Global
                         tree                                route
======================== =========== =========== =========== ===========
Setup WNS (ps)           -3.7        0.0         0.0         -30.0
Setup TNS (ps)           -3.7        0           0           -1,429
Hold WNS (ps)            +0.3        -0.2, ideal +6.2        +6.0
Insertion, SS mean (ps)  265.4       ideal       207.4
Insertion, SS max (ps)   308.6       ideal       224.9
Skew, SS (ps)            85.4        ideal       35.8
Skew, FF (ps)            49.6        ideal       21.0
Cell area (um2)          7,261       6,781       6,905       6,910
Utilization              57.0%       53.2%       54.2%       54.3%
Instances                24,141      21,482      22,383      22,434
Global route overflow    0           0           0           0
======================== =========== =========== =========== ===========

The utilization after the tree is 54.2%, against about 54.5% that leaves
room for repair during routing, and 55% for the routed slice. The hold
figure at global route is the repair's last reading. The ``scan_en``
tree is the open item before sign-off timing, and its cause lies in
placement repair, not in the clock tree.

The SRAM views are typical-only, so every figure here is an estimate.
