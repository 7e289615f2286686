..
   ==========================================================================
   mbx_top_signoff_4.rst -- sign-off of the A0 top after both ECO rounds
   ==========================================================================

=============================================
mbx_top sign-off, run 4
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -j 8 --record`` judged the A0 top of run
``mbx_top_eco_3`` after the open-net check had routed ``clk_h1_east_out``
again (flow variant ``eco2``, commit ``eca81f0``). The top's pending rows
had been removed beforehand. The run took 46 minutes beside B0's ECO route.

2 Result
========

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        30 of 30 items passed
   PASS  lvs
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed, 1200 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: clk_h1_west_out and clk_trunk_1_out at 80.819 157.464 um, ...
   PASS  drc          3 of 3 items passed, 2248 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   SIGNOFF FAIL mbx_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the earlier sign-off runs are given in the following
table.

============================== ================== ==================
Figure                         mbx_top_signoff_2  mbx_top_signoff_4
============================== ================== ==================
Worst setup (func SS)          -26.4 ps           +9.7 ps
Worst hold (FF)                -2.8 ps            +7.6 ps
Pins over 320 ps slew          3,393              0
Static drop VDD / VSS          under 2% / 2.15%   1.50% / 1.39%
Routing markers                2                  3
DRC markers, judged rules      1,254              0
Power, workload at TT          not compared       270.4 mW
============================== ================== ==================

3 Cause of the routing markers
==============================

``clk_h1_west_out``, the H-tree's west branch, went back to the default
wire rule in the first ECO round's markers step, and was routed again beside
the wide segment ``clk_trunk_1_out`` along the band's centre line. The
command holds a net with a non-default rule to the LEF's spacing, and
finds three M4 spacing markers there, which the flow's router did not
report. The same trunk nets on the default rule move the flat skew to
103.6 ps at SS (run ``check_final_3``).

The fix planned next is to keep the trunk and H-tree nets out of every ECO
route (their pins do not change), so that they keep the wires and rule
with which the tree was balanced. It was not run in this round.

4 Not checked
=============

DRC judged a sample of 327 windows, as the command does. The verdict is
not OPEN, because the routing row was not in ``signoff/pending`` when the
run started. It is listed there now.
