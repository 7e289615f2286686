..
   ==========================================================================
   mbx_slice_place_2.rst -- slice placement with the control-input budgets
   ==========================================================================

=================================
mbx_slice placement, second run
=================================

1 Run
=====

The second run used the 113.40 um outline and the split input budgets of the
first run's fix, with the same flow and reading of timing.

2 Result
========

The worst setup slack is -25 ps, on a register-to-register path of the line
pipeline. Every input and output path now meets its budget.

.. code-block:: text

   Startpoint: u_data_banks/g_bank[3].u_sram/u_macro
   Endpoint: u_watch/_10054_ (rising edge-triggered flip-flop clocked by core_clk)
     2  239.8  239.8 v u_data_banks/g_bank[3].u_sram/u_macro/rd_out[7] (fakeram_256x64)
     1   63.2  381.9 v u_data_banks/_543_/Y (AO221x1_ASAP7_75t_R)
     2   65.9  504.0 v u_line_pipe/_1683_/SN (HAxp5_ASAP7_75t_R)
     1   86.2  973.9 v u_line_pipe/_1483_/Y (AO221x1_ASAP7_75t_R)
     8   49.4 1073.2 ^ u_line_pipe/_1485_/Y (NOR2x2_ASAP7_75t_R)
     1   21.7 1192.4 ^ u_watch/_09908_/Y (AOI21x1_ASAP7_75t_R)
               -25.2   slack (VIOLATED)

The path leaves a data bank in stage 12 and ends in the watch state of
stage 13. It takes the macro's 240 ps clock-to-output (with the 10% derate),
two levels of bank select in ``mbx_data_banks``, twelve levels of masked
compare and disarm in ``mbx_line_pipe`` and two levels of state update in
``mbx_watch``, 16 levels of logic and two buffers in all. Wire is a small part of it, so the floorplan
is not the cause. The timing repair after the clock tree is expected to close
25 ps. If it does not, the compare of stage 13 is the place to cut.

The floorplan check passed on the placed database.

.. code-block:: text

   utilization 52.2% of the 12737 um2 core (target 52%, limit 55%)
   south edge, west to east: xupd 6.5-26.0, xreq 26.2-45.7, cmd 45.9-55.7,
   test 57.7-60.5, hreq 60.8-80.2, hupd 80.5-101.8
   4725 of 4725 flops are scan flops
   FLOORPLAN CHECK PASSED

3 Figures
=========

The figures are given in the following table.

======================== ===========
Figure                   Value
======================== ===========
Setup WNS (ps)           -25.2
Setup TNS (ps)           -1,802
Hold WNS, ideal (ps)     -2.5
Overflowed tiles (GPL)   0.18%
Cell area (um2)          6,655
Utilization              52.2%
Instances                20,936
======================== ===========

The hold misses are the SRAM write-data pins, which need about 50 ps of hold
and get their buffers after the clock tree. No routing was run. The SRAM
views are typical-only, so every figure here is an estimate.
