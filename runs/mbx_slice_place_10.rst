..
   ==========================================================================
   mbx_slice_place_10.rst -- scan chains stitched clock gate by clock gate
   ==========================================================================

=================================
mbx_slice placement, tenth run
=================================

1 Run
=====

In the fifth clock tree run, 424 of the 3,838 scan links between registers
of different clock gates needed hold buffers, and none of the 1,061 links
between registers of one gate did. The chains now take the registers
behind one clock gate one after another. The gates' groups are ordered as
the single flops were before: four strips west to east, north through the
west half of a strip and back south through the east half. The RTL and the
rest of the flow were those of the ninth run. The placed slice was built
with ``make -f flow/flow.mk slice-cts NUM_CORES=8``, which also built the
sixth clock tree.

2 Result
========

On the ninth run's global placement, the new order left 361 links between
gates, against 3,838 in the fifth clock tree run, and the chains grew from
about 8 mm (fifth run) to 22.4 mm of flop-to-flop distance, 4.6 um a link on
average. The links were counted by walking each scan input back to its
driving flop in an odb session on the stitched database.

.. code-block:: text

   ('other gate', False) 361
   ('same gate', False) 4538
   SI hops 4903 total um 22391 avg 4.57 max 52.9

Placed timing is unchanged, and the global route uses 20.3% of its
resources against 18.7%, with no overflow. The floorplan check passed with
chains of 1,225 and 1,226 flops, and the early sign-off check passed. The
hold repair after the tree is given with the sixth clock tree run.

3 CI path
=========

The CI steps were timed once more from an empty build folder through the
top-level Makefile, on eight threads with about six other threads busy.

.. code-block:: text

   make slice-place NUM_CORES=8                       323 s
   make check-floorplan                                 1 s   FLOORPLAN CHECK PASSED
   make check-floorplan-bad                             1 s   fails as planted
   signoff run signoff/mbx_slice.toml --early ...      23 s   SIGNOFF PARTIAL, 5 passed
   total                                              348 s

The slice flow now synthesizes only the files that
``designs/mbx_slice.json`` lists, and gave the same netlist as from every
file in ``rtl/``, so a change to the top's RTL no longer rebuilds the
slice.

4 Figures
=========

The figures of the ninth and tenth runs are given in the following table.

======================== =========== ===========
Figure                   Run 9       Run 10
======================== =========== ===========
Setup WNS (ps)           0.0         0.0
Setup TNS (ps)           0           0
Hold WNS, ideal (ps)     -1.5        -1.5
Global route usage       18.7%       20.3%
Global route overflow    0           0
Cell area (um2)          6,784       6,784
Utilization              53.3%       53.3%
Instances                21,469      21,469
======================== =========== ===========

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run.
