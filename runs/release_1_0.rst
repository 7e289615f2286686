..
   ==========================================================================
   release_1_0.rst -- release 1.0, one clean make release of all levels
   ==========================================================================

=============================================
Release 1.0
=============================================

1 Release commit and run
========================

The release commit is ``fb3d1ca``. It was cloned into a folder of its own
in the build machine's cache area, beside the folder that holds the
working copy's build/, with an empty build/ inside it, and started there
in the background. Each working period ran the same command in the same
clone, with its own period number:

.. code-block:: text

   STAGE_PERIOD=1 make release      (24 December 22:03 UTC)
   STAGE_PERIOD=2 make release      (25 December 03:04 UTC)

The run ended in period 2 at 08:54 UTC, and make printed ``release: make
exit status 0``. Every stage ended with status 0, and SIGNOFF PASS was
given at every level, both in sign-off and at the release bars.

``make release`` runs ``make -j3 -k signoff RESUME=1`` (every level built
to GDS with the ECO round, judged by the sign-off command and by the own
scripts), then the views of all three levels with the pin maps, then
``signoff run --release`` on each level that passed. Every stage runs
through ``scripts/stage.sh``, which logs it in ``build/stages/stages.log``,
and ``scripts/mem_sample.sh`` samples the machine's used memory every 30 s.
A stage that ended with status 0 is kept by the next period, and a stage
that a stop cut off runs again from its start. Nothing in the clone was
edited by hand. The make targets themselves write the pin map copies
``doc/pins_a0.csv`` and ``doc/pins_b0.csv`` in the clone.

Thread counts are those of the signed-off builds: A0 8, B0 6, the slice's
build 8 and its sign-off 1. The detailed routes, the ECO route, the markers
and open-net steps and the tops' sign-off runs take one lock and run one
at a time. The other stages of the two tops run side by side.

2 Stages
========

