..
   ==========================================================================
   mbx_top_eco_12.rst -- A0 ECO round 1 with edge rows and leaf delay
   ==========================================================================

=================================================
mbx_top ECO stage, run 12 (round 1)
=================================================

1 Run
=====

The first ECO round ran again on eight threads from A0's base route (run
``mbx_top_route_8``), with the scripts of commit ``072a83e``. Two faults of
the sign-off run ``mbx_top_signoff_11`` were traced to this round and
mended in its script.

- Static IR drop. Over each slice's port row the round cuts every margin
  M5 strap back from the port stub above it, so the outer rail of the two
  rows along the die edge has no strap via there and is fed only along
  itself. On the earlier rounds' final database 100 hold buffers stood in
  those two rows above slice 2 (none were there after the base route), and the
  rail read VDD 2.05% low at x = 295 um, 6 mV below the next rail down.
  New cells are now kept out of the two edge rows at both die edges while
  the round legalizes.
- Flat skew. On the parasitics of that run the top's registers span
  472.8 to 562.9 ps at SS, but only the eight registers behind one clock
  gate (``u_upd_xbar/g_input[7].u_dest_fifo``, entry 2) come before
  489.9 ps. A leaf whose first register comes more than 50 ps before the
  top registers' mean now gets LVT delay buffers.

B0's first round ran beside it on six threads, and a clean-clone CI trial
on three threads.

2 Result
========

.. code-block:: text

   [INFO FLW-0999] ECO: tap delay, 0 of 2 buffers taken out, centre of the top registers' span 526.7 ps to about 526.7 ps, target 524.4 ps.
   [INFO FLW-0978] ECO: leaf u_upd_xbar/g_input\[7\].u_dest_fifo/g_back.g_entry\[2\].entry_clk, 1 delay buffers, first register 478.0 ps to 493.8 ps, bound 490.5 ps.
   [INFO FLW-0977] ECO: new cells kept out of the edge rows 0.270 to 0.810 um and 313.740 to 314.280 um.
   [INFO RSZ-0046] Found 987 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2357 hold buffers.
   [INFO FLW-0970] ECO: 4731 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 0.

One delay buffer moved the early leaf by 15.8 ps. Hold repair added 2,357
buffers, 151 more than the earlier round, and none went into an edge row:
above slice 2 the row at y = 313.47 um now holds 77 of them (22 before),
the rows above it none. The route of the 4,731 changed nets took 58
minutes (18.4 GB) and left no marker. On the final extraction setup is
-1.7 ps (one endpoint) and hold +6.6 ps, so round 2 runs as planned.

The round's figures against the earlier round are given in the following
table (flow's final report, SS setup and FF hold).

.. list-table:: A0 ECO round 1
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Hold buffers added
     - Standard cells (um2)
     - Markers
   * - round 1, run ``mbx_top_eco_10``
     - -3.0
     - -0.4
     - 2,206 (database count)
     - not kept
     - 0
   * - round 1, this run
     - -1.7
     - +6.6
     - 2,357
     - 7,009.7
     - 0

The drop and the skew are judged on round 2's database by the sign-off run
and the flat check.
