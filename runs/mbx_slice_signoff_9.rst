..
   ==========================================================================
   mbx_slice_signoff_9.rst -- slice of the mended RTL, built and signed off
   ==========================================================================

==================================================
mbx_slice sign-off, runs 8 and 9 (mended RTL)
==================================================

1 Runs
======

The slice was built anew from the RTL of commit ``851dc8d`` (record
``rtl_repair_1``), with the committed scripts and its spare clusters
(``make slice-abstract NUM_CORES=8``, 42 minutes from synthesis to views),
and judged by the sign-off command (``signoff run signoff/mbx_slice.toml``).

2 Slew on one net of the watch unit (run 8)
===========================================

The first sign-off failed on slew alone. Every other check that ran had
passed when the run was stopped.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 780 s
         fail slew/func/SS: 45 pins over; worst u_watch/_07566_/A 0.3486 ns (at most 0.32),
         u_watch/_07564_/A1 0.3484 ns (at most 0.32)

All 45 pins are loads of one net, ``u_watch/net2841``, which a ``BUFx10``
that placement's repair inserted drives with 96 loads in the watch unit.
It met the limit on placement estimates, and its routed wire read 349 ps.
The slice's ECO stage repaired only setup and hold on the routed and
extracted database. It now runs ``repair_design -slew_margin 15`` first,
which repairs every net above 85% of the limit on the extracted figures
before the route is made again. On this database it found that one net:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 46 hold buffers.

The stages before the ECO were kept, so only the ECO, the final report and
the views ran again. The slice's worst slew slack is now +16.0 ps on the
flow's final report.

3 Result (run 9)
================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The full output is in ``mbx_slice_signoff_9.txt``. The figures against the
slice of the first freeze with spares are given in the following table.

.. table:: Slice of the mended RTL against run 7

   ============================== ==================== ====================
   Figure                         mbx_slice_signoff_7  This run
   ============================== ==================== ====================
   Cells at synthesis             19,480               19,387
   Placed utilization             53.4%                53.3%
   Routed utilization             54.9% (6,992.9 um2)  54.8% (6,984.9 um2)
   Setup slack, func SS           +0.4 ps              +3.8 ps
   Hold slack, func FF            +8.4 ps              +8.2 ps
   Power, workload at TT          32.8 mW              32.8 mW
   Mutants, all and control       26 and 19 of 30, 20  26 and 19 of 30, 20
   ============================== ==================== ====================

The record check found the 16 recorded figures within their tolerance, so
the record was not renewed.

4 Worst paths
=============

The five worst setup paths at SS in func, at +3.8 to +7.0 ps, run from
the link inputs ``hreq_flit[48]`` to ``[62]`` into the home's request FIFO
and from ``xupd_flit[49]`` into the update FIFO. As before, the limit is
the link budget with the hold buffers that the same budget's 0 ns lower
bound puts in front of the FIFO. The five worst hold paths at FF, at +8.2
to +9.3 ps, are ``hreq_flit[75]`` and ``[15]`` into that FIFO and
``req_addr[14]`` into the core port's request register.

5 Own checks
============

The spare inventory passes on the final database (16 clusters, 224
spares, none used) and wrote ``doc/spares_slice.csv`` again, with the new
positions. The scan shift simulation passes on all four chains (1,225 and
3 x 1,226 flops). The utilization script reads 54.8% routed, within 55%.
The picture ``mbx_slice_route.png`` shows the routed slice (spares green).
