..
   ==========================================================================
   mbx_slice_cts_1.rst -- first clock tree of the slice
   ==========================================================================

=================================
mbx_slice clock tree, first run
=================================

1 Run
=====

The slice was placed again on the RTL of 13:34 UTC, which registers
``slice_id`` at the slice edge (run ``mbx_slice_place_7``), and taken
through the clock tree with ``make -f flow/flow.mk slice-cts NUM_CORES=8``. The tree
was built from LVT buffers up to BUFx12f with clock wire estimated on M5,
and the constraints were read again after the tree, so that the port delays
count from the registers' mean clock arrival. Setup and hold were then
repaired with a hold margin of 20 ps. The database was read with
``make -f flow/flow.mk slice-cts-report``.

2 Result
========

The tree missed the slice's insertion budget of 220 ps, and hold repair
filled the slice past its utilization limit.

.. code-block:: text

   FIGURE insertion_slow_ps min 224.3 mean 264.7 max 295.6 skew 71.3 sinks 4903
   FIGURE insertion_fast_ps min 127.8 mean 151.1 max 178.1 skew 50.3 sinks 4903
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 50 delay buffers
   [INFO RSZ-0046] Found 4849 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   FIGURE cells 29517
   FIGURE area_um2 7636

3 Diagnosis
===========

Of the 4,903 registers, 4,535 sit behind one of 330 clock gates. A gated
register's clock passes the port driver (35 ps), four tree buffers
(125 ps), the RTL's ICGx1 in RVT (37 ps) and two levels of the gate's own
subtree (46 ps). The 368 ungated registers were delayed by a chain of seven
buffers to match them, and came out later than the gated ones (272 to
296 ps against 224 to 282 ps).

The hold buffers number 6,173, and 3,896 of them drive a scan input. With
ideal clocks the scan links between neighbouring flops have 20 to 25 ps of
hold slack (4,038 of 4,903), so a 20 ps margin left almost every link to be
repaired once the tree's skew was added. The buffers took the cell area
from 6,768 to 7,636 um2, which is 60% of the core against the limit of 55%.

The link valids reach the enables of the receive FIFOs' clock gates. A
gate's clock arrives about 100 ps ahead of the registers' mean, so these
inputs fail by up to 86 ps after repair. That cause lies in the RTL.

4 Fix
=====

The next run swaps every clock gate to the LVT ICGx2 before the tree is
built, and repairs hold to a 6 ps margin beyond the 10 ps uncertainty, the
amount by which hold inside a slice reads worse in flat timing of the
block.

5 Figures
=========

The figures of the placed slice and of this run are given in the following
table.

======================== ============= =============
Figure                   Placed        Clock tree
======================== ============= =============
Setup WNS (ps)           -1.9          -85.8
Setup TNS (ps)           -23           -1,084
Hold WNS (ps)            -1.7, ideal   -2.0
Insertion, SS mean (ps)  ideal         264.7
Skew, SS (ps)            ideal         71.3
Cell area (um2)          6,763         7,636
Utilization              53.1%         60.0%
Instances                21,463        29,517
Global route overflow    0             0
======================== ============= =============

At placement only ``scan_en`` failed, on 20 endpoints, without repair.

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
