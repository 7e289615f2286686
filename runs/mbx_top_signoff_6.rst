..
   ==========================================================================
   mbx_top_signoff_6.rst -- sign-off of the A0 top, SIGNOFF PASS
   ==========================================================================

=============================================
mbx_top sign-off, run 6
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -j 8 --record`` judged the A0 top of run
``mbx_top_eco_5`` (flow variant ``eco2``), whose ECO routes held the clock
trunk and H-tree as special wires of their real shapes (commit
``ee5af36``). The routing row had been removed from ``signoff/pending``
beforehand. The run took 52 minutes beside B0's ECO attempt and the own
checks.

2 Result
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        30 of 30 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  routing      6 of 6 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2582 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   SIGNOFF PASS mbx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the previous run are given in the following table.

============================== ================== ==================
Figure                         mbx_top_signoff_5  mbx_top_signoff_6
============================== ================== ==================
Worst setup (func SS)          +9.6 ps            +9.9 ps
Worst hold (FF)                +6.6 ps            +8.9 ps
Pins over 320 ps slew          0                  0
Static drop VDD / VSS          0.92% / 1.01%      0.92% / 1.01%
Routing markers                18                 0
Power, workload at TT          270.2 mW           270.2 mW
============================== ================== ==================

3 Not checked
=============

DRC judged the 327 windows that the command samples, not the whole die.
This verdict is on databases built stage by stage in this working copy,
not on one clean ``make signoff``. The flat skew of the same top misses
(run ``check_final_4``), which the command does not measure.
