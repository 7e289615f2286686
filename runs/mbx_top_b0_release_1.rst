..
   ==========================================================================
   mbx_top_b0_release_1.rst -- the B0 top under the release bars
   ==========================================================================

=============================================
mbx_top_b0, release run 1
=============================================

1 Run
=====

``signoff run signoff/mbx_top_b0.toml -D eco_variant=eco --release -j 5 --out
build/signoff/mbx_top_b0_release`` judged ECO round 1 of run ``mbx_top_b0_eco_5`` (signed off in run ``mbx_top_b0_signoff_3``). It took about 74 minutes on five threads, beside the other
top's release run. Its verdict lines are kept in ``runs/mbx_top_b0_release_1.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4431 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report gives verdict PASS with the release bars applied (``release``
true, nothing left unrun), and the record check found every recorded
figure unchanged.

2 Scope
=======

The DRC deck ran on 314 of the 1,568 windows that the command samples. This run
judges a database built stage by stage in this working copy. Release 1.0
of the block also needs one clean ``make signoff`` of all three levels,
which has not run (README, open items).
