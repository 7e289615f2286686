..
   ==========================================================================
   mbx_top_release_1.rst -- the A0 top under the release bars
   ==========================================================================

=============================================
mbx_top, release run 1
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -D eco_variant=eco --release -j 6 --out
build/signoff/mbx_top_release`` judged ECO round 1 of run ``mbx_top_eco_8`` (the present scripts; the same DEF, netlist and parasitics as run ``mbx_top_eco_7``, signed off in run ``mbx_top_signoff_9``). It took about 64 minutes on six threads, beside the other
top's release run. Its verdict lines are kept in ``runs/mbx_top_release_1.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3841 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report gives verdict PASS with the release bars applied (``release``
true, nothing left unrun), and the record check found every recorded
figure unchanged.

2 Scope
=======

The DRC deck ran on 327 of the 1,632 windows that the command samples. This run
judges a database built stage by stage in this working copy. Release 1.0
of the block also needs one clean ``make signoff`` of all three levels,
which has not run (README, open items).
