..
   ==========================================================================
   mbx_slice_signoff_6.rst -- slice rebuilt from committed files and judged
   ==========================================================================

====================================================
mbx_slice rebuilt on a new build machine, run 6
====================================================

1 Runs
======

The build machine was replaced between sessions and the build folder was
empty. ``make signoff-slice-views`` rebuilt the slice from synthesis to its
views on eight threads from commit ``7ffd250`` (53 minutes), and ``make -j3
-k signoff`` then judged it on one thread (run 6, a little over an hour). A
second run with ``--record`` (about 64 minutes) wrote its figures to
``runs/signoff.csv``. The verdict lines of run 6 are kept in
``runs/mbx_slice_signoff_6.txt``.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=32.809 period_ns=1.25 setup_slack_ns=0.002292 hold_slack_ns=0.004968 timed_endpoints=21850 ...
   SIGNOFF PASS mbx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

2 Result
========

The rebuilt slice has 22,854 instances, as in run ``mbx_slice_route_6``,
and the command's record check found all 16 recorded figures unchanged
(setup +2.3 ps at SS, hold +5.0 ps at FF, 32.8 mW, 54.7% routed
utilization). The ``--record`` run wrote the same values, so
``runs/signoff.csv`` did not change. The slice's flow therefore repeats
exactly from committed files on eight threads.

3 Not run
=========

The slice's own scan shift simulation was not repeated on the rebuilt
slice (run ``scan_shift_slice_3`` is the last).
