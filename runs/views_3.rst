..
   ==========================================================================
   views_3.rst -- hand-off views of the first ECO rounds
   ==========================================================================

=============================================
Hand-off views, run 3
=============================================

1 Run
=====

``make views NUM_CORES=2`` built the views of all three levels: the slice
from run ``mbx_slice_route_6``, A0 from its first ECO round (run
``mbx_top_eco_7``, signed off in run ``mbx_top_signoff_9``) and B0 from its
first ECO round (run ``mbx_top_b0_eco_5``, judged in run
``mbx_top_b0_signoff_2``). Each top target chose the ``eco`` variant by
itself. The run took about 16 minutes, beside two sign-off runs.

2 Result
========

Every target ended without an error, and no session logged a warning or
an error. The abstract sessions made pins of the top supply layer's
straps as follows.

.. code-block:: text

   [INFO FLW-0971] Abstract: 93 M9 straps of VDD made pins.     (A0)
   [INFO FLW-0971] Abstract: 93 M9 straps of VSS made pins.
   [INFO FLW-0970] Pin map: 1451 pins in mbx_top_pins.csv.
   [INFO FLW-0971] Abstract: 88 M9 straps of VDD made pins.     (B0)
   [INFO FLW-0971] Abstract: 89 M9 straps of VSS made pins.

The pin map copies ``doc/pins_a0.csv`` and ``doc/pins_b0.csv`` changed only
in the line that names their source database. The pin comparison on the
two ECO rounds' final DEFs passes:

.. code-block:: text

   A0 die 505.624 x 314.550 um, B0 die 480.343 x 314.550 um, B0 is 5.000% narrower
   PIN COMPARE PASS: north, south and west pins equal to the database unit, east pins in A0 order and y on the B0 edge, none added or lost

3 Not checked
=============

The models were not read back in this run, and the written SDC files were
not compared with the sign-off runs' timing.
