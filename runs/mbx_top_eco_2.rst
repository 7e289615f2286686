..
   ==========================================================================
   mbx_top_eco_2.rst -- ECO stage on the rebuilt top, first round
   ==========================================================================

=============================================
mbx_top ECO stage, first round on run 4
=============================================

1 Run
=====

``make top-eco`` ran ``top_eco.tcl`` on eight threads on the routed top of
run ``mbx_top_route_4``, with the one-site legalization padding and the
margin strap cut of commit ``1a34c2f``, then ``top_eco_markers.tcl`` and the
flow's final report and GDS on the result. Commit ``3d51298`` holds the
stage as these steps. The markers step ran before its last command, which
copies the router's last report to ``final_route_drc.rpt`` for the second
round, was added, so that copy was made by hand for this run.

2 Result
========

The repair met its margins on the flow's extraction of run 4. No pin lost
its access point in the route this time.

.. code-block:: text

   == Before the ECO
   worst slack max -33.9
   worst slack min -9.2
   final |       0 |      29 |        0 |      0 |     0 |    +0.0% |    5.267 | ...
   [INFO RSZ-0032] Inserted 183 hold buffers.
   [INFO FLW-0970] ECO: 762 nets lose their wires and are routed again.
   [INFO FLW-0976] ECO: 56 margin strap ends cut back from port stubs.
   [INFO FLW-0971] ECO: 14 nets with router markers are routed again.

The slew repair had nothing to do. The route cleared the 21 port-stub
markers in 15 passes (2,176, 202, 175, then 11) and ended with 8 markers, all
on the trunk nets on their wide rule beside the M1 and M2 rails at the
trunk buffers (``clk_root_out``, ``clk_h1_west_out``, ``clk_trunk_2_out``,
``clk_trunk_3_out`` and the trunk repeater's net), none of which the repair
had changed. The router had ripped them up around the new cells.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS net:clk_root_out
     bbox = (248.1340, 157.6440) - (248.1710, 157.6710) on Layer M2

The markers step put those five nets on the default rule and routed them
again: 27 markers after the first pass and none after the sixth.

3 Timing after the reroute
==========================

The final report of the ECO variant, extracted again, is given in the
following table. Its constraints are the flow's, with 10 ps more hold
uncertainty at the slice clock pins than sign-off's.

============================== ================= ==========================
Figure                         Before the ECO    After the ECO and markers
============================== ================= ==========================
Worst setup                    -33.9 ps          -6.6 ps
Worst hold                     -9.2 ps           -19.1 ps
Pins over 320 ps slew          0                 0
Router markers                 21                0
============================== ================= ==========================

The setup miss is a credit counter of the request crossbar's output 4 into
its input 4's head clock-gate enable (``u_icg_part1``), the class repaired
before the route, which the reroute moved by 12 ps. The hold miss is a
core-port input into slice 1 (``core1_req_addr[4]``). Among the trunk
nets now on the default rule is the root's west branch
(``clk_h1_west_out``), which drives slices 0, 1, 4 and 5 but not the top's
registers, so those slices are likely clocked later against the ports'
budgets. The slice clock pins' arrival was not measured on this database.
The second ECO round (``make top-eco2``) repairs it on its own
extraction.

4 Not checked
=============

No sign-off run has read this database.
