..
   ==========================================================================
   mbx_top_route_4.rst -- A0 top rebuilt with the fixes of sign-off run 2
   ==========================================================================

=============================================
mbx_top rebuilt after sign-off run 2
=============================================

1 Run
=====

``make top-floorplan top-place top-cts top-grt top-route top-final`` ran the
A0 top on eight threads from commit ``3120622``, with the routed slice views
of run ``mbx_slice_route_6``, alongside B0's run on six threads. The round
took the classes of run ``mbx_top_signoff_2`` that a floorplan or the flow's
settings cause:

- Port stubs are drawn 24 nm wide. At 48 nm, twice the minimum, the deck
  flagged 1,240 M5.W.3 and 14 M4.W.3 markers.
- The band's M5 to M7 straps stop 0.3 um from the slices' band edges
  instead of 0.5 um. At 0.5 um pdngen's strap ended 17 nm short of the
  band's first row's outer rail, so that rail had no via between the
  margins (VSS drop 2.15% beside slice 4).
- Slew is repaired to 75% of the 320 ps limit after placement and after
  global route (``SLEW_MARGIN``), since routed crossbar nets read up to
  451 ps where the global route had met the limit (3,393 pins over).
- Test-port wires longer than 120 um get a repeater every 120 um after
  placement. Flat timing had read 510 ps on the unbuffered ``scan_in[6]``
  wire to slice 3.

2 Result
========

The placement repair buffered more nets for the tighter slew target, and the
new step put 12 repeaters on the four long test-port wires.

.. code-block:: text

   [INFO RSZ-0038] Inserted 3655 buffers in 1086 nets.
   [INFO FLW-0993] Test port repeaters: 12 on 4 wires, longest wire 442.8 um.
   FIGURE top_register_insertion_ps min 479.8 mean 504.3 max 537.3 sinks 8094
   FIGURE slice_pin_insertion_ps min 311.6 max 313.3
   Total          8472348       1257320           14.84%             0 /  0 /  0

The tree met its margins (setup +21.4 ps, hold +9.8 ps with 2,205 hold
buffers), and the global route had no overflow. After the global route's
repair the worst register path had +20.7 ps of setup and -1.7 ps of hold
(a request FIFO's flag into an update FIFO's head register, fast corner).

The router took 15 passes and stopped at 21 markers
(16,956, 3,241, 2,202, 106, 69, 64, 64, then 21). All 21 are on M5 at
core-port stubs on the south edge (slices 4 and 7), where a margin VSS
strap of 120 nm stands over the 24 nm stub and its via to the M6 edge strap
starts 72 nm past the stub's end.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:core4_req_addr[2] net:VSS
     bbox = (32.6400, 0.5150) - (32.6640, 0.5520) on Layer M5
   violation type: Lef58EolKeepOut
     srcs: net:core4_req_addr[2] net:VSS

The same straps stood over the 48 nm stubs of run ``mbx_top_route_3``
without a marker, where the router could reach the wider stub off its
centre track. The ECO stage now cuts such strap ends back to their first
rail via 0.3 um or more past the stub (``top_eco.tcl``), and routes the
marked nets again.

The finish report, on the flow's extraction, is given in the following table
against the previous build.

============================== ================= =================
Figure                         mbx_top_route_3   mbx_top_route_4
============================== ================= =================
Worst setup, core_clk          -26.4 ps          -33.9 ps
Worst hold                     -8.7 ps           -7.0 ps
Pins over 320 ps slew          3,393             0
Router markers                 2                 21
Instances                      42,278            43,639
Worst VSS drop, flow's own     85.2 mV           45.3 mV
analysis
============================== ================= =================

The worst setup path runs from an input FIFO's head register into another
input's head clock-gate enable (``u_icg_part5``), the class that the ECO
stage repaired in run ``mbx_top_eco_1``. The flow's drop analysis uses its
own default sources and power, so it only compares the two builds. The
sign-off drop is judged after the ECO stage.

3 Runtime
=========

Floorplan 0.5 min, global placement 5.6 min, placement repair 2.7 min, tree
5.9 min, global route 9.7 min, detailed route 56.3 min (sharing the machine
with B0's route), finish 7.2 min.

4 Not checked
=============

No sign-off run has read this database. Its figures are the flow's.
