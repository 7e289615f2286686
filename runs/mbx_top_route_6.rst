..
   ==========================================================================
   mbx_top_route_6.rst -- A0 routed with the tap on the root's input
   ==========================================================================

=============================================
mbx_top routed, run 6
=============================================

1 Run
=====

A0's tree and global route of run ``mbx_top_route_5`` (tap on the root's
input, commit ``1ea058e``) were routed again on eight threads with no other
large job on the machine (``make top-route top-final``). No layout script
had changed since that run.

2 Result
========

.. code-block:: text

   Elapsed time: 1:28:55[h:]min:sec. CPU time: user 29900.47 sys 1422.70 (587%). Peak memory: 28310936KB.
   [INFO DRT-0199]   Number of violations = 24.
   worst slack max -15.22
   tns max -111.72

The router took 17 passes (16,297, 3,010, 2,093, 111, 88, then 84 for
three passes, falling to 24) and stopped at 24 markers: 14 metal spacing,
7 end-of-line keep-out and 3 Rect_Only, which the ECO rounds route again.
The finish report read setup -15.2 ps (TNS -111.7 ps) and hold -3.8 ps on
the flow's extraction. Peak memory was 28.3 GB.

3 Clock insertion on the base route
===================================

The flat clock check (``make check-clock-insertion``) ran on this route's
netlist and SPEF with the slice of run ``mbx_slice_signoff_6``. It is a
reading before the ECO rounds, not a sign-off figure.

.. code-block:: text

   top flop                 8094    509.8    553.6    597.4     87.6
   u_slice3 SRAM               6    481.4    500.9    513.6     32.2
   u_slice4 flop            4903    515.2    538.0    560.6     45.4
   all sinks               47366    481.4    537.7    597.4    116.0
   Latest      597.4  u_upd_xbar/g_input[5].u_rx/u_fifo/head[80]$_DFF_P_/CLK
   latest slice clock pin u_slice4/core_clk at 357.1 ps, over the budget
   Slice part, slice clock pin to its sinks: min 131.1 mean 180.1 max 203.5 ps (budget 220 ps), within the budget
   CLOCK INSERTION FAIL func slow: insertion 481.4 to 597.4 ps, skew 116.0 ps, 47366 sinks (top parasitics extracted): insertion 597.4 ps over 595 ps, skew 116.0 ps over 100 ps
   CLOCK INSERTION PASS func fast: insertion 329.8 to 401.6 ps, skew 71.7 ps, 47366 sinks (top parasitics extracted)

As on B0 (run ``mbx_top_b0_route_3``), routing made the slice clock pins
(350.3 to 357.1 ps, against 324 to 325 ps on the tree's estimate) and the
top's flops (mean 553.6 against 505.8 ps) later. The top's own flops span
87.6 ps, more than the slices' sinks (481.4 to 560.6 ps, 79.2 ps), so the
block's skew can only meet 100 ps with the top's span placed over the
slices'. Its centre is 553.6 ps and the slices' 521.0 ps.

4 Change that followed
======================

The ECO's tap trim matched the top flops' mean to the slice flops' mean
(slice pin mean plus 177 ps). On this route it took out one of the two tap
delay buffers (18.8 ps), which would leave the top at about 491 to 579 ps
and the skew at about 97 ps beside the slices' earliest data macros. The
trim now sets the centre of the top registers' span on the centre of the
slices' span (slice pin mean plus 167 ps, from the slice's sinks at 131 to
204 ps behind its pin). The first ECO round with the old rule was stopped
16 minutes in, before its route, and started again with the new one
(run ``mbx_top_eco_6``), which took out both buffers:

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay buffer tap_delay_2 taken out (18.8 ps).
   [INFO FLW-0999] ECO: tap delay buffer tap_delay_1 taken out (25.8 ps).
   [INFO FLW-0999] ECO: tap delay, 2 of 2 buffers taken out, centre of the top registers' span 553.6 ps to about 509.0 ps, target 516.5 ps.

The second buffer was the slower one, so the centre went 7.5 ps under the
target, and the skew expected from this route's spans is about 95 ps.
