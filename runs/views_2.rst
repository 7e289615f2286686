..
   ==========================================================================
   views_2.rst -- hand-off views of the signed-off slice
   ==========================================================================

=============================================
Slice views, run 2
=============================================

1 Run
=====

``make views-slice NUM_CORES=1`` built the slice's hand-off views from the
final results of run ``mbx_slice_route_6`` (signed off in run
``mbx_slice_signoff_5``): GDS, LEF, Liberty and SPEF at the slow, typical
and fast corners, the netlist, SDC for both modes and the pin map.

2 Result
========

The target ended without an error. The abstract and the three Liberty
models are byte for byte the files in ``build/mbx_slice/views`` that both
tops were built and judged with (compared with ``cmp``).

3 Not run
=========

The top view targets, whose sources are the A0 top after its ECO rounds and
a routed B0 after its own, were not run in this round.
