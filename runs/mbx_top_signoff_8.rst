..
   ==========================================================================
   mbx_top_signoff_8.rst -- A0 judged after ECO round 1 of run 7
   ==========================================================================

=============================================
mbx_top sign-off, run 8
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -D eco_variant=eco -j 8 --record``
judged the database of ECO round 1 of run ``mbx_top_eco_7`` (commit
``da25eb2``), with the pending rows of run ``mbx_top_signoff_7`` for
routing, DRC and the record still listed.

2 Verdict
=========

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1346 s
           fail pending/*: nothing fails under the pending row mbx_top:routing:*: remove the row
   FAIL  drc          3 of 4 items passed, 3199 s
           fail pending/*: nothing fails under the pending row mbx_top:drc:*: remove the row
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mbx_top:record:*: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mbx_top (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults

Every check passed on the design. The three failures are the pending rows
of the last run, which had nothing left to excuse and were then removed.
The run recorded its figures in ``runs/signoff.csv``.

The figures against the last run are given in the following table.

=============================== ================== ==================
Figure                          mbx_top_signoff_7  mbx_top_signoff_8
=============================== ================== ==================
Routing rule markers            251                0
DRC deck (sampled windows)      2 M5.AUX.3         0
Worst setup (func SS)           +6.6 ps            +8.2 ps
Worst hold (func FF)            +5.3 ps            +7.8 ps
Worst slew (limit 320 ps)       pass               308.2 ps
Static drop VDD / VSS           not read           1.60% / 1.68%
Power, workload at TT           not read           270.7 mW
Cell area                       6835 um2           6835 um2
=============================== ================== ==================

3 Not checked
=============

The DRC deck ran on 327 of the 1,632 windows that the command samples.
The verdict is on databases built stage by stage in this working copy,
not on one clean ``make signoff``, and ECO round 2 was not run.