The table below was made by ``python3 scripts/stage_table.py
build/stages/stages.log --memory build/stages/memory.log`` in the clone
at 09:05 UTC on 25 December, after the run had ended. B0's ECO route was running when working period 1 ended. The stop
cut it off, and it ran again from its start in period 2 (its first row has
no end). That stage reads the repair's database and writes its own only at
its end, and the rerun wrote its marker report anew, so nothing of the cut
run was used.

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
   * - a0-eco-route
     - 0:00:00
     - 12-25 03:04:20
     - 12-25 04:01:36
     - 0:57:16
     - 8
     - 0
     - 18919
     - 2
   * - b0-eco-route
     - 0:57:16
     - 12-25 04:01:36
     - 12-25 04:53:26
     - 0:51:50
     - 6
     - 0
     - 17555
     - 2
   * - a0-eco-markers
     - 0:51:50
     - 12-25 04:53:26
     - 12-25 05:22:57
     - 0:29:31
     - 8
     - 0
     - 21155
     - 2
   * - b0-eco-markers
     - 0:29:31
     - 12-25 05:22:57
     - 12-25 05:23:01
     - 0:00:04
     - 6
     - 0
     - 419
     - 2
   * - a0-eco-finish
     - -
     - 12-25 05:22:57
     - 12-25 05:29:38
     - 0:06:41
     - 8
     - 0
     - 4259
     - 2
   * - b0-eco-finish
     - -
     - 12-25 05:23:01
     - 12-25 05:29:39
     - 0:06:38
     - 6
     - 0
     - 4143
     - 2
   * - a0-eco-opens
     - 0:00:00
     - 12-25 05:29:38
     - 12-25 05:30:14
     - 0:00:36
     - 8
     - 0
     - 1204
     - 2
   * - b0-eco-opens
     - 0:00:35
     - 12-25 05:30:14
     - 12-25 05:30:50
     - 0:00:36
     - 6
     - 0
     - 1185
     - 2
   * - pin-compare
     - -
     - 12-25 05:30:50
     - 12-25 05:30:52
     - 0:00:02
     - 1
     - 0
     - 16
     - 2
   * - a0-signoff
     - 0:00:36
     - 12-25 05:30:50
     - 12-25 06:13:45
     - 0:42:55
     - 8
     - 0
     - 12394
     - 2
   * - a0-check-flat-timing
     - -
     - 12-25 06:13:45
     - 12-25 06:24:46
     - 0:11:01
     - 2
     - 0
     - 3381
     - 2
   * - b0-signoff
     - 0:42:55
     - 12-25 06:13:45
     - 12-25 07:01:25
     - 0:47:40
     - 6
     - 0
     - 12438
     - 2
   * - a0-check-clock-insertion
     - -
     - 12-25 06:24:46
     - 12-25 06:30:42
     - 0:05:56
     - 2
     - 0
     - 3390
     - 2
   * - a0-check-slvt
     - -
     - 12-25 06:30:42
     - 12-25 06:30:44
     - 0:00:02
     - 2
     - 0
     - 461
     - 2
   * - a0-check-utilization
     - -
     - 12-25 06:30:44
     - 12-25 06:30:47
     - 0:00:03
     - 2
     - 0
     - 460
     - 2
   * - a0-scan-shift-slice
     - -
     - 12-25 06:30:47
     - 12-25 06:31:17
     - 0:00:30
     - 2
     - 0
     - 388
     - 2
   * - a0-scan-shift-top
     - -
     - 12-25 06:31:17
     - 12-25 06:35:06
     - 0:03:49
     - 2
     - 0
     - 2186
     - 2
   * - a0-reset-x
     - -
     - 12-25 06:35:06
     - 12-25 06:35:10
     - 0:00:04
     - 2
     - 0
     - 108
     - 2
   * - bad-check-flat-timing-bad
     - -
     - 12-25 06:35:10
     - 12-25 06:38:14
     - 0:03:04
     - 2
     - 0
     - 3337
     - 2
   * - bad-check-clock-insertion-bad
     - -
     - 12-25 06:38:14
     - 12-25 06:41:04
     - 0:02:50
     - 2
     - 0
     - 3314
     - 2
   * - bad-check-slvt-bad
     - -
     - 12-25 06:41:04
     - 12-25 06:41:04
     - 0:00:00
     - 2
     - 0
     - 13
     - 2
   * - bad-check-utilization-bad
     - -
     - 12-25 06:41:04
     - 12-25 06:41:05
     - 0:00:01
     - 2
     - 0
     - 127
     - 2
   * - bad-scan-shift-bad
     - -
     - 12-25 06:41:05
     - 12-25 06:41:36
     - 0:00:31
     - 2
     - 0
     - 388
     - 2
   * - bad-reset-x-bad
     - -
     - 12-25 06:41:36
     - 12-25 06:41:39
     - 0:00:03
     - 2
     - 0
     - 108
     - 2
   * - b0-check-flat-timing
     - -
     - 12-25 07:01:25
     - 12-25 07:12:18
     - 0:10:53
     - 2
     - 0
     - 3363
     - 2
   * - b0-check-clock-insertion
     - -
     - 12-25 07:12:18
     - 12-25 07:18:11
     - 0:05:53
     - 2
     - 0
     - 3412
     - 2
   * - b0-check-slvt
     - -
     - 12-25 07:18:11
     - 12-25 07:18:13
     - 0:00:02
     - 2
     - 0
     - 443
     - 2
   * - b0-check-utilization
     - -
     - 12-25 07:18:13
     - 12-25 07:18:15
     - 0:00:02
     - 2
     - 0
     - 444
     - 2
   * - b0-scan-shift-top
     - -
     - 12-25 07:18:15
     - 12-25 07:21:41
     - 0:03:26
     - 2
     - 0
     - 2180
     - 2
   * - views-slice
     - -
     - 12-25 07:21:41
     - 12-25 07:24:58
     - 0:03:17
     - 1
     - 0
     - 761
     - 2
   * - views-a0
     - -
     - 12-25 07:24:58
     - 12-25 07:28:41
     - 0:03:43
     - 1
     - 0
     - 1220
     - 2
   * - views-b0
     - -
     - 12-25 07:28:41
     - 12-25 07:32:16
     - 0:03:35
     - 1
     - 0
     - 1215
     - 2
   * - b0-release
     - 0:00:00
     - 12-25 07:32:16
     - 12-25 08:18:11
     - 0:45:55
     - 6
     - 0
     - 12309
     - 2
   * - slice-release
     - -
     - 12-25 07:32:16
     - 12-25 08:36:37
     - 1:04:21
     - 1
     - 0
     - 6334
     - 2
   * - a0-release
     - 0:45:55
     - 12-25 08:18:11
     - 12-25 08:54:52
     - 0:36:41
     - 8
     - 0
     - 12933
     - 2

Kept at the start of period 2, having ended earlier: slice-build, slice-signoff, b0-place, a0-place, a0-cts, b0-cts, a0-grt, b0-grt, a0-route, b0-route, a0-final, b0-final, a0-eco-repair, b0-eco-repair.

Peak used memory of the machine in period 1: 27931 MB at 12-25 01:50:36 (561 samples; largest processes openroad.bin:27152 process_api:10 bash:4).
Peak used memory of the machine in period 2: 24658 MB at 12-25 08:24:37 (701 samples; largest processes python3:11030 openroad.bin:6583 python3:2972).

3 Verdicts
==========

