..
   ==========================================================================
   mbx_top_b0_signoff_2.rst -- B0 judged after ECO round 1 of run 5
   ==========================================================================

=============================================
mbx_top_b0 sign-off, run 2
=============================================

1 Run
=====

``signoff run signoff/mbx_top_b0.toml -D eco_variant=eco -j 5 --record``
judged B0's ECO round 1 of run ``mbx_top_b0_eco_5``, routed in a process
of its own with pin access computed first. The pending rows for routing,
slew and the record, written for the database of run
``mbx_top_b0_signoff_1``, were still listed.

2 Verdict
=========

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 374 s
           fail pending/slew/*: nothing fails under the pending row mbx_top_b0:electrical:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 1157 s
   FAIL  routing      6 of 7 items passed, 1399 s
           fail pending/*: nothing fails under the pending row mbx_top_b0:routing:*: remove the row
   PASS  drc          3 of 3 items passed, 4200 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mbx_top_b0:record:*: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mbx_top_b0 (not signed off): 27 passed; failed: routing, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every check passed on the design. The three failures are the pending rows,
which had nothing left to excuse and were removed. The new figures were
written to ``runs/signoff.csv``.

The figures against the last judged B0 database are given in the following
table.

=============================== ===================== =====================
Figure                          mbx_top_b0_signoff_1  mbx_top_b0_signoff_2
=============================== ===================== =====================
Routing rule markers            14                    0
Worst slew (limit 320 ps)       337.4 ps              312.1 ps
Worst setup (func SS)           +9.8 ps               +6.3 ps
Worst hold (func FF)            +8.8 ps               +8.8 ps
Static drop VDD / VSS           1.40% / 1.41%         1.39% / 1.65%
Power, workload at TT           270.5 mW              270.6 mW
Cell area                       6727 um2              6742 um2
=============================== ===================== =====================

3 Not checked
=============

The DRC deck ran on 314 of the 1,568 windows that the command samples.
The run without the removed rows is run ``mbx_top_b0_signoff_3``.
