..
   ==========================================================================
   mbx_top_place_6.rst -- placement with the scan enable given a whole cycle
   ==========================================================================

====================================
mbx_top placement, sixth run
====================================

1 Run
=====

The sixth run took the top from synthesis through placement with
``make top-place`` on four threads, with the slice's own views and the
current RTL (33,833 cells of the top's own logic). The flow constraints
started ``scan_en`` at the clock edge (``mbx_top_place_5``). The floorplan
also left out the rows along the north and south die edges, whose outer
rails lay half outside the die (PDN-0195 on 13,600 M1 to M2 vias in the
earlier runs). Timing was read on the placed database at the slow corner
with ideal clocks, scan flops, clock gates, 5% derates and the 40/10 ps
uncertainties.

2 Result
========

Repair after placement ended at -5.1 ps by its own estimate, and the placed
top met setup in functional mode:

.. code-block:: text

   corner slow  setup WNS      3.2 ps  TNS        0.0 ps  hold WNS     21.8 ps
   corner fast  setup WNS    190.4 ps  TNS        0.0 ps  hold WNS      6.4 ps
   Startpoint: u_req_xbar/g_output[4].u_tx/g_count.returned_q$_SDFF_PN0_
     4    3.4   64.2   90.2  338.2 ^ u_req_xbar/_6846_/Y (AND5x1_ASAP7_75t_R)
     3    4.9   83.4   42.1  479.9 v u_req_xbar/g_arbiter[4].u_arbiter/_068_/Y (AOI211x1_ASAP7_75t_SL)
     8   14.1  172.3  157.1  931.8 v u_req_xbar/_6931_/Y (OR5x1_ASAP7_75t_R)
   Endpoint: u_req_xbar/g_output[4].u_tx/g_count.credits_q[1]$_SDFF_PN1_

The same path sets the worst slack under the flow constraints, so the scan
enable's tree met its whole cycle. Every link of the corner slices closed in
one cycle, the longest over 203.8 um:

.. code-block:: text

   slice      link          slack_ps distance_um
   u_slice0   xreq_flit        478.2       180.1
   u_slice3   hupd_flit        473.6       193.4
   u_slice4   xupd_flit        965.7       203.8
   u_slice7   hupd_flit        473.9       195.2

The global route of the band had no overflow after four extra iterations:

.. code-block:: text

   M2   2107 tracks across the band,   922 nets cross the centre line (43.8%)
   M4   1580 tracks across the band,   850 nets cross the centre line (53.8%)
   M6   1185 tracks across the band,   294 nets cross the centre line (24.8%)
   nets crossing the centre line inside the band: 1924

3 Notes
=======

The worst path runs from the request crossbar's credit register through the
arbiter to the same link's credit count, with the grant spread over seven
buffers. It leaves 3.2 ps, so the clock tree and routing will need repair
there. The pin map of this floorplan passed: every north and south port lies
inside the B0 outline, midway between its slice pin's A0 and B0 positions,
with a largest jog of 9.024 um (9 um rounded to the M5 pitch). The power
grid still reports 28 places along the north die edge where no M5 to M6 via
fits (PDN-0110).

4 Figures
=========

The figures of this run are given in the following table, against the two
runs before it.

======================== ============ ============ ============
Figure                   Fourth run   Fifth run    This run
======================== ============ ============ ============
Setup WNS (ps)           8.9          -40.4        3.2
Setup TNS (ps)           0            -709         0
Hold WNS, ideal (ps)     11.0         10.6         6.4
Global route overflow    0                         0
Nets across centre line  1,916                     1,924
Cell area (um2)          6,208        6,288        6,254
Cells (taps included)    39,327       39,467       39,272
SLVT share               5.2%         3.3%         5.3%
======================== ============ ============ ============

Hold is read before the clock tree and is not repaired at this stage. No
detailed routing was run, so there is no DRC figure. The slice views rest on
typical-only SRAM views, so every figure here is an estimate.
