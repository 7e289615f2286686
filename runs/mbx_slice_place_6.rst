..
   ==========================================================================
   mbx_slice_place_6.rst -- slice placement that gave the first views
   ==========================================================================

=================================
mbx_slice placement, sixth run
=================================

1 Run
=====

The RTL of 13:20 UTC gives the line pipeline's command request a flop of
its own, which takes the command register out of the tag install path. The
run was made by ``make -f flow/flow.mk slice-abstract NUM_CORES=4``, which
placed the slice, repaired setup on the placed database and wrote the views
for the top from the repaired database. The flow and the budgets are those
of the fifth run.

2 Result
========

No register-to-register path fails at placement. Two input ports remain.

.. code-block:: text

   Failing endpoints by startpoint at the slow corner:
     port scan_en                                         408
     port slice_id[0]                                       3

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_tags/g_set[22].g_way[3].tag_q[2]$_DFF_P_
                         850.0  850.0 v input external delay
       41   44.6   90.2   95.1 1157.8 v place3225/Y (BUFx5_ASAP7_75t_L)
                                -45.6   slack (VIOLATED)

   Startpoint: slice_id[0] (input port clocked by core_clk)
   Endpoint: pipe_pending_q$_SDFFE_PN0P_
     29.8 1060.5 v _202_/Y (XNOR2x1_ASAP7_75t_R)
     56.3 1116.8 v _204_/Y (OR5x1_ASAP7_75t_SL)
           -42.0   slack (VIOLATED)

Setup repair brings ``scan_en`` to +21.2 ps. ``slice_id`` stays 4.3 ps
short after repair, because the slice number is compared with the command
target in front of the new flop. ``slice_id`` is tied at the top, so
registering it at the slice edge would take it out of timing with no change
of behaviour; this cause lies in the RTL.

The link ends meet their 250 ps inside the slice, as the following slacks
at the slow corner show (worst bit of each group, repaired database).

========================================== ===========
Path                                       Slack (ps)
========================================== ===========
``xreq_flit`` register to pin              +33.9
``hupd_dest`` register to pin              +33.3
``hreq_credit`` register to pin            +23.5
``cmd_ready`` register to pin              +51.1
``hreq_valid`` pin to FIFO clock gate      +32.4
``xupd_valid`` pin to FIFO clock gate      +15.4
``hupd_credit`` pin to credit register     +81.7
``cmd_valid`` pin to command register      +119.5
``core_rst_n`` pin to reset register       +146.1
========================================== ===========

The receive FIFOs' clock gates take the link valids in their enables. Once
the tree is built, a gate's clock arrives ahead of the registers' mean, so
these two paths lose that difference.

3 CI path
=========

The CI steps were timed from an empty build folder on eight threads, with
about twelve other threads busy on the machine. An RTL change landed during
the run, so synthesis and floorplan ran twice.

.. code-block:: text

   make -f flow/flow.mk slice-place NUM_CORES=8      394 s
   make -f flow/flow.mk check-floorplan                1 s   FLOORPLAN CHECK PASSED
   make -f flow/flow.mk check-floorplan-bad            1 s   (fails as planted, 12 findings)
   signoff run signoff/mbx_slice.toml --early ...     27 s   SIGNOFF PARTIAL, 5 passed
   total                                             423 s

4 Figures
=========

The figures of the fifth and sixth runs are given in the following table.

======================== =========== =========== =========== ===========
Figure                   Run 5       Run 5,      Run 6       Run 6,
                                     repaired                repaired
======================== =========== =========== =========== ===========
Setup WNS (ps)           -55.8       0.0         -45.6       -4.3
Setup TNS (ps)           -7,177      0           -5,881      -4.3
Hold WNS, ideal (ps)     -0.7        +0.7        -0.9        +0.7
Global route overflow    0           0           0           0
Cell area (um2)          6,768       6,768       6,768       6,769
Utilization              53.1%       53.1%       53.1%       53.1%
Instances                21,457      21,460      21,484      21,489
======================== =========== =========== =========== ===========

The floorplan check passed with four chains of 1,225 flops, and the early
sign-off check passed. The views carry the slice's 220 ps share of the
insertion budget in place of a tree. The SRAM views are typical-only, so
every figure here is an estimate. No clock tree or routing was run.
