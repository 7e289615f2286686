..
   ==========================================================================
   mbx_top_b0_route_3.rst -- B0 top rebuilt with the tap on the root's input
   ==========================================================================

=============================================
mbx_top_b0 routed, run 3
=============================================

1 Run
=====

On the new build machine ``make -j2 -k signoff-top-build
signoff-top-b0-build`` (commit ``1ea058e``) rebuilt the B0 top on six threads from
synthesis, with the slice views of run ``mbx_slice_signoff_6``, beside A0's
run ``mbx_top_route_5``. The one change to the layout scripts since run
``mbx_top_b0_route_2`` is the tap of the top's registers, which now takes
the root's input (``top_clock_trunk.tcl``).

2 Result
========

.. code-block:: text

   [INFO FLW-0960] free_registers: 2 delay buffers, mean 401.9 ps to 441.0 ps, target 443.8 ps.
   [INFO FLW-0960] tap: 3 delay buffers, mean 443.6 ps to 501.7 ps, target 495.9 ps.
   FIGURE top_register_insertion_ps min 467.8 mean 502.8 max 537.4 sinks 8094
   FIGURE slice_pin_insertion_ps min 318.6 max 319.2

Fed one stage earlier, the tap reached the top's registers at 443.6 ps
before any delay, 40 ps under the target, and the tree stage added three
delay buffers (about 19 ps each), which left the mean 6.9 ps over it. The
slice clock pins were reached 11 ps later than in run ``mbx_top_b0_route_2``
(318.6 to 319.2 ps against 307.1 to 308.5 ps) on the placement estimate;
the cause was not analysed. The tree met its margins (setup +20.2 ps, hold
+9.6 ps with 2,436 hold buffers). The router took 13 passes (16,947,
3,379, 2,497, 112, 72, 69, 69, then 21 six times) and stopped at 21
markers, as in run 2. The finish report read setup -21.5 ps (TNS -319 ps)
and hold -14.5 ps on the flow's extraction, 43,238 instances.

3 Clock insertion on the base route
===================================

The flat clock check (``make check-clock-insertion``) ran on this route's
netlist and the finish report's SPEF for both corners, with the slice of
run ``mbx_slice_signoff_6``. It is a reading before the ECO rounds, not a
sign-off figure.

.. code-block:: text

   top flop                 8094    491.2    536.2    575.0     83.7
   u_slice3 SRAM               6    468.9    488.4    501.1     32.2
   u_slice4 flop            4903    508.5    531.3    553.9     45.5
   all sinks               47366    468.9    526.3    575.0    106.1
   Latest      575.0  u_req_xbar/g_output[1].u_tx/out_flit[11]$_DFF_P_/CLK
   latest slice clock pin u_slice4/core_clk at 349.7 ps, over the budget
   CLOCK INSERTION FAIL func slow: insertion 468.9 to 575.0 ps, skew 106.1 ps, 47366 sinks (top parasitics extracted): skew 106.1 ps over 100 ps
   CLOCK INSERTION PASS func fast: insertion 316.1 to 380.3 ps, skew 64.2 ps, 47366 sinks (top parasitics extracted)

Routed, the top's flops came 33 ps later than the tree's estimate (mean
536.2 against 502.8 ps) and the slice pins 25 ps later (337.8 to 349.7
against 319 ps), so the top's mean ended 11.6 ps after the slices' flops
(524.6 ps, from the slice pins' mean and the slice's own 180.2 ps), and
its latest flops set the skew. The slices span 468.9 to 553.9 ps and the
top 491.2 to 575.0 ps, so a top about 20 ps earlier would give about 87 ps.
The ECO script now takes such excess out of the tap's delay chain on the
routed arrivals (``top_eco.tcl``, tap delay). The top part of the tree, port
to slice pin, reads 349.7 ps against the plan's split of 330 ps; the
requirement binds only the block's insertion (595 ps) and skew.
