..
   ==========================================================================
   mbx_slice_place_5.rst -- slice placement with registered inputs and chains
   ==========================================================================

=================================
mbx_slice placement, fifth run
=================================

1 Run
=====

The RTL of 13:10 UTC registers ``core_rst_n`` and the returned credits at
the slice edge and counts the receive FIFOs in a thermometer code. The flow
now stitches the four scan chains after global placement. The run was made
with ``make -f flow/flow.mk slice-place-repair NUM_CORES=8``, which adds
setup repair on the placed database, and both databases were read with the
budgets of the fourth run.

2 Result
========

The input paths of the fourth run meet their budgets, and the worst path is
now between registers. It leaves the slice's command register and ends in
the tag valid flops through the line pipeline's command select and the tag
compare, 19 cells deep.

.. code-block:: text

   Failing endpoints by startpoint at the slow corner:
     register in pending_op_q[1]$_DFF_P_                  131
     port scan_en                                          90
     port slice_id[1]                                       3

   Startpoint: pending_op_q[1]$_DFF_P_
   Endpoint: u_tags/g_set[20].valid_q[1]$_SDFF_PN0_
       14    7.7   85.9   74.1  246.5 v _202_/Y (AND3x1_ASAP7_75t_R)
       53   53.4   79.7   68.9  477.3 ^ place2623/Y (BUFx10_ASAP7_75t_L)
       32   44.9  118.8   72.0 1186.0 ^ u_tags/place2480/Y (BUFx5_ASAP7_75t_L)
                               -55.8   slack (VIOLATED)

Setup repair on the placed database resized 18 cells (17 by threshold
voltage) and added four hold buffers at the SRAM write data, after which no
endpoint failed (worst +4.0 ps in the repair log). The command path is a
depth cause in the RTL, and the RTL of the next run gives the line
pipeline's command request a flop of its own.

The chains hold 1,224 to 1,225 flops each. The wire between successive
flops is 1.7 um on average, and the longest link is the 42 um from a test
pin to the start of the westernmost chain. The floorplan check and the
early sign-off check passed on the placed database.

3 Placement checks
==================

The checks after global placement were each run once on a copy of this
run's global placement with one planted fault, and each stopped the flow,
as the following lines show.

.. code-block:: text

   clean:           [INFO FLW-0933] Placement checks passed: supplies, 6 macros, timing setup and 3 SDC files.
   unmatched name:  [WARNING FLW-0931] unmatched.sdc: get_ports rsp_valx matches nothing.
   clock only:      [WARNING FLW-0931] check_setup reports problems, see .../3_check_setup.rpt.
   macro moved:     [WARNING FLW-0931] Macro u_home/u_masks/u_macro is not fixed (PLACED).
                    [WARNING FLW-0931] Macro u_home/u_masks/u_macro overlaps row ROW_73_2.
   supply open:     [WARNING FLW-0932] Supply pin scan_in0_buffer/VDD has no net.
                    [ERROR FLW-0930] Placement checks failed: 1 findings.

An unmatched bus pattern (``rsp_dat[*]``) is refused by ``get_ports`` itself
(an error, ``stoi``), so ``read_sdc`` stops the flow before the check.

4 Figures
=========

The figures before and after the RTL change, and after setup repair, are
given in the following table.

======================== =========== =========== ===========
Figure                   Run 4       Run 5       Run 5,
                                                 repaired
======================== =========== =========== ===========
Setup WNS (ps)           -124.1      -55.8       0.0
Setup TNS (ps)           -36,746     -7,177      0
Hold WNS, ideal (ps)     -5.4        -0.7        +0.7
Global route overflow    0           0           0
Cell area (um2)          6,759       6,768       6,768
Instances                21,588      21,457      21,460
======================== =========== =========== ===========

The SRAM views are typical-only, so every figure here is an estimate.
