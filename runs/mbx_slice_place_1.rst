..
   ==========================================================================
   mbx_slice_place_1.rst -- first full-size placement of the slice
   ==========================================================================

=================================
mbx_slice placement, first run
=================================

1 Run
=====

The slice was synthesized from the full RTL (``LOCAL_LINES`` = 128) and
taken through floorplan, global and detailed placement with
``make slice-place`` on four threads. The outline was 112.32 um square with
a one-row core margin, and the port budgets gave every link and command input
1000 ps outside the slice. Timing was read on the placed database at the slow
corner with ideal clocks, scan flops, clock gates, 5% derates on cells and
nets, 10% on the SRAM macros and the 40/10 ps uncertainties.

2 Result
========

Setup failed by 72 ps. The worst paths all start at inputs of the slice.

.. code-block:: text

   Startpoint: hupd_credit (input port clocked by core_clk)
   Endpoint: u_home/credits_q[2]$_SDFF_PN1_
        1000.0 1000.0 v input external delay
     3   28.1 1107.5 v u_home/_665_/CON (FAx1_ASAP7_75t_SL)
     1   57.5 1223.5 v u_home/_654_/Y (XNOR2x2_ASAP7_75t_R)
                -72.3   slack (VIOLATED)

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_line_pipe/update_drop$_SDFF_PN0_
     8   33.6 1035.6 ^ input27/Y (BUFx8_ASAP7_75t_L)
    13   51.5 1158.9 ^ place3231/Y (BUFx2_ASAP7_75t_L)
                -47.2   slack (VIOLATED)

   u_xupd_rx/u_fifo/count_q[0]$_SDFFE_PN0P_/D      -31.6 (VIOLATED)   from xupd_valid
   busy_q$_SDFF_PN0_/D                              -4.4 (VIOLATED)   from slice_id[1]

Register-to-register paths passed with 13 ps to spare, and every output met
its budget (``xreq_valid`` with 35 ps).

3 Diagnosis
===========

The budgets assumed that every link and command input enters a register at
the slice edge. Six inputs do not. The credits enter the sender's credit
counter in the cycle they arrive (five levels with a full adder), the link
valids enter the receive FIFO's count and write pointer, ``slice_id`` enters
the command target compare, and ``core_rst_n`` is the synchronous reset term
of every register, with a fan-out of about 5,000. The interface specification
says that every slice input except ``slice_id``, ``scan_en`` and ``scan_in``
goes straight to a flip-flop, so these paths differ from it.

At 53.2% after placement the outline also left too little room below the 55%
limit for the clock tree, hold buffers and repair.

4 Fix
=====

The six control inputs (``hreq_valid``, ``xupd_valid``, ``xreq_credit``,
``hupd_credit``, ``slice_id``, ``core_rst_n``) now get 750 ps outside and
500 ps inside. The link data and command buses keep 1000 ps. The outline grew
to 113.40 um with a core of 418 rows, which puts the floorplan at 52%.

5 Figures
=========

The figures of this run and of the next, which carries the fix, are given in
the following table.

======================== =========== ===========
Figure                   This run    Next run
======================== =========== ===========
Outline (um)             112.32      113.40
Setup WNS (ps)           -72.3       -25.2
Setup TNS (ps)           -8,999      -1,802
Hold WNS, ideal (ps)     -3.0        -2.5
Overflowed tiles (GPL)   0.16%       0.18%
Cell area (um2)          6,653       6,655
Utilization              53.2%       52.2%
Instances                20,833      20,936
======================== =========== ===========

Hold is read before the clock tree and is not repaired at this stage. No
routing was run, so there is no DRC figure. The SRAM views are typical-only,
so every figure here is an estimate.
