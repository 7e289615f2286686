..
   ==========================================================================
   mbx_top_b0_signoff_3.rst -- B0 signed off on ECO round 1 of run 5
   ==========================================================================

=============================================
mbx_top_b0 sign-off, run 3
=============================================

1 Run
=====

``signoff run signoff/mbx_top_b0.toml -D eco_variant=eco -j 5`` judged the
same database as run ``mbx_top_b0_signoff_2`` (ECO round 1 of run
``mbx_top_b0_eco_5``), after its pending rows for routing, slew and the
record had been removed. No pending row of ``mbx_top_b0`` was left.

2 Verdict
=========

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=270.6 period_ns=1.25 setup_slack_ns=0.006277 hold_slack_ns=0.008808 ...
   SIGNOFF PASS mbx_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

B0 is signed off. The record check found the figures that run
``mbx_top_b0_signoff_2`` wrote unchanged. The own scripts pass on the same
database (run ``check_final_b0_2``), and B0's kept pins sit at A0's
coordinates (run ``views_3``).

3 Not checked
=============

The DRC deck ran on 314 of the 1,568 windows that the command samples. The database was made stage by stage in this working copy with the
present ECO scripts, not by one clean ``make signoff``.
