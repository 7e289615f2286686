..
   ==========================================================================
   mbx_slice_place_4.rst -- slice placement with the planned port budgets
   ==========================================================================

=================================
mbx_slice placement, fourth run
=================================

1 Run
=====

The constraints of the first two runs gave six control inputs 750 ps
outside the slice, and the test ports no budget in the functional mode.
The slice port budgets of *Baikal-MBX plan*, section 14, give every link,
command, ``slice_id`` and ``core_rst_n`` input 1.00 ns outside, ``scan_en``
0.85 ns, the scan ports 1.00 ns and every port 5.0 ns in shift mode. The
constraints were changed to those figures, and the sign-off configuration
now holds the same budgets. The slice was placed again with
``make -f flow/flow.mk slice-place NUM_CORES=8`` on the RTL of 12:52 UTC,
which added the core port's store buffer (4,881 flops against 4,721).

2 Result
========

Setup failed by 124 ps, and every failing path starts at an input port. The
failing endpoints are counted by startpoint in the following listing, with
the worst path.

.. code-block:: text

   port scan_en                                        1835
   port core_rst_n                                      352
   port xupd_valid                                        8
   port hupd_credit                                       3
   port hreq_valid                                        3
   port xreq_credit                                       3
   register in pending_op_q[1]$_DFF_P_                    3

   Startpoint: hupd_credit (input port clocked by core_clk)
   Endpoint: u_home/credits_q[2]$_SDFF_PN1_
                        1000.0 1000.0 ^ input external delay
        1    3.0   23.0   27.3 1029.1 ^ input109/Y (BUFx2_ASAP7_75t_L)
        3    2.0   86.4   54.3 1140.3 ^ u_home/_665_/CON (FAx1_ASAP7_75t_R)
        1    1.0   17.0   58.6 1275.3 v u_home/_654_/Y (XNOR2x2_ASAP7_75t_R)
                               -124.1   slack (VIOLATED)

3 Diagnosis
===========

With 1.00 ns outside, an input has about 125 ps for logic after its port
buffer, the setup time and the uncertainty. The credit inputs pass a
full-adder counter (five levels), the link valids the receive FIFO's
occupancy adder, and ``core_rst_n`` is the reset term of every register
with a fan-out of about 4,900. These causes lie in the RTL, which was
changed for the next run: ``core_rst_n`` and the returned credits are
registered at the slice edge, and the FIFO occupancy is a thermometer code
that counts a push one cycle late.

``scan_en`` reaches 4,881 scan flops and 330 clock gates through a tree that
the resizer builds for slew and capacitance, not for delay. Its 400 ps
inside the slice are met by setup repair on the placed database, which the
fifth to eighth runs ran as a step of its own and the ninth run moved into
the place stage.

The scan chains were not stitched in this run. From the next run on, they
are stitched by location after global placement (four chains of equal
length), before the placement checks.

4 Figures
=========

The figures of the third run and of this one are given in the following
table.

======================== =========== ===========
Figure                   Run 3       Run 4
======================== =========== ===========
Input budgets            split       plan
Setup WNS (ps)           -5.5        -124.1
Setup TNS (ps)           -59         -36,746
Hold WNS, ideal (ps)     0.0         -5.4
Global route overflow    0           0
Cell area (um2)          6,645       6,759
Instances                20,870      21,588
======================== =========== ===========

The early sign-off check passed on this database (``signoff run
signoff/mbx_slice.toml --early`` on the placed database). The SRAM views
are typical-only, so every figure here is an estimate.
