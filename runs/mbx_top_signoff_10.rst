..
   ==========================================================================
   mbx_top_signoff_10.rst -- A0's signed-off database with M9 supply pins
   ==========================================================================

=============================================
mbx_top sign-off, run 10 (supply pins)
=============================================

1 Run
=====

The top's grid had supply pins only where its straps meet the die edge, and
the views session made the M9 straps pins for the abstract alone, so the
LEF showed pins that the DEF and the GDS did not have. The grid step now
makes them itself: ``flow/scripts/top_supply_pins.tcl`` runs after the
grid is built (``POST_PDN_TCL``) and adds every M9 strap of each supply net
to that net's pin, box for box; the views session no longer adds them.

Before the change was adopted, the same script was run on a copy of A0's
signed-off database, ECO round 1 of run ``mbx_top_eco_8``
(``make top-supply-pins-copy``: database and DEF written by
``flow/scripts/top_supply_pins_copy.tcl``, GDS by the flow's merge step,
into the flow variant ``pins``), and judged with its own output folder:

.. code-block:: text

   signoff run signoff/mbx_top.toml -D eco_variant=pins -j 8 --out build/signoff/mbx_top_pins

2 Result
========

.. code-block:: text

   [INFO FLW-0993] 93 M9 straps of VDD made pins.
   [INFO FLW-0993] 93 M9 straps of VSS made pins.
   PASS  lvs          7 of 7 items passed, 705 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  routing      6 of 6 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 3025 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The copy passes as the database without the pins did (run
``mbx_top_signoff_9``), and the record check found its 17 recorded figures
unchanged. All verdict lines are in ``runs/mbx_top_signoff_10.txt``. The
change was adopted for A0 and B0, which reads A0's flow settings.

Run on the A0 floorplan of the base build (grid step alone, in a scratch
work folder), the hook made the same 93 pins a net, and the special wires
of the DEF were the same line for line as without it. OpenROAD's own pin
layer (``define_pdn_grid -pins M9``) was tried first on the same floorplan
and not taken: it stretches every M9 strap to the die edge and 9 nm beyond
it (y from -9 to 314,559 nm on a die 314,550 nm high).

The machine's used memory, sampled every 15 s, peaked at 22.2 GB during
this run, with the command's own process at 9.3 GB.

3 Not checked
=============

The DRC deck ran on 327 of the die's 1,632 windows, as in every sign-off
of the top. The copy was not rebuilt through the flow; the release build
makes the pins in the grid step.
