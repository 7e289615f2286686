..
   ==========================================================================
   mbx_slice_place_3.rst -- slice placement rebuilt from synthesis
   ==========================================================================

=================================
mbx_slice placement, third run
=================================

1 Run
=====

The build folder of the second run was lost, so the slice was built again
from synthesis with ``make -f flow/flow.mk slice-place NUM_CORES=8``, with
the second run's outline, flow and constraints unchanged. The RTL was the
one checked out at 12:46 UTC. Timing was read on the placed database with
``make -f flow/flow.mk slice-place-report`` against the second run's
constraints, at the slow corner with ideal clocks, scan flops, clock gates,
5% derates on cells and nets, 10% on the SRAM macros and the 40/10 ps
uncertainties.

2 Result
========

The run reproduced the second one. The worst path is again the data bank
read into the watch state, now 5.5 ps short instead of 25.2 ps, and only 12
endpoints fail, all of them on that path.

.. code-block:: text

   Startpoint: u_data_banks/g_bank[3].u_sram/u_macro
   Endpoint: u_watch/_9892_ (rising edge-triggered flip-flop clocked by core_clk)
        2   18.6   15.0  239.8  239.8 v u_data_banks/g_bank[3].u_sram/u_macro/rd_out[7] (fakeram_256x64)
                   32.4    0.0 1172.7 ^ u_watch/_9892_/D (SDFHx1_ASAP7_75t_R)
                                 -5.5   slack (VIOLATED)
   Failing endpoints by startpoint at the slow corner:
     register in u_data_banks                              12

Synthesis took 42 s and floorplan to detailed placement 5 min 33 s on eight
threads. The global route of the placed slice has no overflow.

3 Figures
=========

The figures of the second run and of this one are given in the following
table.

======================== =========== ===========
Figure                   Run 2       Run 3
======================== =========== ===========
Setup WNS (ps)           -25.2       -5.5
Setup TNS (ps)           -1,802      -59
Hold WNS, ideal (ps)     -2.5        0.0
Global route overflow    not run     0 (18.2% of resources)
Cell area (um2)          6,655       6,645
Utilization              52.2%       52.2%
Instances                20,936      20,870
======================== =========== ===========

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
