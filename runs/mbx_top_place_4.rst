..
   ==========================================================================
   mbx_top_place_4.rst -- placement with the slice's own views
   ==========================================================================

====================================
mbx_top placement, fourth run
====================================

1 Run
=====

The fourth run started from synthesis, with the slice engineer's first views
(abstract and Liberty of the placed slice, written one corner a session) and
with the RTL that checks link parity as a word enters the crossbars' input
FIFOs. Synthesis gave 33,775 cells of the top's own logic. The floorplan was
that of the earlier runs (die 505.624 x 314.550 um, crossbars held to the
middle third of the band), with ``GPL_KEEP_OVERFLOW`` at 0. Placement ran
with ``make top-place`` on four threads. Timing was read on the placed
database at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and the 40/10 ps uncertainties.

2 Result
========

Global placement held the crossbars in the region, and repair after placement
ended at -45.8 ps on the scan enable, which the flow constraints leave free.
Legalization with the region's group then stopped in the placement check:

.. code-block:: text

   [INFO DPL-0023] HPWL delta               -1.3 %
   Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 529) >= this->size() (which is 328)

The region has done its work once global placement is over, so the hook
before detailed placement (``top_region_release.tcl``) now removes it, and
the improver runs again. Detailed placement was restarted from the resized
database and passed, with a largest move of 46.2 um. In functional mode
(``scan_en`` at 0) the placed top met setup with 8.9 ps to spare.

.. code-block:: text

   corner slow  setup WNS      8.9 ps  TNS        0.0 ps  hold WNS     25.5 ps
   corner fast  setup WNS    314.6 ps  TNS        0.0 ps  hold WNS     11.0 ps
   Startpoint: u_req_xbar/g_input[5].u_rx/u_fifo/fill_q[0]$_SDFF_PN0_
    13   17.8   25.2   39.0  521.5 v u_req_xbar/wire17579/Y (BUFx16f_ASAP7_75t_R)
    13   16.4  188.5  120.8  973.1 v u_req_xbar/g_input[1].u_rx/_164_/Y (AO21x1_ASAP7_75t_R)
   Endpoint: u_req_xbar/g_input[1].u_rx/u_fifo/g_back.read_ptr_q[1]$_SDFFE_PN0P_

The worst path is now the request arbiter's grant, which fans out to every
input FIFO's pop. Every link of the corner slices closed in one cycle. The
longest, from the hupd pins of slice 3 to the update crossbar's input FIFO,
ran over 209 um with 464 ps to spare.

.. code-block:: text

   slice      link          slack_ps distance_um
   u_slice0   xreq_flit        497.3       173.9
   u_slice3   hupd_flit        464.3       209.0
   u_slice4   xupd_flit        986.3       191.9
   u_slice7   hupd_flit        456.2       191.2

The global route of the band had no overflow after four extra iterations,
with 1,916 nets across the band's vertical centre line.

.. code-block:: text

   M2   2107 tracks across the band,   914 nets cross the centre line (43.4%)
   M4   1580 tracks across the band,   825 nets cross the centre line (52.2%)
   M6   1185 tracks across the band,   278 nets cross the centre line (23.5%)

3 Notes
=======

The slice views carry the slice's clock insertion (282 ps rise at the slow
corner) as a clock tree path. With ideal clocks the timer leaves it out, so
a slice output leaves 157.7 ps after the clock against 434 ps in the view's
table, and both ends of a link are timed from an ideal clock. For part of
this run the flow constraints also gave the top's registers 220 ps of ideal
latency, on the belief that the views' insertion was counted. That made no
difference to paths between the top's own registers, which set the worst
slack, and it was removed before the figures above were read.

4 Figures
=========

The figures of this run are given in the following table, against the first
run, which had the provisional abstract and no crossbar region.

======================== ============ ============
Figure                   First run    This run
======================== ============ ============
Setup WNS (ps)           -3.6         8.9
Setup TNS (ps)           -3.6         0
Hold WNS, ideal (ps)     -3.5         11.0
Global route overflow    0            0
Nets across centre line  1,706        1,916
Cell area (um2)          6,457        6,208
Cells (taps included)    46,084       39,327
SLVT share               9.7%         5.2%
Longest corner link (um) 179          209
======================== ============ ============

Hold is read before the clock tree and is not repaired at this stage. No
detailed routing was run, so there is no DRC figure. The slice views rest on
typical-only SRAM views, so every figure here is an estimate.

Under the flow constraints, which leave ``scan_en`` free at the functional
period, the placed top misses by 229.8 ps from the ``scan_en`` port to the
scan enables of the request crossbar's input FIFOs. Repair had seen those
paths with the 220 ps of capture latency above and stopped at -45.8 ps. The
sign-off modes do not time them at 1.25 ns (``scan_en`` is 0 in ``func`` and
the period is 10 ns in ``shift``). The next run, without that latency
(``mbx_top_place_5``), left them at -57.9 ps.
