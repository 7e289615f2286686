..
   ==========================================================================
   mbx_top_place_5.rst -- placement with the region released, ideal clocks
   ==========================================================================

====================================
mbx_top placement, fifth run
====================================

1 Run
=====

The fifth run took the top from synthesis through placement with
``make top-place`` on four threads, with the slice views of 14:25 UTC and
the RTL of 13:58 UTC (33,831 cells of the top's own logic). The flow
constraints no longer gave the top's registers any ideal latency, and the
crossbar region was released before legalization (``mbx_top_place_4``).
Timing was read on the placed database at the slow corner with ideal clocks,
scan flops, clock gates, 5% derates and the 40/10 ps uncertainties.

2 Result
========

Placement finished without a stop. In functional mode the placed top missed
setup by 40.4 ps, within the 60 ps allowed at this stage, but 49 ps worse
than the fourth run:

.. code-block:: text

   corner slow  setup WNS    -40.4 ps  TNS     -708.8 ps  hold WNS     25.1 ps
   corner fast  setup WNS    315.1 ps  TNS        0.0 ps  hold WNS     10.6 ps
   Startpoint: u_req_xbar/g_input[4].u_rx/u_fifo/head[79]$_DFF_P_
     9   16.5  100.3   83.1  583.4 v u_req_xbar/g_arbiter[6].u_arbiter/_085_/Y (OA21x2_ASAP7_75t_R)
     2    6.9   88.4   97.0  850.9 v u_req_xbar/_4378_/Y (OR4x1_ASAP7_75t_R)
     1    3.3   60.6   51.8 1197.8 ^ u_req_xbar/g_output[6].u_tx/_266_/Y (XNOR2x1_ASAP7_75t_R)
   Endpoint: u_req_xbar/g_output[6].u_tx/out_flit[79]$_DFF_P_

Every link of the corner slices closed in one cycle, with 462.9 to 990.0 ps
to spare over up to 203.6 um.

3 Diagnosis
===========

Repair after placement started at -1,399 ps and ended at -58.6 ps, both on
the scan enable. The flow constraints leave ``scan_en`` free and give it the
functional port budget of 500 ps, so its tree to about 8,000 scan flops, and
to each slice's ``scan_en`` pin, was the worst path throughout and took the
repair's effort. The functional paths were left at -40.4 ps with 1,307 SLVT
cells, against 2,057 in the fourth run, where the extra latency had hidden
those scan enable paths. No sign-off mode times ``scan_en`` at 1.25 ns: it is
0 in ``func`` and the period is 10 ns in ``shift``. The worst functional path
is the transmitter's parity regeneration after the 8:1 select, the cause
found in the first run.

4 Fix
=====

The flow constraints now start ``scan_en`` at the clock edge, which gives its
tree a whole cycle, as the slice's constraints do. Hold of the shift paths is
still seen, since the minimum delay stays at 0.

5 Figures
=========

The figures of this run are given in the following table.

======================== ============ ============
Figure                   Fourth run   This run
======================== ============ ============
Setup WNS (ps)           8.9          -40.4
Setup TNS (ps)           0            -709
Hold WNS, ideal (ps)     11.0         10.6
Scan enable, flow (ps)   -229.8       -57.9
Cell area (um2)          6,208        6,288
Cells (taps included)    39,327       39,467
SLVT share               5.2%         3.3%
======================== ============ ============

Hold is read before the clock tree. The band was not routed again in this
run. The slice views rest on typical-only SRAM views, so every figure here is
an estimate.