Every level gave SIGNOFF PASS with its recorded figures unchanged. The
verdict lines of the three runs are in ``runs/release_1_0.txt``, taken
from the release's make logs. These are their last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3725 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 2569 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  drc          3 of 3 items passed, 2854 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's lock check was not applicable (N/A): the command found no
folder of locked limits beside the clone, which was placed there after the
slice's run. The lock check of the slice's configuration at the release
commit, run apart in the working copy (``signoff run
signoff/mbx_slice.toml --only lock``), passed 2 of 2 items. Both tops'
runs compared the lock and passed it.

The figures of each run's report were compared key by key with those of
the signed-off runs (``mbx_slice_signoff_6``, ``mbx_top_signoff_9``,
``mbx_top_b0_signoff_3``). They are equal in every key but the bench's
simulation time (slice 31.7 s against 33.3 s, A0 44.4 s against 33.5 s,
B0 25.8 s against 33.4 s), which depends on the machine's load. The main
figures are given in the following table.

.. table:: Release figures (sign-off command)

   ======================= =============== =============== ===============
   Figure                  ``mbx_slice``   A0              B0
   ======================= =============== =============== ===============
   Setup slack, SS         +2.3 ps         +8.2 ps         +6.3 ps
   Hold slack, FF          +5.0 ps         +7.8 ps         +8.8 ps
   Static IR drop, worst   0.59%           1.68%           1.65%
   Router markers          0               0               0
   DRC markers judged      0               0               0
   Power, workload at TT   32.8 mW         270.7 mW        270.6 mW
   ======================= =============== =============== ===============

4 Own scripts
=============

The own scripts ran in the release after each top's sign-off, on the same
databases, and every one passed with the figures that the README states
for the signed-off runs (``check_final_6``, ``check_final_7``,
``check_final_b0_2``). The lines below are from their logs in the clone.

.. code-block:: text

   A0
   FLAT TIMING PASS func slow: setup 8.2 ps, hold 28.5 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 350.6 ps, hold 7.6 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 872.5 ps, hold 44.0 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1009.1 ps, hold 10.3 ps (top parasitics extracted)
   CLOCK INSERTION PASS func slow: insertion 465.2 to 560.7 ps, skew 95.6 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 305.2 to 377.3 ps, skew 72.1 ps, 47366 sinks (top parasitics extracted)
   SLVT PASS: 2 level(s) within 35%           (slice 0.3% of 21071, top 1.8% of 42573)
   UTILIZATION PASS                           (slice 54.7%, six plain channels 10.008 um, no rows)
   SCAN-SHIFT PASS                            (slice, 4 chains)
   SCAN-SHIFT PASS                            (top, 17 chains)
   RESET-X PASS: control outputs known from 8 cycles into reset to 400 cycles after release

   B0
   FLAT TIMING PASS func slow: setup 6.3 ps, hold 26.7 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 371.9 ps, hold 7.3 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 901.4 ps, hold 36.9 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1032.0 ps, hold 10.3 ps (top parasitics extracted)
   CLOCK INSERTION PASS func slow: insertion 469.7 to 555.2 ps, skew 85.5 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 304.4 to 372.8 ps, skew 68.4 ps, 47366 sinks (top parasitics extracted)
   SLVT PASS: 2 level(s) within 35%           (slice 0.3% of 21071, top 2.0% of 41668)
   UTILIZATION PASS                           (slice 54.7%, six plain channels 4.008 um, no rows)
   SCAN-SHIFT PASS                            (top, 17 chains)

   Pin comparison, on the two ECO rounds' final DEFs
   A0 die 505.624 x 314.550 um, B0 die 480.343 x 314.550 um, B0 is 5.000% narrower
   A0 pins: 1453 (east 70, north 672, south 674, supply 2, west 35)
   PIN COMPARE PASS: north, south and west pins equal to the database unit, east pins in A0 order and y on the B0 edge, none added or lost

The text in parentheses summarizes the lines above each verdict. Each own
script also ran on its bad input and failed there, as it must (stages
``bad-*``, each ending with status 0).

5 Databases against the signed-off runs
=======================================

The release databases were compared file by file with those of the
signed-off runs, which the working copy still holds.

.. table:: Release results against the signed-off runs

   ==================== ============================= =================================================
   Result               Signed-off run                Release
   ==================== ============================= =================================================
   Slice DEF, netlist   ``mbx_slice_signoff_6``       same byte for byte
   Slice parasitics     ``mbx_slice_signoff_6``       same but for the date line
   A0 base DEF          ``mbx_top_route_6``           same but for the supply pins
   B0 base DEF          ``mbx_top_b0_eco_5`` (base)   same but for the supply pins
   A0 ECO netlist, SDC  ``mbx_top_eco_8``             same byte for byte
   A0 ECO parasitics    ``mbx_top_eco_8``             same but for the date line
   A0 ECO DEF           ``mbx_top_eco_8``             same outside the PINS section
   B0 ECO netlist, SDC  ``mbx_top_b0_eco_5``          same byte for byte
   B0 ECO parasitics    ``mbx_top_b0_eco_5``          same but for the date line
   B0 ECO DEF           ``mbx_top_b0_eco_5``          same outside the PINS section
   ==================== ============================= =================================================

