..
   ==========================================================================
   mbx_top_signoff_3.rst -- sign-off of the second ECO round, stopped
   ==========================================================================

=============================================
mbx_top sign-off, run 3
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -j 8 --record`` judged the A0 top of run
``mbx_top_eco_3`` (flow variant ``eco2``) from commit ``3d51298``, with the
pending rows of the top removed beforehand, since the rebuild and the ECO
rounds were expected to clear them. The run was stopped after 25 checks,
once two of them had shown an open net that needed another route, so that
the machine was free for that route. It wrote no record.

2 Result
========

Passed: lock, size, placement, design, structure, grid, equiv, bench,
electrical, slack, crossings, corners, macros, coverage, power, rtl,
exceptions, clocks, constrained, sdc, ir and gatesim. Not applicable:
rebuilt, frozen, antenna. Not finished: routing, drc, mutants.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 180 s
           fail SS: 1 of 44039 loaded nets have no or partial parasitics (unrouted or open?): clk_h1_east_out
   PASS  electrical   13 of 13 items passed, 189 s
   PASS  slack        30 of 30 items passed, 193 s
   FAIL  lvs          6 of 7 items passed, 458 s
           fail opens: 1 of 44054 nets open: clk_h1_east_out (clk_h2_2/A on M1 at 309.555 157.330 um does not reach clk_h2_3/A)
   PASS  ir           2 of 2 items passed, 671 s

The static drop was 10.5 mV on VDD and 9.8 mV on VSS (1.50% and 1.39%),
against 2.15% on VSS in run ``mbx_top_signoff_2``, and no pin broke the
slew limit (3,393 in run 2). The slack check passed in every mode and
corner, but with the open branch it timed slices 2 and 6 on a partial
network, so it does not stand for this database.

3 Cause
=======

The east branch of the H-tree, ``clk_h1_east_out``, lost its wire from
``clk_h1_east`` (x = 371.2 um) west to ``clk_h2_2`` (x = 309.5 um) in the
first ECO round's route: the routed database of run ``mbx_top_route_4``
holds the whole net (its wire spans x = 309.465 to 432.945 um), the first
round's result only x = 372.141 to 432.945 um. The net's pins were not
changed, so the ECO did not take its wires off, and the router, which had
ripped it up around the new cells, reported no marker for it. The router
does not report an open net.

4 Fix
=====

A check of its own now follows each ECO round's final report
(``top_eco_opens.tcl``): a driver whose loads are only partly annotated in
that report's SPEF marks its net as open, the markers step routes such nets
again, and the check must then find none. On this database it listed
``clk_h1_east_out`` and nothing else. The branch is routed again on the
default rule.
