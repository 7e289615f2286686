..
   ==========================================================================
   rtl_repair_1.rst -- three RTL faults mended, and the new layout chosen
   ==========================================================================

=================================================
RTL repair 1 (zeroing install, short resets)
=================================================

1 Faults
========

Three faults of the RTL frozen at ``a38254a`` were found by simulation
against *Baikal-MBX interface*. Each has a new check in the top-level
testbench. The earlier RTL (commit ``74cf1b6``) was simulated with the
testbench of commit ``920a6ba``, built as the sign-off command builds it,
and each of the three runs failed with the lines below.

**Stale words after a zeroing install.** An install sets its tag at the end
of stage L1, so a load finds the new line from the next cycle, but the slot
is zeroed only in the next two cycles. A load that lost a data bank retries
and wins over the line pipeline, which stalls the zeroing write, so in a
run of loads a retry read the earlier line's words. The data banks now
answer a retry of a half whose zeroing write is pending with zero (plan,
section 6; review row R19).

.. code-block:: text

   BENCH FAIL loads: core cycle 6021, cfg cycle 3010: core 1 load of line 24d word 4
   returned 754b0d808b9bf85d, expected 0000000000000000

**Lost command after a short configuration reset.** The sequencer took the
request of subscribe A while the decoder was being reset. The decoder came
out of reset on an idle flag synchronized before that capture, accepted
subscribe B, and the sequencer missed the short low phase between the two
requests, so B was answered with A's result and never ran. The sequencer
now acknowledges only a command whose request stayed high while it ran and
leaves its done state once it has seen the request fall. The decoder acts
only on synchronized flags sampled from the second cfg edge after a reset
of either domain (plan, section 8.1; rows R20 and R22).

.. code-block:: text

   BENCH FAIL cfg_reset: core cycle 3546, cfg cycle 1773: reset pulse -1.20 ns after edge n,
   1.50 ns low: answer 10000000 at edge n+20, expected 10400000 for 13975f86 taken at edge n+4

**Ready during the mask clear after a short core reset.** The decoder's copy
of ``core_rst_n`` rose before the sequencer's cleared idle flag had
crossed, so ``cfg_in_ready`` was high for one cfg cycle inside the clear.
The same trust window mends it (row R21).

.. code-block:: text

   BENCH FAIL core_reset: core cycle 10115, cfg cycle 5058: cfg_in_ready high 1 cfg edges
   after a command was answered fault, before the mask clear ended

The checks fail in 2 of 16 trials (``loads``), 6 of 16 (``cfg_reset``) and
2 of 8 (``core_reset``) on the earlier RTL, and in none on the mended RTL.
A review of the changed plan, made from the requirements, the plan and the
interface alone, found the first trust window one edge short of the
sequencer's latest capture (row R22), and rules of the crossing that the
plan had not stated (R23). It found no fault in the install rule once the
plan stated that a new load waits behind a retry.

2 Layout
========

The mended RTL changes the slice's data banks and the top's decoder and
sequencer, so every level needs a new layout. It is built anew from the
mended RTL, which is the new RTL freeze (plan, section 18), rather than as
an ECO on the earlier databases, for three reasons:

- The change is in the logic of every slice instance and of the top. As
  an ECO it would be a logic change of eight hardened copies and the top,
  with new cells placed into routed databases, for a change that the
  flow builds anyway.
- The earlier databases were not on the build machine, which had been
  replaced, so an ECO would first have rebuilt them from ``74cf1b6``, at
  the cost of a new layout.
- ``make signoff`` builds every level from the RTL, so a new layout keeps
  one build path for the released databases.

The spare cells of plan section 19 stay in every level. The trial
metal-only change (``make top-spare-trial``) was written for the layout of
``74cf1b6`` and has not been run. It stays in the tree, outside ``make
signoff`` and CI.

Function checks on the mended RTL (``signoff run signoff/mbx_top.toml -j 2
--only lock,design,bench,mutants,coverage``): lock, design, bench (15 of
15), coverage and mutants pass, with the throughput and latency unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 897 s
   figures: bench_stores_per_kcycle=4000 bench_wake_latency_cycles=13