The one difference is the supply pins. The grid step of the release commit
makes every M9 strap of VDD and VSS a pin of its net (run
``mbx_top_signoff_10``), so the PINS section of each top's DEF holds the
same 1,453 pins with the M9 boxes added to the two supply pins. A0's base
route, both ECO routes and A0's markers step went through the same marker
counts pass for pass as in the signed-off runs (A0's base route 16,297
down to 24, A0's ECO route ending at 660 markers that the markers step
cleared, B0's ECO route ending at none).

6 Views
=======

The views of all three levels were built from the release databases
(stages ``views-slice``, ``views-a0`` and ``views-b0``, 3 to 4 minutes
each): GDS, LEF, Liberty and parasitics at the slow, typical and fast
corners, netlist, the SDC of both modes and the pin map of each level. The
pin map copies that make writes, ``doc/pins_a0.csv`` and
``doc/pins_b0.csv``, came out the same as the committed ones, so the clone
has no changed file.

Each view was compared with the working views of the signed-off
databases (run ``views_3``). The differences and their causes are listed
in the following table. Every other file is the same byte for byte.

.. table:: Views against run views_3

   ============================ =================================================================
   View                         Difference
   ============================ =================================================================
   Parasitics, every level      the date line
   GDS, slice                   the date fields, the layouts comparing equal in KLayout's
                                layout diff
   GDS, A0 and B0               186 (A0) and 177 (B0) boxes on the M9 pin layer and two labels,
                                the M9 supply pins of the database
   LEF, A0 and B0               the same M9 boxes, in one port of each supply pin instead of
                                one port per strap
   Liberty, B0                  the timing groups of ``cfg_rst_n`` and ``core_rst_n`` against
                                ``core_clk`` and ``cfg_clk`` are written in the other order,
                                with the same values
   ============================ =================================================================

The supply pins are the one change of the release commit that the build
reads (run ``mbx_top_signoff_10``). The LEF of run ``views_3`` had the
same M9 boxes, which its abstract step added for the abstract alone. The
order of a pin's timing groups in a written timing model is not fixed from
one run to the next. Sorted line by line, each B0 Liberty file is the same
as that of run ``views_3``.

7 Release bars
==============

``signoff run --release`` ran on each level of the release build, the
slice beside B0 and then A0, the tops one at a time under the lock. Each
passed with nothing left unrun:

.. code-block:: text

   SIGNOFF PASS mbx_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's lock check ran here and passed. The three runs went side by
side, so their lines are interleaved in the make log. The check summaries
in ``runs/release_1_0.txt`` are taken from each run's report instead. The
figures of each report are equal key by key to those of the release runs
on the earlier databases (``mbx_slice_release_1``, ``mbx_top_release_1``,
``mbx_top_b0_release_1``), but for the bench's simulation time. At the
release bars the mutants are scored by each level's own bench alone. The
slice's link bench catches 26 of 30 mutants of all kinds and 18 of 20 of
control, over the floors of 85% and 70%, with the same six survivors as
in ``mbx_slice_release_1``. They are listed in the README as open.

8 Memory
========

The peak used memory of the machine in each period is given under the
stage table. The lock kept the detailed routes apart. B0's base route
(19.4 GB) ran beside A0's wait and the slice's sign-off (6.3 GB), and
A0's base route (27.5 GB) beside B0's final report and ECO repair (4.1 and
3.8 GB). In period 2 the two ECO routes (18.9 and 17.6 GB) and A0's
markers step (21.2 GB) ran one at a time, and each sign-off run of a top
(12.4 GB) ran under the lock. A0's ran beside the pin comparison alone,
and B0's beside A0's own scripts (24.5 GB in all). The period's peak,
24.7 GB, came when A0's release bars ran beside the slice's.

9 Not checked
=============

The DRC deck ran on the windows that the command draws, as in every
sign-off run: 36 of the slice's 144, 327 of A0's 1,632 and 314 of B0's
1,568. The equivalence checks rest 362 of the slice's 15,401 and 84 of
each top's 27,448 compare points on 20,000 random cycles instead of a
proof, as in the signed-off runs. The memory samples are 30 s apart, so a
shorter peak can be missed. The views' timing models were not read back,
and their SDC files were not timed against the sign-off runs. The logs and
reports of the flat timing, clock insertion, SLVT and utilization scripts
were compared with those of the same scripts on the signed-off databases,
which the working copy keeps, and are the same but for the report paths
that the flat timing logs name. The scan shift and four-state logs were
compared by their verdicts and chain counts alone.
