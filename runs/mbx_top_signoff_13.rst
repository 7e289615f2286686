..
   ==========================================================================
   mbx_top_signoff_13.rst -- A0 sign-off of the mended RTL
   ==========================================================================

=============================================
mbx_top sign-off, run 13
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -j 8`` judged A0's second ECO round
(run ``mbx_top_eco_13``) at commit ``4a75f66``, beside B0's sign-off on
seven threads, in 70 minutes (12.6 GB). The run before it on the same
database (``mbx_top_signoff_12``) was stopped after 25 minutes: its drop
check passed on both rails but failed on the stale pending row for VDD
(``nothing fails under the pending row mbx_top:ir:drop/VDD: remove the
row``), so the row was removed and the run started again. The own flat
checks ran on the extraction of run ``mbx_top_signoff_12``, which is that
of the same database.

2 Result
========

.. code-block:: text

   PASS  slack        30 of 30 items passed, 185 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 4211 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures against run ``mbx_top_signoff_11`` (the layout before the ECO
script change) are given in the following table.

.. list-table:: A0 sign-off figures
   :header-rows: 1

   * - Figure
     - Run ``mbx_top_signoff_11``
     - This run
   * - Setup slack, SS (ps)
     - +5.6
     - +4.6
   * - Hold slack, FF (ps)
     - +5.8
     - +9.0
   * - Static drop VDD / VSS
     - 2.05% (fail) / passed
     - 1.47% (10.3 mV) / 1.67% (11.7 mV)
   * - Flat skew, SS / FF (ps, own check)
     - 100.6 (fail) / 73.6
     - 87.1 / 67.7
   * - Standard cell area (um2)
     - 6,900.9
     - 6,906.1
   * - Power, workload at TT (mW)
     - 270.7
     - 270.7
   * - DRC, record
     - not reported
     - pass, 17 of 17

The worst VDD point is now hold16989 at (298.161, 310.230), in the north
margin above slice 2 but below the edge rows. The full output is kept in
``mbx_top_signoff_13.txt``.
