..
   ==========================================================================
   slice_mutants_1.rst -- the slice's six surviving mutants examined
   ==========================================================================

=============================================
Slice mutants, run 1
=============================================

1 Run
=====

Six mutants of the slice survive at the release bars (runs
``mbx_slice_release_1`` and ``release_1_0``). Each was examined for a test
that could catch it, on the same draw:

.. code-block:: text

   signoff run signoff/mbx_slice.toml --only design,bench,mutants -j 4 --out build/helper_mutants/run1

The command refuses ``--release`` together with ``--only`` ("a release runs
every check: drop --only"), so the release-bar scores were read from the
run's notes, which give the design bench's share alone. At a release an
``[[extra_bench]]`` does not count, so the bench that binds there is the
top-level testbench with the slice at ``dut.u_slice0``, not the slice's
link bench.

.. table:: Scores of run 1

   ======================================= ============== ==============
   Bench                                   All kinds      Control
   ======================================= ============== ==============
   Both benches                            26 of 30       19 of 20
   Top-level bench alone (release bars)    26 of 30       18 of 20
   ======================================= ============== ==============

2 Survivors
===========

For five of them a scratch copy of the top-level bench counted, over all 11
of its runs, the cycles in which the mutant's change could show at an
output. That copy is not kept. Every run still passed with each mutant on.
The results are given in the following table.

.. table:: Survivors and their reasons

   ==== =============================== ====================================== ==========================================
   ID   Place                           Change                                 Finding
   ==== =============================== ====================================== ==========================================
   14   ``mbx_core_port.sv`` line 285   ``next_entry_q == oldest_q`` stuck 1   Redundant. While the oldest entry is not
                                                                               live the response queue is empty and the
                                                                               two pointers are equal; the case where
                                                                               they differ never occurred in 62,699
                                                                               cycles with a request at the head.
   18   ``mbx_core_port.sv`` line 342   entry 0's ``allocated`` stuck 1        Redundant. A response is finished only
                                                                               for a dispatched entry, so a live flag
                                                                               set early changes no retire; the case
                                                                               never occurred. ``live`` stuck at 0 is
                                                                               caught (mutant 0).
   29   ``mbx_core_port.sv`` line 205   ``used_q != 4`` becomes ``!= 6``       Redundant. Ready counts entries two
                                                                               edges ahead, so no request reaches the
                                                                               head while four entries are taken; the
                                                                               count never passed 3 in any run.
   99   ``mbx_core_port.sv`` line 207   ``is_arm`` stuck 1                     Redundant. Ready needs the store buffer
                                                                               to be empty next cycle, so at most two
                                                                               stores follow a ready and they fit; a
                                                                               store at the head with a full buffer
                                                                               occurred in 0 cycles (buffer full in
                                                                               477).
   31   ``mbx_clock_gate.sv`` line 12   clock inverted (tag gate, set 19,      Not visible in a zero-delay simulation.
                                        way 3)                                 The tag is written at the falling edge
                                                                               inside the install cycle, while the way
                                                                               is still invalid, and its valid bit at
                                                                               the usual edge; 3 installs and 56 later
                                                                               hits through that way all passed.
   95   ``mbx_link_rx.sv`` line 63      home request receiver's parity error   Caught by the link bench (``+test=links``,
                                        stuck 0                                "home store with a parity error returned
                                                                               0 credits"). Not reachable from the top's
                                                                               ports, since every link word is made
                                                                               inside the block with its parity and the
                                                                               crossbars pass it on checked.
   ==== =============================== ====================================== ==========================================

No test was added, since none can catch the four redundant ones or mutant
31, and mutant 95 is already caught by the only bench that can reach it.
The design and the draw were not changed.

3 Weaknesses
============

- The all-kinds score is exactly at its bar (26 of 30 against 85%). A
  draw that adds one survivor, by another seed or an RTL text change that
  moves the draw, fails the release.
- The top-level bench's runs took 41.7 s together, over the 40 s that the
  command asks for (it notes this, and it was so in release 1.0).
- Parity faults are tested only in the link bench, which does not count
  at a release, so control mutants there always count as survivors at
  the release bars.
- The guards of mutants 14, 18, 29 and 99 cannot change the behaviour,
  which sits against the rule that every cell serves the function. The
  RTL is frozen, so they stay and are listed here.
- Neither bench fills the core port's four response entries behind a
  delayed oldest response. By the reading above that state cannot be
  reached, which would make it a gap in coverage and not a fault.
