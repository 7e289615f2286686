..
   ==========================================================================
   mbx_top_b0_signoff_4.rst -- B0 sign-off of the mended RTL
   ==========================================================================

=============================================
mbx_top_b0 sign-off, run 4
=============================================

1 Run
=====

``signoff run signoff/mbx_top_b0.toml -j 7`` judged B0's first ECO round
(run ``mbx_top_b0_eco_7``) at commit ``4a75f66``, beside A0's sign-off, in
71 minutes (12.6 GB). Its equivalence checks compare B0's netlists with
the mended RTL frozen at ``851dc8d``.

2 Result
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  slack        30 of 30 items passed, 336 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  drc          3 of 3 items passed, 4260 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup slack is +3.0 ps at SS and hold slack +7.7 ps at FF. The static drop
is 1.31% (9.2 mV) on VDD and 1.67% (11.7 mV) on VSS against 2.0%, the
standard cells take 6,820.9 um2 and the workload draws 270.6 mW at TT. The
own checks on this run's extraction pass: flat timing in both modes and
corners (func SS setup +3.0 ps, FF hold +7.7 ps), flat insertion 463.6 to
560.8 ps with 97.2 ps of skew at SS (302.7 to 373.7 ps, 71.0 ps at FF).
The pin comparison against A0's judged database passes. The full output
is kept in ``mbx_top_b0_signoff_4.txt``.
