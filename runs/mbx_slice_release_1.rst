..
   ==========================================================================
   mbx_slice_release_1.rst -- the slice under the release bars
   ==========================================================================

=============================================
mbx_slice, release run 1
=============================================

1 Run
=====

``signoff run signoff/mbx_slice.toml --release -j 1 --out
build/signoff/mbx_slice_release`` judged the slice rebuilt from committed
files in this round (run ``mbx_slice_signoff_6``, commit ``7ffd250`` for
the slice's flow), after the ``--record`` run had written its figures. It
took about 65 minutes on one thread. Its verdict lines are kept in
``runs/mbx_slice_release_1.txt``.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The report gives verdict PASS with the release bars applied (``release``
true, nothing left unrun). The command refuses ``--release`` together with
``--record`` ("CI and releases compare figures with the record; write it
in a run of your own"), so the record was written first.

2 Scope
=======

This releases the slice alone. The block's release also needs both tops
signed off with the same scripts and one clean build of all three levels,
which have not run (README, open items).
