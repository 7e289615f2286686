..
   ==========================================================================
   mbx_top_place_7.rst -- placement of the current RTL, same flow
   ==========================================================================

====================================
mbx_top placement, seventh run
====================================

1 Run
=====

The seventh run repeated the sixth (``mbx_top_place_6``) with no change to
the flow, on the RTL that resets the top's core-domain units through one
register (32,858 cells of the top's own logic) and on the slice's own views.
It ran with ``make top-place`` on four threads, followed by
``make top-band-check``. The picture ``mbx_top_place.png`` is of this run.

2 Result
========

The placed top met setup in functional mode at the slow corner, with every
corner link closing in one cycle and no overflow in the band's global route.

.. code-block:: text

   corner slow  setup WNS      0.3 ps  TNS        0.0 ps  hold WNS     21.7 ps
   corner fast  setup WNS    158.3 ps  TNS        0.0 ps  hold WNS      6.4 ps
   Startpoint: u_req_xbar/g_input[4].u_rx/u_fifo/arrived_q$_SDFF_PN0_
     6    4.6   82.1  125.0  416.5 ^ u_req_xbar/_7135_/Y (AND5x1_ASAP7_75t_R)
    13   15.4   94.4   80.3  644.3 v u_req_xbar/g_arbiter[2].u_arbiter/_085_/Y (OA21x2_ASAP7_75t_R)
   Endpoint: u_req_xbar/g_input[1].u_rx/u_fifo/fill_q[1]$_SDFF_PN0_

   u_slice3   hupd_flit        450.0       193.5
   nets crossing the centre line inside the band: 1939

The worst path runs through a request crossbar arbiter to an input FIFO's
pop. Its margin at placement is small, so the clock tree and routing steps
will need repair on such paths.

3 Figures
=========

The figures of this run are given in the following table, against the sixth.

======================== ============ ============
Figure                   Sixth run    This run
======================== ============ ============
Setup WNS (ps)           3.2          0.3
Setup TNS (ps)           0            0
Hold WNS, ideal (ps)     6.4          6.4
Global route overflow    0            0
Nets across centre line  1,924        1,939
Shortest link slack (ps) 473.6        450.0
Cell area (um2)          6,254        6,090
Cells (taps included)    39,272       38,263
SLVT share               5.3%         1.7%
======================== ============ ============

Hold is read before the clock tree and is not repaired at this stage. No
detailed routing was run, so there is no DRC figure. The slice views rest on
typical-only SRAM views, so every figure here is an estimate.
