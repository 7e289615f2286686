..
   ==========================================================================
   mbx_slice_place_8.rst -- slice placement with the link valids registered
   ==========================================================================

=================================
mbx_slice placement, eighth run
=================================

1 Run
=====

The RTL of 13:58 UTC takes the link valids into a flop of the receive
FIFO instead of the enables of its entry clock gates, which failed by up to
86 ps after the first clock tree. The slice was placed and repaired with
``make -f flow/flow.mk slice-abstract NUM_CORES=8``, which also wrote the
views for the top from the repaired database.

2 Result
========

Every register and every input other than ``scan_en`` meets timing at
placement. ``scan_en`` failed on 2,000 endpoints, more than in any earlier
run, through a tree that the resizer built with a 160 ps stage.

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_tags/g_set[10].g_way[0].tag_q[3]$_DFF_P_
                         850.0  850.0 v input external delay
        6   12.2   34.3  160.3 1059.0 v place3302/Y (BUFx6f_ASAP7_75t_L)
                                -76.6   slack (VIOLATED)

The resizer builds the ``scan_en`` tree for slew and capacitance only, so
its delay differs from run to run (-1.9 ps in the seventh run). Setup
repair on the placed database, which resized 101 cells and added 13
buffers, closes it with 14.8 ps to spare in the repair log, and the views
and the figures for the top come from that database. The CI path does not
depend on it, since the early sign-off check and the floorplan check judge
no slack.

The link ends are given in the following table (repaired database, slow
corner, worst bit of each group).

========================================== ===========
Path                                       Slack (ps)
========================================== ===========
``xreq_flit`` register to pin              +36.0
``hupd_flit`` register to pin              +25.4
``hreq_credit`` register to pin            +60.3
``cmd_ready`` register to pin              +46.5
``hreq_valid`` pin to FIFO register        +81.8
``xupd_valid`` pin to FIFO register        +62.0
``hupd_credit`` pin to credit register     +81.1
``slice_id`` pin to its register           +142.1
``core_rst_n`` pin to reset register       +147.0
========================================== ===========

The floorplan check passed with chains of 1,225 and 1,226 flops, and the
early sign-off check passed on the placed database.

3 Figures
=========

The figures of the sixth and eighth runs are given in the following table.

======================== =========== =========== =========== ===========
Figure                   Run 6       Run 6,      Run 8       Run 8,
                                     repaired                repaired
======================== =========== =========== =========== ===========
Setup WNS (ps)           -45.6       -4.3        -76.6       0.0
Setup TNS (ps)           -5,881      -4.3        -73,063     0
Hold WNS, ideal (ps)     -0.9        +0.7        -1.7        +0.5
Global route overflow    0           0           0           0
Cell area (um2)          6,768       6,769       6,781       6,786
Utilization              53.1%       53.1%       53.2%       53.3%
Instances                21,484      21,489      21,456      21,482
======================== =========== =========== =========== ===========

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
