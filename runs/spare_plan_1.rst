..
   ==========================================================================
   spare_plan_1.rst -- spare grid judged on A0 at placement and global route
   ==========================================================================

=============================================
Spare plan, run 1
=============================================

1 Runs
======

The spare plan (*Baikal-MBX plan*, section 19) was judged on A0 before any
detailed route, against a build of the same commit without spares
(``SPARE_CELLS=0``, its own work folder). Both tops were placed, given
their tree and globally routed at four threads (the build with spares,
which went on to be routed, at eight), with the slice views written from
the slice of run ``mbx_slice_route_7``.

.. code-block:: text

   make top-place top-cts top-grt TOP_CORES=8                       (spares, build/mbx_top)
   make top-place top-cts top-grt TOP_WORK=build/mbx_top_judge_base2 \
        TOP_CORES=4 SPARE_CELLS=0                                    (no spares)

A first pair of runs used views written from the placed slice, so that the
top could start before the slice was routed. Both placed, and the tree step
then refused them, as it must, since such views carry no slice tree:

.. code-block:: text

   [ERROR FLW-0961] u_slice0/core_clk has a clock slew of 4228 ps: the slice views carry no clock tree.

Their placement figures are kept below as a second sample. The top's
spare step placed every planned cluster:

.. code-block:: text

   [INFO FLW-1003] Spare cells: 48 clusters, 564 cells, 65.0 um2 (AO22x1 48, AOI22x1 48, BUFx2 30,
   INVx2 78, NAND2x1 78, NOR2x1 78, OAI22x1 30, SDFHx1 48, TIEHIx1 48, TIELOx1 48, XOR2x1 30).

2 Results
=========

The figures of both builds are given in the following table. Slack is the
flow's own (placement estimate, then global-route estimate after the
flow's repair with its 20 ps margin), not sign-off's. Guide area is the
global router's guide boxes that fall in the crossbars' region (x = 163.2
to 326.4 um over the band), summed per layer by a scratch script, as a
measure of the routing demand there.

.. table:: A0 with and without spares

   ========================================= ================= =================
   Item                                      Spares            No spares
   ========================================= ================= =================
   Placed, setup WNS at SS                   +6.9 ps           +3.9 ps
   Placed, hold WNS at FF                    +6.1 ps           +6.3 ps
   Placed, placed-slice views, setup at SS   +0.6 ps           -2.1 ps
   Global route overflow                     0                 0
   Global route usage, all layers            14.85%            14.83%
   Usage M2 / M3 / M4                        24.92 / 14.37 /   24.94 / 14.32 /
                                             24.22%            24.05%
   Usage M5 / M6                             6.40 / 11.92%     6.45 / 12.02%
   Guide area M2 to M6, crossbars (um2)      400,358           399,357
   Nets with guides in the crossbars         37,742            37,657
   After global route, worst setup slack     +19.6 ps          +20.6 ps
   ========================================= ================= =================

The worst placed path is the same in both builds, in the update crossbar's
arbitration cycle:

.. code-block:: text

   Startpoint: u_upd_xbar/g_input[4].u_rx/u_fifo/fill_q[0]$_SDFF_PN0_
   Endpoint: u_upd_xbar/g_input[0].u_rx/u_fifo/g_back.read_ptr_q[0]$_SDFFE_PN0P_

After global route the worst endpoints ahead of the repair are the input
FIFOs' ``advanced_q`` flops of the request and update crossbars in both
builds (-29.9 ps with spares and -30.1 ps without, at the 20 ps margin).

3 Decision
==========

The grid adds 0.25% to the guide area over the crossbars and 0.02 points
of routing usage in all, leaves the band without overflow and moves no
worst path out of the arbitration cycle, so it was kept as planned and A0
went on to detailed route. The small clusters over the crossbars hold 8
cells against 14, so the region carries 144 of the 564 spares in a third
of the band's width.

4 Not checked
=============

The two builds differ by the spares alone, but placement is not
incremental, so the difference also holds the placer's spread of results.
Both pairs came out about 3 ps better with spares (2.7 and 3.0 ps), which
is read as that spread and not as a gain. No congestion picture was drawn; the guide sums
stand for it.
