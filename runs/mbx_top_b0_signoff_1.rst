..
   ==========================================================================
   mbx_top_b0_signoff_1.rst -- first sign-off of the B0 top
   ==========================================================================

=============================================
mbx_top_b0 sign-off, run 1
=============================================

1 Run
=====

``signoff run signoff/mbx_top_b0.toml -j 6 --record`` judged the B0 top of
run ``mbx_top_b0_eco_2`` (flow variant ``eco2``, commit ``1253493``), with
the trunk and H-tree nets held as FIXED wires through both ECO routes. It
ran beside A0's sign-off (run ``mbx_top_signoff_5``).

2 Result
========

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 217 s
           fail slew/func/SS: 1 pins over; worst u_upd_xbar/g_output[4].u_tx/_163_/Y 0.3374 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_upd_xbar/g_output[4].u_tx/_163_/Y 0.3374 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 218 s
   PASS  equiv
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed, 1433 s
           fail rules/Metal_Spacing/M4: 14 in .../routing/violations.txt: clk_root_out and u_cmd_bus/net14570 at 260.001 157.608 um, ...
   PASS  drc
   SIGNOFF FAIL mbx_top_b0 (not signed off): 27 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

============================== ==================
Figure                         mbx_top_b0_signoff_1
============================== ==================
Worst setup (func SS)          +9.8 ps
Worst hold (FF)                +8.8 ps
Pins over 320 ps slew          1 (337.4 ps)
Static drop VDD / VSS          1.40% / 1.41%
Routing markers                14
Power, workload at TT          270.5 mW
Die area                       151,092 um2
============================== ==================

The equivalence of B0's netlists with the frozen RTL passes in this run.

3 Causes
========

The routing markers are of the same class as A0's in run
``mbx_top_signoff_5``: signal nets routed beside the held trunk net
``clk_root_out`` at the minimum spacing from the 24 nm path that the router
read, where the wire is 72 nm wide.

The slew miss is an INVx2 in the update crossbar's output register to slice
4, which drives ``xupd_flit[15]`` over a long wire. The flow's final report
shows it too (337.37 ps). ``repair_design`` in the second ECO round found
it and changed nothing. The ECO script now sizes such a driver up after
``repair_design`` (INVx2 to INVx4 here). On this database that change,
tried in a scratch session with the flow's constraints and the round's
SPEF, leaves no pin over the limit.
