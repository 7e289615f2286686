..
   ==========================================================================
   mbx_top_b0_eco_4.rst -- B0 ECO round with pin access before the hold
   ==========================================================================

=============================================
mbx_top_b0 ECO stage, stopped run
=============================================

1 Run
=====

``make top-b0-eco`` (from ``make signoff-top-b0-build``, commit ``1ea058e``)
ran on six threads from the routed B0 top of run ``mbx_top_b0_route_3``.
Pin access was computed by ``pin_access`` before the trunk was held, and
the route read it (``detailed_route -no_pin_access``).

2 Result
========

.. code-block:: text

   worst slack max -21.5
   worst slack min -15.1
   [INFO RSZ-0032] Inserted 730 hold buffers.
   [INFO FLW-0984] ECO: 13 trunk and H-tree nets keep their wires.
   [INFO FLW-0970] ECO: 3043 nets lose their wires and are routed again.
   [INFO DRT-0199]   Number of violations = 17870.
   ...
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0267] cpu time = 06:28:35, elapsed time = 01:10:33, memory = 24777.31 (MB), peak = 28422.12 (MB)
   [ERROR FLW-0986] ECO: the held net core_clk was routed while held.

The pin access step and the route passed the point where run
``mbx_top_b0_eco_3`` stopped (no DRT-0300), but the route took 70 minutes
where B0's earlier rounds took 28, its first pass left 17,870 markers,
and it ended with 32. The script then found a wire on the held port net
``core_clk`` after the route and stopped, as it must, before writing a
database. No slew violator was left for the driver sizing in this round.
3 Short routes of the base database
===================================

Two routes of B0's base database (run ``mbx_top_b0_route_3``), without the
ECO's repair, held the same 13 nets and ran two router passes on six
threads each:

- with ``pin_access`` first and ``detailed_route -no_pin_access``, the route
  ended (62 markers after its first pass, 35 minutes) and every one of the
  13 held nets, ``core_clk`` first, then had a regular wire as well as its
  special wires;
- with the router's own pin access, the route ran its passes and then
  crashed while writing pin access back:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The second is the place where run ``mbx_top_b0_eco_3`` stopped with
DRT-0300, now without any ECO change, so B0's stop comes from the router's
pin access write-back with the held nets special, not from the repaired
cells. The first is the path kept: the release of the held nets now drops
a wire whose shapes all lie on the net's held shapes, as the router's copy
of them, and stops on any other wire.
