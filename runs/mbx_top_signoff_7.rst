..
   ==========================================================================
   mbx_top_signoff_7.rst -- A0 judged after ECO round 1, current scripts
   ==========================================================================

=============================================
mbx_top sign-off, run 7
=============================================

1 Run
=====

``signoff run signoff/mbx_top.toml -D eco_variant=eco -j 8`` judged the
database of ECO round 1 (run ``mbx_top_eco_6``), the first A0 database
made entirely by the scripts on main since the tap and ECO changes. Round
2 did not run. The own scripts then ran on the command's netlist and
SPEF (``make check-clock-insertion``, ``check-flat-timing``,
``check-slvt``, ``check-utilization``, in report folders of their own,
and ``make scan-shift-top`` on the round's netlist).

2 Verdict
=========

.. code-block:: text

   FAIL  routing      5 of 11 items passed, 1588 s
           fail rules/Metal_Spacing/M4: 233 in .../routing/violations.txt: clk_h1_east_out and u_cmd_bus/_043_ at 327.617 157.104 um, ...
           fail rules/Metal_Spacing/M6: 8 in ...
           fail rules/Metal_Spacing/M5: 4 in ...
           fail rules/Rect_Only/M5: 3 in ...: clk_root_out at 302.160 159.156 um, ...
           fail rules/Lef58EolKeepOut/M4: 2 in ...
           fail rules/Lef58EolKeepOut/M5: 1 in ...
   FAIL  drc          3 of 4 items passed, 2766 s
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (302.16, 159.17) in mbx_top, (302.18, 159.17) in mbx_top; stock blocks have none
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 6835, recorded as 6670.4 (within 133)
   SIGNOFF FAIL mbx_top (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults

Timing, slew and capacitance, equivalence, crossings, the grid and IR
drop, LVS, the benches on the netlist, coverage and mutants pass
(setup +6.6 ps, hold +5.3 ps). Every routing marker has a held trunk net
on one side: ``clk_trunk_3_out`` 110, ``clk_root_out`` 101,
``clk_h1_east_out`` 22, ``clk_h1_west_out`` 15, ``clk_trunk_1_out`` 3,
nearly all in the band's centre row at y = 156 to 159 um. The signal
nets beside them were routed by the ECO at spacings that hold for a
minimum-width wire, not for the trunk's wide segments. The router's own
check after the round saw none of them (its 9 markers are the trunk
against the rails), and in run ``mbx_top_signoff_6``, whose ECO let the
router compute pin access with the trunk held as special wires, there
were none. With pin access computed first and ``-no_pin_access`` the
router writes the held wires back as its own wires of the net (dropped
afterwards as copies), so it appears to space its neighbours against that
copy rather than against the wide special shapes; this was read from the
two runs and not proven. The M5 bend of ``clk_root_out`` at
(302.16, 159.17) um was already among the base route's markers, and the
held net is not routed again. The record check fails because the cell
area moved from the recorded run (more repair cells with the tap delays
out); it is re-recorded on a passing run.

3 Own scripts
=============

.. code-block:: text

   CLOCK INSERTION PASS func slow: insertion 468.6 to 563.8 ps, skew 95.2 ps, 47366 sinks (top parasitics extracted)
   CLOCK INSERTION PASS func fast: insertion 307.9 to 379.6 ps, skew 71.7 ps, 47366 sinks (top parasitics extracted)
   FLAT TIMING PASS func slow: setup 6.6 ps, hold 27.6 ps (top parasitics extracted)
   FLAT TIMING PASS func fast: setup 350.6 ps, hold 5.3 ps (top parasitics extracted)
   FLAT TIMING PASS shift slow: setup 872.2 ps, hold 44.0 ps (top parasitics extracted)
   FLAT TIMING PASS shift fast: setup 1008.9 ps, hold 10.3 ps (top parasitics extracted)
   SLVT PASS: 2 level(s) within 35%
   UTILIZATION PASS
   TRACE 17 chains, 47381 flops on chains, 47381 scan flops
   SCAN-SHIFT PASS

The flat skew meets 100 ps for the first time on A0 (95.2 ps against
102.9 ps in run ``check_final_4``), with the insertion at most 563.8 ps.

4 Next
======

The tap trim and the hold repair are kept. The trunk hold has now failed
in three ways: as FIXED wires (spacing read at minimum width, runs
``mbx_top_signoff_5`` and ``mbx_top_b0_signoff_1``), as special wires
with the router's pin access (DRT-0300 and a crash on B0, run
``mbx_top_b0_eco_3``), and as special wires with pin access first (this
run). The next attempt keeps the trunk out of the router's hands without
giving it a wire of the net to route: the held shapes become routing
obstructions for the round and the nets carry no wire until the release.
