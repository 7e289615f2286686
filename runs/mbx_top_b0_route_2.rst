..
   ==========================================================================
   mbx_top_b0_route_2.rst -- B0 top routed with the fixes of A0's run 2
   ==========================================================================

=============================================
mbx_top_b0 routed, run 2
=============================================

1 Run
=====

``make top-b0-floorplan top-b0-place top-b0-cts top-b0-grt top-b0-route
top-b0-final`` ran the B0 top on six threads from commit ``3120622``,
alongside A0's run ``mbx_top_route_4`` on eight, with the same scripts and
slice views. Its database of run ``mbx_top_b0_route_1`` was set aside,
because the port stubs, the band strap ends, the slew target and the
test-port repeaters all change the floorplan or the placement.

2 Result
========

The pin map check and the pin comparison against A0's new floorplan passed
before placement.

.. code-block:: text

   PIN COMPARE PASS: north, south and west pins equal to the database unit, east pins in A0 order and y on the B0 edge, none added or lost
   [INFO FLW-0993] Test port repeaters: 12 on 4 wires, longest wire 423.7 um.
   FIGURE top_register_insertion_ps min 448.9 mean 484.1 max 518.7 sinks 8094
   FIGURE slice_pin_insertion_ps min 307.1 max 308.5
   Total          7193999       1212434           16.85%             0 /  0 /  0

The tree met its margins (setup +20.4 ps, hold +9.6 ps with 2,587 hold
buffers), the global route had no overflow, and setup after its repair was
met. The router took 15 passes (16,816, 3,418, 2,458, 121, 70, 65, 65, then
21) and stopped at the same 21 markers as A0's, at the south core-port stubs
under margin VSS straps, which lie at the same coordinates in both
revisions.

The finish report, on the flow's extraction, is given in the following table
against A0's.

============================== ================= ====================
Figure                         mbx_top_route_4   mbx_top_b0_route_2
============================== ================= ====================
Worst setup                    -33.9 ps          -26.0 ps
Pins over 320 ps slew          0                 1
Router markers                 21                21
Instances                      43,639            43,612
Worst drop, flow's own         45.3 mV           46.5 mV
analysis
============================== ================= ====================

The pin comparison was run again on the routed databases, A0's of run
``mbx_top_route_4`` and of its ECO round ``mbx_top_eco_3`` against B0's,
and passed both times, and ``make pin-compare-bad`` still refused its bad
cases.

.. code-block:: text

   PIN COMPARE PASS: north, south and west pins equal to the database unit, east pins in A0 order and y on the B0 edge, none added or lost

After the route, B0's first ECO round ran (repair, route and markers
step). Its second round, open-net check and sign-off have not run.

3 Runtime
=========

Floorplan 0.4 min, global placement 5.4 min, placement repair 2.9 min,
tree 6.1 min, global route 10.9 min, detailed route 69.1 min (sharing the
machine with A0's route), finish 6.6 min.

4 Not checked
=============

No sign-off run has read this database. Its figures are the flow's.
