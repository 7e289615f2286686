..
   ==========================================================================
   mbx_top_signoff_9.rst -- A0 signed off on ECO round 1 of run 7
   ==========================================================================

=============================================
mbx_top sign-off, run 9
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -D eco_variant=eco -j 6`` judged the
same database as run ``mbx_top_signoff_8`` (ECO round 1 of run
``mbx_top_eco_7``), after the pending rows for routing, DRC and the record
had been removed. No pending row of ``mbx_top`` was left.

2 Verdict
=========

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 3603 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
           note: 353018 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=270.75 period_ns=1.25 setup_slack_ns=0.008234 hold_slack_ns=0.007777 ...
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A0 is signed off. The record check found the 17 figures of run
``mbx_top_signoff_8`` unchanged, so the run repeats it exactly on the same
database. The own scripts also pass on it (runs ``check_final_6`` and
``check_final_7``).

3 Not checked
=============

The DRC deck ran on 327 of the 1,632 windows that the command samples.
The database was made stage by stage in this working copy with the ECO
scripts of commit ``da25eb2``, in which the detailed route of the round
ran in the repair's process. The scripts that followed run it in a process
of their own, so this database is not what a clean ``make signoff`` would
build; run ``mbx_top_eco_8`` rebuilds the round with them.
