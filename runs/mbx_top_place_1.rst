..
   ==========================================================================
   mbx_top_place_1.rst -- first placement of the top with eight slices
   ==========================================================================

=================================
mbx_top placement, first run
=================================

1 Run
=====

The top was synthesized with the slice as a black box and taken through
floorplan, global and detailed placement with ``make top-place`` on four
threads. The slices were the provisional abstract (113.40 um square, pins as
in the slice's pin plan, registers at the slice edge). The floorplan script
derived the die from the slice outline: 505.624 x 314.550 um, channels of
10.008 um, a band of 75.87 um and margins of 5.94 um north and south. Timing
was read on the placed database at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the 40/10 ps uncertainties.

Synthesis gave 34,767 cells of the top's own logic against the 18,000
planned, under the ceiling of 36,000. Of these, 7,972 are flops, most of
them in the crossbars' input FIFOs and output registers.

2 Result
========

Global placement left the worst path 389 ps short. Repair after placement
brought it to -3.6 ps, with 4,465 SLVT and 9,138 LVT cells swapped in.

.. code-block:: text

   Startpoint: u_req_xbar/g_input[2].u_rx/u_fifo/head[60]$_DFF_P_
   Endpoint: u_req_xbar/g_output[7].u_tx/out_flit[79]$_DFF_P_
     2    1.9   45.9   86.7   86.7 v .../g_input[2].u_rx/u_fifo/head[60]$_DFF_P_/QN
     2    3.3   31.7   29.6  371.4 v .../g_input[2].u_rx/_164_/Y (XNOR2x1_ASAP7_75t_SL)
     2    2.7   30.9   67.0  652.5 v .../g_arbiter[7].u_arbiter/_072_/Y (OA211x2_ASAP7_75t_R)
     2   15.0   25.8   32.5  864.9 v place16918/Y (BUFx6f_ASAP7_75t_L)
     1    0.8   32.9   58.3 1176.4 v .../g_output[7].u_tx/_266_/Y (XNOR2x1_ASAP7_75t_SL)
                             -3.6   slack (VIOLATED)

Every link of the corner slices closed with 848 to 1,054 ps to spare, but
over 17 to 179 um only. The global route of the band had no overflow, and
1,706 nets crossed its vertical centre line (45% of the M4 tracks).

3 Diagnosis
===========

The placer pulled every input FIFO to its own slice and every output
register to its slice, as the picture of the run showed (flops along both
edges of the band, select logic in the middle). The long wire therefore lay
in the arbitration cycle and not in the link cycle, which kept 0.9 ns spare.
That cycle also holds about 26 levels of logic: the receiver's parity check
of the FIFO head feeds the request, then come the arbiter, the 8:1 select and
the transmitter's new parity of the selected word. The RTL was changed to
check parity as a word enters the FIFO and to pass the checked bit through.

4 Fix
=====

The next run holds both crossbars to the middle third of the band, as the
plan places them, so that the wire moves into the link cycle. Placement
density went from 0.40 to 0.60, since the crossbars fill about 40% of that
region before repair.

5 Figures
=========

The figures of this run are given in the following table. The next run
failed in global placement (``mbx_top_place_2``).

======================== ===========
Figure                   This run
======================== ===========
Setup WNS (ps)           -3.6
Setup TNS (ps)           -3.6
Hold WNS, ideal (ps)     -3.5
Global route overflow    0
Cell area (um2)          6,457
Cells (taps included)    46,084
Taps                     3,794
SLVT share               9.7%
======================== ===========

Hold is read before the clock tree and is not repaired at this stage. No
detailed routing was run, so there is no DRC figure. The slice views are the
provisional abstract, so every figure here is an estimate.
