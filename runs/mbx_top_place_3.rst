..
   ==========================================================================
   mbx_top_place_3.rst -- crossbar region, stopped in legalization
   ==========================================================================

====================================
mbx_top placement, third run
====================================

1 Run
=====

The third run repeated the second (``mbx_top_place_2``) with
``GPL_KEEP_OVERFLOW`` at 0, so that timing-driven placement left no buffers
of its own. The provisional slice abstract now gave the link valids, the
credits and ``core_rst_n`` a setup of 460 ps at the slow corner, for the
500 ps that the slice keeps for them inside. Everything else was as before.

2 Result
========

Global placement kept the crossbars inside the region and left the band
outside it empty apart from the configuration decoder at the east end.
Repair after placement started from -1,295 ps, most of it on the scan enable
(``scan_en`` is left free in the flow constraints), and ended at -51.1 ps by
its own estimate.

Detailed placement then stopped twice. First the legalizer could not place
631 cells, all of them repair and port buffers inside the region:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 631 instances:
   [INFO DPL-0035]  u_req_xbar/load_slew18023
   [ERROR DPL-0036] Detailed placement failed.

With those cells added to the region's group (below), legalization passed,
with one cell moved 113.7 um, and the detailed improver stopped:

.. code-block:: text

   [ERROR DPL-0400] Detailed improvement internal error: Unable to assign
   single height cell to segment.

3 Diagnosis
===========

The legalizer keeps every cell that is outside a group out of the group's
region, even an inclusive one. Buffers from repair join no group, so those
placed on a crossbar net inside the region had to move to the region's edge,
up to 80 um away and beyond the legalizer's reach. The improver has no
support for the region's row segments.

4 Fix
=====

A hook before detailed placement added every cell that lay inside the
region to its group, 2,477 cells in this run, which let legalization pass.
The next run also set ``ENABLE_DPO`` to 0 for the improver. The slice
engineer's first views appeared during this run (placed
slice, 220 ps insertion budget as clock latency), so the next run was started
from synthesis with them, and with the RTL change that moved the receivers'
parity check to the FIFO entry.

5 Figures
=========

The figures after repair, before legalization, are given in the following
table.

======================== ===========
Figure                   This run
======================== ===========
Setup WNS, repair (ps)   -51.1
Setup TNS, repair (ps)   -861
Cell area (um2)          6,233
Cells (taps included)    39,416
SLVT share               4.4%
======================== ===========

The run has no placed database, so no global route or picture.
