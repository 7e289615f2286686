..
   ==========================================================================
   release_1_0.rst -- release 1.0, one clean make release of all levels
   ==========================================================================

=============================================
Release 1.0 (in progress)
=============================================

1 Release commit and run
========================

The release commit is ``fb3d1ca``. It was cloned into a folder of its own
in the build machine's cache area, beside the folder that holds the
working copy's build/, with an empty build/ inside it, and started there
in the background:

.. code-block:: text

   STAGE_PERIOD=1 make release

``make release`` runs ``make -j3 -k signoff RESUME=1`` (every level built
to GDS with the ECO round, judged by the sign-off command and by the own
scripts), then the views of all three levels with the pin maps, then
``signoff run --release`` on each level that passed. Every stage runs
through ``scripts/stage.sh``, which logs it in ``build/stages/stages.log``,
and ``scripts/mem_sample.sh`` samples the machine's used memory every 30 s.
A working period that ends before the run stops it; the next period runs
the same make in the same clone with ``STAGE_PERIOD`` set to its number,
and every stage that ended with status 0 is kept.

Thread counts are those of the signed-off builds: A0 8, B0 6, the slice's
build 8 and its sign-off 1. The detailed routes and the tops' sign-off runs
take one lock and run one at a time; the other stages of the two tops run
side by side.

2 Stages
========

The table below was made by ``python3 scripts/stage_table.py
build/stages/stages.log --memory build/stages/memory.log`` in the clone
at 02:33 UTC on 25 December, in working period 1. A stage with "no end"
was still running then; the stop at the end of the period cuts it off, and
it runs again from its start in period 2.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Lock wait
     - Start (UTC)
     - End (UTC)
     - Elapsed
     - Threads
     - Status
     - Peak MB
     - Period
   * - slice-build
     - -
     - 12-24 22:03:51
     - 12-24 22:58:16
     - 0:54:25
     - 8
     - 0
     - 13585
     - 1
   * - b0-place
     - -
     - 12-24 22:58:16
     - 12-24 23:11:46
     - 0:13:30
     - 6
     - 0
     - 1849
     - 1
   * - a0-place
     - -
     - 12-24 22:58:16
     - 12-24 23:12:00
     - 0:13:44
     - 8
     - 0
     - 1873
     - 1
   * - slice-signoff
     - -
     - 12-24 22:58:16
     - 12-25 00:24:40
     - 1:26:24
     - 1
     - 0
     - 6334
     - 1
   * - b0-cts
     - -
     - 12-24 23:11:46
     - 12-24 23:19:43
     - 0:07:57
     - 6
     - 0
     - 1558
     - 1
   * - a0-cts
     - -
     - 12-24 23:12:00
     - 12-24 23:19:40
     - 0:07:40
     - 8
     - 0
     - 1572
     - 1
   * - a0-grt
     - -
     - 12-24 23:19:40
     - 12-24 23:34:17
     - 0:14:37
     - 8
     - 0
     - 3066
     - 1
   * - b0-grt
     - -
     - 12-24 23:19:43
     - 12-24 23:32:04
     - 0:12:21
     - 6
     - 0
     - 3104
     - 1
   * - b0-route
     - 0:00:00
     - 12-24 23:32:04
     - 12-25 00:48:57
     - 1:16:53
     - 6
     - 0
     - 19359
     - 1
   * - b0-final
     - -
     - 12-25 00:48:57
     - 12-25 00:56:15
     - 0:07:18
     - 6
     - 0
     - 4121
     - 1
   * - a0-route
     - 1:14:40
     - 12-25 00:48:57
     - 12-25 02:04:51
     - 1:15:54
     - 8
     - 0
     - 27544
     - 1
   * - b0-eco-repair
     - -
     - 12-25 00:56:15
     - 12-25 01:05:48
     - 0:09:33
     - 6
     - 0
     - 3835
     - 1
   * - a0-final
     - -
     - 12-25 02:04:51
     - 12-25 02:12:27
     - 0:07:36
     - 8
     - 0
     - 4248
     - 1
   * - b0-eco-route
     - 0:59:03
     - 12-25 02:04:51
     - -
     - -
     - 6
     - no end
     - -
     - 1
   * - a0-eco-repair
     - -
     - 12-25 02:12:27
     - 12-25 02:19:55
     - 0:07:28
     - 8
     - 0
     - 3289
     - 1

Peak used memory of the machine: 27931 MB at 12-25 01:50:36 (537 samples; largest processes openroad.bin:27152 process_api:10 bash:4).

3 Results so far
================

Slice. The release build of the slice gave the same final DEF and
netlist as the signed-off slice build (run ``mbx_slice_signoff_6``), byte
for byte; its parasitics differ only in the date line. Its sign-off run
ended ``SIGNOFF PASS mbx_slice: 27 passed`` with the record check's 16
figures unchanged:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3725 s
   PASS  mutants      2 of 2 items passed, 5180 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check was not applicable in the clone (N/A): the command found
no folder of locked limits beside the clone to compare with. It was placed
beside the clone after the slice's run, so the tops' runs and the release
runs compare the lock. The lock check of the slice's configuration at the
release commit, run apart in the working copy (``signoff run
signoff/mbx_slice.toml --only lock``), passed 2 of 2 items.

Base builds of the tops. The final DEF of each top's base build is the
same line for line as the base build under its signed-off ECO round (B0:
run ``mbx_top_b0_eco_5``; A0: run ``mbx_top_route_6``, under runs
``mbx_top_eco_7`` and ``mbx_top_eco_8``), except for the supply pins,
which now include the M9 straps (run ``mbx_top_signoff_10``). A0's router
went through the same marker counts pass for pass as in run
``mbx_top_route_6`` (16,297 down to 24) and took 1 h 16 min at a 27.5 GB
peak.

A0's ECO repair printed the same repair lines as run ``mbx_top_eco_8``
(tap delay buffers taken out, hold buffers inserted, the trunk patch and
the count of nets routed again).

Memory. The peak used memory of the machine in period 1 is given under
the table. The lock kept the two routes apart: B0's route (19.4 GB) ran
beside A0's wait and the slice's sign-off (6.3 GB), and A0's route
(27.5 GB) beside B0's final report and ECO repair (4.1 and 3.8 GB).

4 Open
======

Not yet run at the end of period 1: B0's ECO route (running at the stop,
so it runs again from its start), A0's ECO route, both markers steps,
final reports and open-net checks, both tops' sign-off runs, the pin
comparison, the own scripts on both tops and their bad inputs, the views
of all three levels, and the release bars of the three levels. Verdicts,
own-script results, views and any figure that differs from the signed-off
runs are added when the run has ended.
