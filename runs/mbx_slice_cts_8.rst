..
   ==========================================================================
   mbx_slice_cts_8.rst -- SRAM clock pins on the register tree, not kept
   ==========================================================================

================================
mbx_slice clock tree, eighth run
================================

1 Run
=====

The builder puts the six SRAMs on its macro level together with the clock
gates, and in the seventh run they were clocked 14 to 43 ps ahead of the
flops' mean at SS. Two ways of hanging them on the register tree instead
were tried on the same copy of the tenth placement, with the seventh run's
tree and the 10 ps setup margin. In both, the SRAM clock pins were taken
off the clock net before the tree and each was given its own BUFx12f after
it, because a pin loads 25 fF, as much as 55 flops.

* Leaf feed (``FLOW_VARIANT`` cts9): the buffer takes the net that feeds
  the nearest leaf buffer of the register tree.
* Upper feed (cts10): the buffer takes the net one level further up.

.. code-block:: text

   [INFO FLW-0953] SRAM clock pins: 6 taken off the tree.
   [INFO FLW-0954] SRAM clock pins: 6 hung on the register tree.
   [INFO RSZ-0046] Found 993 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1172 hold buffers.

2 Result
========

The three ways are compared in the following table (same placement, read
with ``make -f flow/flow.mk slice-cts-report``, insertion from the port).

============================ =========== =========== ===========
Figure                       Macro level Leaf feed   Upper feed
============================ =========== =========== ===========
Setup WNS (ps)               0.0         0.0         0.0
Hold WNS (ps)                +6.2        +5.5        +6.0
SRAM clock, SS (ps)          163 to 192  206 to 240  181 to 195
Flops, SS mean (ps)          206.4       200.2       201.6
Flops, SS max (ps)           229.9       231.4       241.7
Skew, SS (ps)                42.8        50.6        60.9
Skew, FF (ps)                23.8        36.8        39.9
Hold buffers                 754         1,047       1,041
Hold buffers (um2)           55.0        76.3        75.9
Utilization                  54.3%       54.5%       54.5%
============================ =========== =========== ===========

With the leaf feed the SRAMs came 6 to 40 ps after the flops' mean, since
the feeding net runs from the slice's middle to the SRAM pins at its west
and east edges. The upper feed put them within the flops' range, but the
long branches slowed the register tree's own leaves (latest flop 242 ps).
Both raised the flops' skew and needed about 290 more hold buffers
(21 um2), mostly on paths into the SRAMs, whose views need 50 ps of hold.

3 Decision
==========

The SRAMs stay with the clock gates at the builder's macro level. For nine
flops in ten that level is the last one before the flop, since the gates
drive the flops directly, so the SRAMs share the flops' tree and are
clocked about one gate delay ahead of them. The SRAM hookup is not in the
flow.

The SRAM views are typical-only, so every figure here is an estimate. No
routing was run in this record.
