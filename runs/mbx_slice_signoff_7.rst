..
   ==========================================================================
   mbx_slice_signoff_7.rst -- slice with spare cells, built and signed off
   ==========================================================================

=============================================
mbx_slice sign-off, run 7 (spare cells)
=============================================

1 Runs
======

The slice was rebuilt from the committed scripts with its spare clusters
(run ``mbx_slice_route_7``, ``make slice-abstract NUM_CORES=8``) and judged
by the sign-off command (``signoff run signoff/mbx_slice.toml -j 2``). The
spare step ran after the scan chains in the global placement hook:

.. code-block:: text

   [INFO FLW-0940] Scan chain 0: 1225 flops from scan_in[0] to scan_out[0].
   [INFO FLW-1003] Spare cells: 16 clusters, 224 cells, 25.4 um2 (AO22x1 16, AOI22x1 16, BUFx2 16,
   INVx2 32, NAND2x1 32, NOR2x1 32, OAI22x1 16, SDFHx1 16, TIEHIx1 16, TIELOx1 16, XOR2x1 16).
   [INFO FLW-0934] check_setup: 16 unclocked pins are the clocks of unused spare flops.
   [INFO FLW-0933] Placement checks passed: supplies, 6 macros, timing setup and 3 SDC files.

2 Faults found on the way
=========================

A trial of the spare script on the slice's floorplan database stopped on
its first connection, since a dont_touch net refuses a new pin:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_c00_r0_tielo

With the mark moved after the connections, ``global_connect`` then skipped
every marked cell (``ODB-0383 ... is marked do not touch and will be
skipped in global connections``), which would have left the spares'
supply pins open. The script now connects the supplies first and marks
the gates, tie cells and tie nets last.

The first placement with spares stopped in the placement checks, because
``check_setup`` lists the 16 spare flops, whose clocks are tied low, as
unclocked register pins (``[ERROR FLW-0930] Placement checks failed: 1
findings``). A warning that lists spare flop clock pins alone is now
counted apart. On the placed database with one ordinary flop's clock
taken off, the check still fails, with that flop's pins listed beside the
16 spares:

.. code-block:: text

   Warning: There are 17 unclocked register/latch pins.
     ...
     u_tags/g_set[11].g_way[0].tag_q[3]$_DFF_P_/CLK
   [ERROR FLW-0930] Placement checks failed: 1 findings.

The scan trace named the 16 unused spare flops as scan flops on no chain
and failed. It now counts them apart, and still fails on a spare flop that
a change has wired to the clock (``make scan-shift-spare-bad``: ``trace:
mbx_slice: 1 scan flops on no chain, first spare_c01_r1_sdfhx1_0``).

3 Result
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 704 s
   PASS  slack        36 of 36 items passed, 993 s
   PASS  mutants      2 of 2 items passed, 3664 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures that moved from release 1.0 are given in the following table.

.. table:: Slice against release 1.0

   ============================== ================ ================
   Figure                         release_1_0      This run
   ============================== ================ ================
   Placed utilization             53.2%            53.4%
   Routed utilization             54.7%            54.9% (6,992.9 um2)
   Setup slack, func SS           +2.3 ps          +0.4 ps
   Hold slack, func FF            +5.0 ps          +8.4 ps
   Power, workload at TT          32.8 mW          32.8 mW
   ============================== ================ ================

The spares take 25.4 um2, 0.20% of the core, and the routed slice keeps
12.6 um2 under its 55%. Setup and hold moved because the spares perturb
placement and so every later step, and the ECO's repair ends at a
different point; the worst paths are the same kind as before.

4 Worst paths
=============

The five worst setup paths at SS in func all start at the home link input
``hreq_flit[74]`` or ``[75]`` and end in the home's request FIFO
(``u_home/u_hreq_rx/u_fifo``), at +0.4 to +3.8 ps. The input arrives 1.0
ns after the clock pin by its budget, and four hold buffers stand between
the port and the FIFO, which the hold repair put there for the 0 ns lower
bound of the same budget at FF. The limit is the link budget with its
hold padding, not logic. The five worst hold paths at FF in func, at +8.4
to +8.9 ps, are the core-port input ``req_data[47]`` into
``u_core_port/in_request_q[57]`` and four links between bits of one
register in the home's update transmitter and request FIFO, which carry
no function and are read as scan links (scan output to scan input),
limited by the clock skew between neighbouring flops.

5 Own checks
============

``scripts/spare_inventory.py`` on the final database passes (16 clusters,
224 spares, none used, every gate and tie cell dont_touch) and wrote
``doc/spares_slice.csv``. The utilization script gives the spares their
own line (25.4 um2, 0.2%). The scan shift simulation passes on all four
chains with the 16 unused spare flops counted apart, and the scan-plan
check on the placed slice counts 224 unused spares, 16 of them flops.
