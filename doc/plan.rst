..
   =====================================================================
   plan.rst -- specification, floorplan and clocking of Baikal-MBX
   =====================================================================

===============
Baikal-MBX plan
===============

1 Design
========

Baikal-MBX is the write-update mailbox cache of an eight-core network
processor, built in ASAP7 for 800 MHz (1.25 ns) at the SS corner (0.63 V,
100 C). The mapped region holds 4,096 lines of 64 bytes, and the home slice
of line *L* is ``L[2:0]``. A store travels from the producer's slice over the
request crossbar to the line's home. The home orders it, reads the line's
subscriber mask and multicasts the 64-bit word over the update crossbar.
Every subscriber overwrites its local copy and wakes its core when an armed
watch on the word matches.

The block is eight copies of one hardened partition, ``mbx_slice``, and a top
level, ``mbx_top``, that holds the two crossbars, the configuration decoder,
the reset synchronizers and the clock trunk. Ports, encodings and the outcome
of requests that meet are specified in *Baikal-MBX interface*. A0 and B0 are
two floorplans of the same frozen RTL (section 16).

2 Units
=======

The design is made of the units in the following table.

.. table:: Units

   ================================== ===== ================================================== ===========================
   Module                             Level Function                                           Storage
   ================================== ===== ================================================== ===========================
   ``mbx_core_port``                  slice Request queue, decode, in-order response queue,    flops
                                            wake register
   ``mbx_tags``                       slice 4-way tags in 32 sets, one load lookup and one     128 x 8 flops (tag, valid)
                                            line-pipeline lookup per cycle, install (which
                                            looks the line up first) and remove
   ``mbx_line_pipe``                  slice In-order pipeline for updates, arms, installs      none
                                            and removes, data macro writes
   ``mbx_data_banks``                 slice Bank ``word[1:0]``, address ``{slot, word[2]}``,   4 x ``fakeram_256x64``
                                            line-pipe writes win over loads
   ``mbx_watch``                      slice Compare value per slot in the macro, and armed,    ``fakeram7_128x64``,
                                            word, byte mask and condition per slot in flops    128 x 14 flops
   ``mbx_home``                       slice Home grant, mask read, multicast former, mask      ``fakeram7_256x32``
                                            read-modify-write for commands, mask clear
                                            after reset
   ``mbx_link_tx``, ``mbx_link_rx``   both  Credited 80-bit link ends, even parity in bit 79   receiving FIFO
   ``mbx_req_xbar``                   top   8x8 request crossbar, one round-robin arbiter      input FIFOs
                                            per home
   ``mbx_upd_xbar``                   top   8x8 update crossbar with fanout splitting, one     input FIFOs
                                            arbiter per subscriber
   ``mbx_cfg_decoder``                top   Packet parser, handshake crossing to core_clk,     flops
                                            command sequencer
   ``mbx_cmd_bus``                    top   Pipelined command broadcast and response return    flops
   ``mbx_sram_*``                     both  Wrappers of the three macros
   ``mbx_clock_gate``                 both  Clock gate wrapper, ICGx1 with scan enable
   ``mbx_sync``, ``mbx_reset_sync``   both  Two-flop synchronizers of signals and resets       flops
   ================================== ===== ================================================== ===========================

3 Pipeline and latency
======================

A store is accepted at edge 0, the rising edge of ``core_clk`` at which valid
and ready are both high at the producer's core port. The registers it passes
on its way to a subscriber's wake are listed in the following table, with the
edge numbering of *Baikal-MBX interface*.

.. table:: Store to wake, no contention

   ==== ================ =========================================================
   Edge Unit             Register loaded
   ==== ================ =========================================================
   0    producer slice   Request register of the core port
   1    producer slice   ``xreq`` link register at the slice's band edge
   2    request crossbar Input FIFO
   3    request crossbar Output register, after arbitration for the home
   4    home slice       Home input FIFO
   5    home slice       Grant, and the mask macro samples its address
   6    home slice       ``hupd`` multicast link register
   7    update crossbar  Input FIFO
   8    update crossbar  Output register, after arbitration for the subscriber
   9    subscriber slice Update FIFO
   10   subscriber slice Tag lookup, slot register
   11   subscriber slice Data macro samples the write, watch macro samples the read
   12   subscriber slice Armed flop and wake register
   13   core             Samples ``coreN_wake_valid``
   ==== ================ =========================================================

The wake is sampled 13 cycles after acceptance, against the limit of 14. The
spare cycle is margin and is not given to a link. Edges 1 to 2, 3 to 4, 6 to 7
and 8 to 9 are the four wires between a slice and the band centre, and each
has a whole cycle. Mirrored slices share their route lengths, so a link that
took two cycles would cost up to four cycles on one store. Every link,
including the corner routes of about 240 um from slices 0, 3, 4 and 7, must
therefore close in one cycle. A link that does not is fixed in the floorplan
(crossbar position, band height), not in the pipeline.

The testbench measures the latency without contention and prints
``FIGURE wake_latency_cycles N``, the largest over all subscribers of all
stores in the run.

4 Link FIFOs and credit loops
=============================

Every link is credited, and its receiving FIFO is at least as deep as its
credit loop so that the link carries one word per cycle. A loop runs from the
edge *c* at which the sender spends a credit to the first edge at which the
same credit can be spent again. Every transfer between units is registered on
both sides, including the credit pulse, so the loops are as shown in the
following table.

.. table:: Credit loops

   ================================== ============ ============ ===============
   Event                              Store links  Multicast    Update link
                                                   link         into a slice
   ================================== ============ ============ ===============
   Credit spent                       *c*          *c* (grant)  *c*
   Link register loaded               *c*          *c* + 1      *c*
   Word written into receiving FIFO   *c* + 1      *c* + 2      *c* + 1
   Word leaves FIFO, credit sent      *c* + 2      *c* + 3      *c* + 2
   Credit register at the sender      *c* + 3      *c* + 4      *c* + 3
   Credit spent again                 *c* + 4      *c* + 5      *c* + 4
   Loop and FIFO entries              4            5            4
   ================================== ============ ============ ===============

The store links are the slice's ``xreq`` link into the request crossbar and
the crossbar's link into the home input FIFO. The multicast link is one cycle
longer because the home grant needs a credit in hand before it reads the mask
at edge 5, and the link register is loaded only at edge 6. A FIFO shallower
than its loop limits the link to entries / loop words per cycle, so 4 entries
on the multicast link would carry only 0.8.

5 Throughput
============

With two subscribers per line and stores spread evenly over the homes, the
block accepts four stores per cycle. That is eight updates per cycle, one into
the line pipeline of every slice, which takes one per cycle. The rate holds
only if no stage adds a bubble, which the FIFO depths of section 4 ensure.

The sustained workload uses a pattern without collisions at the update ports.
Home *h* has subscribers *h* + 1 and *h* + 2 (modulo 8), core *h* stores only
to lines of home *h*, and the even and odd cores issue on alternate cycles.
The update ports served in each cycle are given in the following table.

.. table:: Collision-free pattern

   ========== ================= =======================================
   Cycle      Homes that issue  Subscribers reached
   ========== ================= =======================================
   even       0, 2, 4, 6        {1, 2}, {3, 4}, {5, 6}, {7, 0}
   odd        1, 3, 5, 7        {2, 3}, {4, 5}, {6, 7}, {0, 1}
   ========== ================= =======================================

Every slice receives exactly one update per cycle, so the update links and the
line pipelines run full, and the request links, home grants and multicast
links run at half rate. Eight cores issuing every other cycle give four stores
per cycle. A load that loses a data bank to a line-pipe write wins the next
cycle and stalls the line pipeline for that cycle, so the measurement window
issues no loads or arms. The run prints ``FIGURE stores_per_kcycle N``, the
stores accepted at all core ports per 1,000 cycles in steady state, which must
reach 4000.

6 Ordering
==========

The home grant is the single point of order for a line. Stores to one line
from different cores meet at the request crossbar's arbiter for that home, and
the home grants one operation per cycle from its input FIFO or from the
command bus. A line's order is the order in which the home reads its mask.
Every link and every crossbar path from one home to one subscriber is FIFO, so
every subscriber applies the stores of a line in the home's order. Stores of
one core to different homes have no order between them.

The line pipeline serializes everything that reads or writes a local line's
state: updates, arms, installs and removes. Each operation reads the watch
state in the stage where the operation ahead of it writes that state, so no
bypass is needed. At edge 11 an update writes its word and reads the slot's
compare value, and an arm reads the current word and writes the compare value.
In the next cycle every operation tests the armed flop and compares, and at
edge 12 it sets or clears the armed flop and loads the wake register. An arm
whose condition already holds wakes at once and is not left armed. An update
that matches an armed watch wakes the core and disarms the watch, so an update
right behind it finds the watch disarmed. A load reads the data banks in
parallel with the line pipeline and returns either the old or the new word of
an update it meets.

Subscribe runs install at the subscriber, then sets the mask bit at the home,
then responds. Unsubscribe clears the mask bit first and then removes the
line. An install that finds the line present returns its slot and leaves the
words and the watch unchanged. The outcome of every pair of requests that
meet on one line, slot or resource is given in *Baikal-MBX interface*,
section 7.

6.1 Protocol models
-------------------

The rules of this section are model-checked with two Murphi models in
``formal/``, which ``make model`` compiles with Rumur and runs. Each verifier
runs on four threads under a 300 s time limit and an 8 GB virtual memory
limit. A run fails on a failed assertion or invariant, on a read of an
undefined value and on a deadlock, and also when it does not finish. The
target is not part of CI.

The message model (``mbx_messages.m``) has two producers, the home and two
subscriber slices of one line, with every credited link between them: the
store links, the home input FIFO, the multicast link and the update links.
The update crossbar serves only the head of its input and splits the fanout.
The sequencer runs subscribe and unsubscribe for either slice, as slice
commands and mask commands, while the stores are in flight. A response that
the sequencer's step does not expect is an error. Slice 0 starts with none,
one or both ways of the set held by other lines, so the full set is covered.

The line-pipeline model (``mbx_line_pipe.m``) follows one subscriber slice
and the home cycle by cycle, as in the RTL of ``mbx_line_pipe``,
``mbx_tags``, ``mbx_watch`` and ``mbx_home``. It holds the tags of one set,
the stage L1 pick with its turn flag, the slot and compare registers, the
armed flags, the word, byte mask and condition of each slot in flops, the
compare value in the watch macro, the data words, and the mask macro with
its two-cycle read-modify-write. A second line of the set (line B) is only
subscribed and unsubscribed, so that the way of the line can pass to line B
while updates and arms of the line are still in flight. Macro outputs are
valid only in the cycle after an access, as in the simulation models.
Updates, arms, installs and removes are in flight together. The stages are
named as in the RTL: L1 picks an operation and looks up its tag (the slot
register is loaded at edge 10 of section 3), L2 accesses the data bank and
the compare value (edge 11), and L3 tests and sets the armed flag and loads
the wake register (edge 12). The only stalls are the bank stall of a load
retry, which the model may insert in any cycle with a bank access, and the
one-cycle hold of stage L1 by a zeroing install. There is no bypass.

The properties and the way each is checked are given in the following table.

.. table:: Checked properties

   ====================== ========= ================================================================
   Property               Model     Check
   ====================== ========= ================================================================
   Slot ownership         both      A line holds at most one way. An install answers with the way
                                    that holds the line, a repeated subscribe keeps its slot, a
                                    remove frees the slot of the line, and a full set answers full
                                    only when the line is absent.
   Mask and tag           both      Between commands the mask bit is set exactly when the line is
                                    present.
   Data                   messages  When no store is in flight, a subscribed copy is the last store
                                    ordered after its mask bit was set, or zero when there is none.
   Data                   line pipe A reference applies every operation at once when stage L1 picks
                                    it. When the pipeline is empty, the words, armed flag, watch
                                    settings and compare value of the line equal the reference.
   Per-line order         both      A slice applies the stores of the line in the home's grant order.
   Mask order             line pipe Every store meets the mask that its grant order gives, and a
                                    mask write keeps the bits that its command does not change.
   Wake                   line pipe Every update and arm wakes exactly when the reference does, and
                                    every arm status matches it.
   Credits                messages  Credits and queue entries add up on every link.
   Deadlock               both      A state with no enabled rule (messages) or a clock that changes
                                    nothing (line pipe) before all inputs are done. The message
                                    model also checks that a store in flight can always move.
   ====================== ========= ================================================================

The first line-pipeline run, with three stores, three commands, free link
and command delays and both values of the other slice's mask bit, was
stopped by the time limit after 84 million states without an error. The
model was then cut down to the size in the following table, which also
gives the results of ``make model``.

.. table:: Model size and results

   ============== ============================================ ============ =========== ======== ========
   Model          Inputs                                       States       Rules fired Time (s) Peak RSS
   ============== ============================================ ============ =========== ======== ========
   messages       2 stores per producer, commands while a      21,536,983   81,504,811  100      1.1 GB
                  store is in flight
   line pipeline  2 stores, 2 arms, 2 commands, from a free    39,135,492   105,596,347 158      2.0 GB
                  set or from the line subscribed beside
                  another line
   ============== ============================================ ============ =========== ======== ========

The models leave out the following:

- core reset and configuration reset, the status and lookup commands, and
  parity errors (both models)
- loads, except for the bank stall that a load retry causes (line pipeline)
- two of the four ways, stores and arms to the second line, six of the
  eight words (words 0 and 4 are kept, one in each half of the zeroing
  install) and all but one bit of each value, so that a byte mask is one bit
  (line pipeline)
- delays on the links and the command bus, which are one cycle in the
  line-pipeline model and free in the message model
- a cleared mask bit of the other subscriber, which is always set in the
  line-pipeline model so that a write-back that drops it fails

Every check of the table above was seen to fail on a changed copy of its
model. The changes and the first failure that each gave are listed in the
following table.

.. table:: Failures on changed models

   ================================================= ========================================================
   Change                                            First failure
   ================================================= ========================================================
   Armed flag tested in L2 (the design before R1)    Lost wake of an arm one cycle ahead of a matching update
   Same, with a check of one wake per arm            One watch woke twice on two back-to-back updates
   Arm reads the word at its lookup                  Arm status and wake differ behind an update to the word
   Install does not look the line up                 Line holds two slots
   Update queue hands over its newest word           Update applied out of the home's order
   Store granted in the mask write cycle             Store meets another mask than its order gives
   Mask write-back drops the other bits              Other subscriber's mask bit lost
   Update writes word 0 whatever its word            Quiet line differs from the reference
   Zeroing install never finishes                    Deadlock
   Update crossbar's credit to one slice never given Store in flight cannot move
   Mask set before install                           Mask bit and tag disagree between commands
   Update taken from the tail of the slice's FIFO    Update older than one already applied
   Restart rule removed                              Deadlock at the end of every run
   Store link credit not returned                    Credits do not add up
   Zero copy required (``STRICT_SUBSCRIBE`` true)    Copy holds a store ordered before its mask bit was set
   ================================================= ========================================================

The committed models find no fault in the RTL as designed. Two outcomes
differed from the first issue of the interface table (*Baikal-MBX
interface*, section 7), which now states them as follows.

- A slice that unsubscribes and subscribes again while a store of its
  earlier subscription is still on its way can apply that store to the new
  copy. The message model shows it when a zero copy is required
  (``STRICT_SUBSCRIBE``). The copy therefore starts at zero or with such a
  store, and follows the home's order from then on.
- An update that stage L1 takes ahead of an arm presented in the same cycle
  (because an earlier arm has just passed it) is tested against the watch
  armed before, and the arm then tests the new word, so two wakes can follow,
  one for each watch. Each watch wakes at most once.

The following were decided in writing the models:

- A wake or arm status is correct when it equals that of the same
  operations applied one at a time in the order of stage L1. This is the
  meaning of "exactly once" in the interface table.
- The watch settings and compare values have no reset and are not cleared
  by install or remove. This is allowed because the armed flag is reset and
  is cleared by a zeroing install or a remove in stage L3 before any later
  operation tests it. The model keeps them unknown from reset and fails if
  an unknown value reaches a decision.
- A masked-off value bit is stored and compared as zero, so an arm with a
  clear mask bit is modelled with value zero only.

7 Memories
==========

Each slice holds the six macros in the following table, 48 in the block.
Each has one port and a clock-to-output of 218 ps.

.. table:: Macros

   ===================== ===== ===== ============= ========= ================================= =========
   Macro                 Slice Block Size (um)     Area      Use                               Power
                                                   (um2)                                       for IR
   ===================== ===== ===== ============= ========= ================================= =========
   ``fakeram_256x64``    4     32    16.72 x 42.00 702.2     Line data, 1,024 words per slice  3.0 mW
   ``fakeram7_128x64``   1     8     16.72 x 21.60 361.2     Watch compare value, one per slot 1.5 mW
   ``fakeram7_256x32``   1     8     8.36 x 42.00  351.1     Subscriber masks of 512 home      1.5 mW
                                                             lines
   ===================== ===== ===== ============= ========= ================================= =========

A slice's macros take 3,521 um2 and 15.0 mW (4 x 3.0 + 1.5 + 1.5), and the
block's take 28,170 um2 and 120 mW. The data banks hold 128 lines of eight
words in 4 x 256 words. The mask word is ``line[11:4]`` and the half is
``line[3]``. Each 16-bit half holds an 8-bit mask and 8 bits reserved for a
16-slice derivative. A mask read-modify-write takes two macro cycles, and the
home grant holds stores for the write cycle.

The macros have only a typical view. Every timing figure that rests on them
is an estimate and carries a 10% derate, which makes the clock-to-output
240 ps. The kit's model of ``fakeram7_128x64`` is an empty stub and its model
of ``fakeram_256x64`` ORs writes, so the project supplies simulation models of
all three.

8 Clocks, modes and resets
==========================

8.1 Clocks and modes
--------------------

The clocks are given in the following table. The modes are ``func`` and
``shift``, and these names are used in the constraints, the flow and the
sign-off limits.

.. table:: Clocks

   ============ ============================ ======== ======= ==============
   Clock        Port                         func     shift   Uncertainty
                                                              setup / hold
   ============ ============================ ======== ======= ==============
   ``core_clk`` south edge at the west       1.25 ns  10 ns   40 / 10 ps
                corner
   ``cfg_clk``  east edge                    2.5 ns   10 ns   80 / 10 ps
   ============ ============================ ======== ======= ==============

``cfg_clk`` is asynchronous to ``core_clk``. The configuration crossing is a
request and acknowledge handshake with held data in both directions, with a
two-flop synchronizer on the request and on the acknowledge.

8.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer in its own domain and is then
synchronous, because ASAP7 scan flops have no asynchronous reset. The
synchronized core reset is registered again at each slice's edge. The reset of
one domain alone acts as given in the following table.

.. table:: Reset of one domain

   =============== ============================== ================================ ================================
   Reset           Clears                         Operation caught                 Ports held
   =============== ============================== ================================ ================================
   ``core_rst_n``  Every core-domain register.    Requests are lost without a      ``coreN_req_ready`` low until
                   Local lines become absent,     response. A command in the core  the mask clear ends, at most 270
                   watches are disarmed, and      domain is abandoned and answered cycles after release.
                   queues, credits and drop       fault. A command arriving before ``cfg_in_ready`` low during the
                   counters return to their reset the clear has ended waits.       reset and the clear.
                   values. Each home then clears
                   its 256 mask words.
   ``cfg_rst_n``   The decoder and the            A command in the core domain     ``cfg_in_ready`` low during the
                   configuration side of the      runs to completion and its       reset and until the core-side
                   crossing.                      response is dropped. A command   sequencer is idle.
                                                  still in the configuration
                                                  domain is lost.
   =============== ============================== ================================ ================================

The handshake on the side that is not reset returns to idle through a
synchronized copy of the other domain's reset. No port accepts a transfer
while the logic behind it is in reset.

9 Sizing
========

``LOCAL_LINES`` sets the local lines per slice, 64 to 128, with 128 planned.
With 128 lines the slot is ``{set[4:0], way[1:0]}``, the set is ``line[7:3]``
and the tag is ``{line[11:8], line[2:0]}``. The set index leaves out the home
bits, so the lines of any one home spread over every set. With 64 lines the
set is ``line[6:3]``, the tag has 8 bits and the macros are half used. The
smaller size saves 448 tag flops (128 x 8 - 64 x 9) and 896 watch flops
(64 x 14) per slice.

The planned cell counts are given in the following table. The first synthesis
at 128 lines settles the size, and its counts replace these estimates.

.. table:: Cell counts, planned

   ================================ ============ ====================
   Level                            Cells        Sign-off ceiling
   ================================ ============ ====================
   ``mbx_slice``                    24,000       48,000
   ``mbx_top``, own logic           18,000       36,000
   Unique logic, 24,000 + 18,000    42,000
   Block, 8 x 24,000 + 18,000       210,000
   ================================ ============ ====================

10 Scan
=======

Every register is scanned, and every register group with an enable is behind
``mbx_clock_gate``, whose test enable is ``scan_en``. Both clocks shift at
100 MHz. The chains are given in the following table.

.. table:: Scan chains

   ========= ====== ========== ===========================================
   Level     Chains Clock      Contents
   ========= ====== ========== ===========================================
   slice     4      core_clk   ``scan_in[3:0]`` to ``scan_out[3:0]``
   top       16     core_clk   Two slice chains each, with a share of the
                               top's core_clk registers
   top       1      cfg_clk    Chain 16, the top's cfg_clk registers
   ========= ====== ========== ===========================================

No chain ends on the first stage of a synchronizer, so that no scan output is
taken from a flop that samples an asynchronous signal.

11 Floorplan
============

11.1 Die
--------

The die is built up from its margins, rows and channels as shown in the
following table, which also gives B0 (section 16).

.. table:: Die dimensions (um)

   ====================== ================ ================
   Dimension              A0               B0
   ====================== ================ ================
   West margin            6                6
   Four slices            4 x 112 = 448    448
   Three channels         3 x 10 = 30      3 x 4 = 12
   East margin            16               9
   Width                  500              475
   South, north margins   2 x 6 = 12       12
   Two slice rows         2 x 112 = 224    224
   Band                   76               76
   Height                 312              312
   Area (um2)             156,000          148,200
   Width / height         1.60             1.52
   ====================== ================ ================

The north row holds slices 0 to 3 from west to east at R0, between y = 194
and 306 um. The south row holds slices 4 to 7 below them, mirrored about the
x axis (MX), between y = 6 and 118 um. Every slice's core port faces the die
edge and its link pins face the band. Slices *k* and *k* + 4 have their west
edge at x = 6 + 122\ *k* um in A0, as given in the following table.

.. table:: Slice positions (um)

   ======== ====== ====== ==========
   Slices   A0 x   B0 x   Shift west
   ======== ====== ====== ==========
   0, 4     6      6      0
   1, 5     128    122    6
   2, 6     250    238    12
   3, 7     372    354    18
   ======== ====== ====== ==========

No channel or margin has rows, since a row under 14 um beside a hard block
gets no tap. The 16 um east margin of A0 is left without rows as well, so that
the band holds all of the top's cells in both revisions. The channels are
plain and within the 12 um limit in both revisions.

11.2 Slice
----------

The slice is 112 um square, sized to 52% utilization. Utilization is the area
of the standard cells (with scan flops swapped in), taps and macros over the
slice's area. It is reported at floorplan and after routing, and the routed A0
slice is held to 55%. The budget at 52% is given in the following table.

.. table:: Slice area at 52%

   ================================== ============ =========
   Item                               Area (um2)   Share
   ================================== ============ =========
   Slice, 112 x 112                   12,544       100%
   Four ``fakeram_256x64``            2,809.0      22.4%
   ``fakeram7_128x64``                361.2        2.9%
   ``fakeram7_256x32``                351.1        2.8%
   Standard cells and taps            3,001.7      23.9%
   Total                              6,522.9      52.0%
   ================================== ============ =========

The standard-cell share allows an average of 0.125 um2 for each of the
24,000 planned cells.

The four data macros stand in two columns along the west and east edges with
their pins facing the centre. The kit's macros have their pins on the west
side, so the east column is at R0 and the west column is flipped about the y
axis (MY). The watch macro is at the north end of one column beside the wake
logic, so that column holds 21.6 + 2 x 42.0 = 105.6 um of the 112 um. The
mask macro is near the south edge beside the home unit. Between the columns
112 - 2 x 16.72 = 78.6 um is left for logic. The core port logic is placed
along the north edge, the link ends along the south edge, and the tags and
line pipeline between them.

The slice's pins are counted in the following table.

.. table:: Slice pins

   ====== ============================================================ ====
   Edge   Ports                                                        Pins
   ====== ============================================================ ====
   north  Core port requests (92), ready (1), responses (67), wake (8) 168
   south  ``xreq``, ``hreq``, ``xupd`` (82 each), ``hupd`` (90)        336
   south  ``cmd_*`` (42), ``slice_id``, ``core_clk``, ``core_rst_n``,  56
          ``scan_en``, ``scan_in``, ``scan_out``
   ====== ============================================================ ====

The core-port pins are spread over the west 100 um of the north edge, a pitch
of about 0.6 um, and the 392 south-edge pins have a pitch of about 0.29 um.

11.3 Band
---------

The band between the rows, 312 - 2 x 6 - 2 x 112 = 76 um high, holds all of
the top's logic. The crossbars sit in its middle third, the configuration
decoder and the ``cfg_rst_n`` synchronizer at its east end, and the
``core_rst_n`` synchronizer and the scan stitching at its west end. At the
slice's average cell area the top's 18,000 cells need about 2,250 um2, about
6% of the band's 38,000 um2, so the band's height is set by its wiring.

The wires that cross the band's vertical centre line are counted in the
following table.

.. table:: Band crossing

   ======================================== ===============================
   Item                                     Value
   ======================================== ===============================
   Slices west of the centre line           4 (0, 1, 4, 5)
   Links per slice                          4, about 85 wires each
   Link wires across the centre line        4 x 4 x 85 = 1,360
   Horizontal tracks, M4 (48 nm pitch)      20.8 per um
   Horizontal tracks, M6 (64 nm pitch)      15.6 per um
   Height at full track use                 1,360 / 36 = 38 um
   Height with three quarters usable        38 / 0.75 = 50 um
   ======================================== ===============================

The command bus, the reset and the scan stitching add about 140 wires, which
brings the crossing to about 55 um of the 76 um band. The first placement and
global route confirm this before the band height is fixed.

11.4 Top pins
-------------

The top's ports are placed as given in the following table.

.. table:: Top pins

   ========================================= ===================== ===============
   Ports                                     Edge                  Pins
   ========================================= ===================== ===============
   Core ports and wakes 0 to 3               north                 4 x 168 = 672
   Core ports and wakes 4 to 7               south                 4 x 168 = 672
   ``core_clk``, ``core_rst_n``              south, west corner    2
   ``cfg_*``                                 east                  70
   ``scan_en``, ``scan_in``, ``scan_out``    west                  35
   ========================================= ===================== ===============

A north or south port is placed midway between its slice pin's A0 and B0
positions. A slice pin at offset *p* (0 to 100 um) from the west edge of slice
*k* lies at 6 + 122\ *k* + *p* in A0 and 6 + 116\ *k* + *p* in B0, so its port
is at 6 + 119\ *k* + *p*. The jog in the margin is 3\ *k*, at most 9 um in
either revision. The easternmost port is at 6 + 357 + 100 = 463 um, 12 um
inside the B0 die, which keeps every such port at least 5 um from the B0
corner.

12 Power grid
=============

The grid is built from the layers in the following table. M8 and M9 carry
power only.

.. table:: Power grid

   ====== ========== ===================================================
   Level  Layers     Use
   ====== ========== ===================================================
   slice  M1, M2     Rails on every row
   slice  M5, M6     Straps, the M6 straps being the supply pins
   top    M1, M2, M5 Rails and straps in the band, as in a slice
          and M6
   top    M7         Straps over the slices, dropping onto their M6 pins
   top    M8, M9     Mesh fed from the chip's bumps
   ====== ========== ===================================================

The drops of the two levels add, so the static limit of 3% per rail is shared
out as 2.0% for the top and 1.0% for a slice. The macros are counted at
3.0 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeram7_128x64`` and
``fakeram7_256x32``.

13 Clock tree
=============

``core_clk`` enters at the south-west corner, where the chip's clock spine
drops. A buffered trunk on M7 and M6 runs north along the west margin to the
band's centre line and east to a root at the band centre, midway between the
slice clock pins. An H-tree from the root drives the eight slice clock pins,
at the middle of each slice's band edge, with equal wire. The route is given
in the following table for A0.

.. table:: Clock route, A0

   =================================== ============================ ===========
   Segment                             From, to                     Length (um)
   =================================== ============================ ===========
   Trunk, north                        (3, 0) to (3, 156)           156
   Trunk, east                         (3, 156) to root (245, 156)  242
   H-tree, to every slice clock pin    122 + 61 + 38                221
   Port to slice clock pin                                          about 620
   =================================== ============================ ===========

The slice clock pins are at x = 62, 184, 306 and 428 um, on y = 194 um for
the north row and y = 118 um for the south row. The insertion budget at SS
with the 5% derate is given in the following table.

.. table:: Insertion budget

   ============================================= ===========
   Segment                                       Budget (ps)
   ============================================= ===========
   ``core_clk`` port to slice clock pin          330
   Slice clock pin to register, gates included   220
   Insertion                                     550
   Target                                        595
   Margin                                        45
   ============================================= ===========

Trunk, H-tree and slice trees use LVT buffers (BUFx12f and smaller) on wide M6
and M7 wire, because RVT costs about 60 ps more on this path. The top's own
registers get a tree balanced to the slice registers. Insertion to every
register of the block must be at most 595 ps and skew at most 100 ps, both
measured flat. ``cfg_clk`` has a local tree at the band's east end.

14 Timing budgets
=================

The top's port budgets are counted from the mean clock arrival at the
registers and are given in the following table.

.. table:: Top port budgets

   =================================== ====== ========== ===========
   Ports                               Mode   Input (ns) Output (ns)
   =================================== ====== ========== ===========
   ``coreN_req_*``, ``coreN_rsp_*``    func   0.50       0.50
   ``coreN_wake_*``                    func              0.56
   ``cfg_in_*``, ``cfg_out_*``         func   1.25       1.25
   ``scan_*``                          func   0.50       0.50
   Every port                          shift  4.0        4.0
   =================================== ====== ========== ===========

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Derates
are 5% on cells and nets and 10% on the macros. Minimum delays at the ports
are zero.

The slice's own budgets follow from the pipeline. Each link register sits at
the slice edge, so a slice port path is register to pin with no logic. The
slice keeps 0.25 ns of the cycle for its clock-to-output or setup and its pin
buffer, and the top gets the other 1.00 ns for the wire. A core port passes
through the top with only a short route in the margin, for which 0.05 ns is
allowed. ``scan_en`` reaches every scan flop and clock gate, so the slice
keeps 0.40 ns for its tree and the top 0.35 ns for its route from the west
edge. In shift mode the top's 4.0 ns is extended by 1.0 ns for its route. The
slice budgets are given in the following table.

.. table:: Slice port budgets

   ================================================ ====== ========== ===========
   Ports                                            Mode   Input (ns) Output (ns)
   ================================================ ====== ========== ===========
   ``req_*`` inputs, ``req_ready``, ``rsp_*``       func   0.55       0.55
   ``wake_*``                                       func              0.61
   ``xreq_*``, ``hreq_*``, ``hupd_*``, ``xupd_*``   func   1.00       1.00
   ``cmd_*``, ``slice_id``, ``core_rst_n``          func   1.00       1.00
   ``scan_in``, ``scan_out``                        func   1.00       1.00
   ``scan_en``                                      func   0.85
   Every port                                       shift  5.0        5.0
   ================================================ ====== ========== ===========

The configuration crossing and the inputs ``core_rst_n`` and ``cfg_rst_n`` of
the top are bounded by a ``set_max_delay`` of at most 1.25 ns, with hold cut.
The design has no other timing exception.

15 Threshold voltages
=====================

The libraries are used as given in the following table.

.. table:: Threshold voltages

   ======= ======================================== =========================
   Library Use                                      Limit
   ======= ======================================== =========================
   RVT     Logic and flops
   LVT     Clock buffers, timing repair
   SLVT    Timing repair                            35% of the cells of each
                                                    slice and of the top
   ======= ======================================== =========================

16 B0
=====

For B0 the top gives up a full-height east strip of 5% of its width,
0.05 x 500 = 25 um, so the die is 475 um wide. The strip comes out of the
channels, 3 x (10 - 4) = 18 um, and the east margin, 16 - 9 = 7 um. The slice
keeps its A0 outline and layout, so its utilization is unchanged and stays
within 55%. Slice *k* moves 6\ *k* um west (section 11.1), and the crossbars
and the configuration decoder move with the band. The top's north and south
margins carry the jogs from the unchanged port coordinates to the moved slice
pins.

North, south and west pins keep their coordinates. East pins keep their order
and their y coordinates on the new edge. A script compares B0's kept pins
against A0's. B0 is built from the frozen RTL, its top is signed off as
``mbx_top_b0`` (section 17), and its netlists are proved equivalent to that
RTL.

17 Sign-off levels
==================

The levels are given in the following table. Each has its own sign-off
configuration, and ``mbx_top_b0`` includes the locked limits of ``mbx_top``.

.. table:: Sign-off levels

   ================ ======================================================
   Level            Contents
   ================ ======================================================
   ``mbx_slice``    The hardened slice, also used by B0
   ``mbx_top``      The A0 top with eight slices
   ``mbx_top_b0``   The B0 top with the same slices
   ================ ======================================================

The slice is tested where it stands, by the top's testbench with its instance
``dut.u_slice0``, and all eight copies are exercised. The name
``mbx_slice_b0`` is kept for a B0 slice should one be needed.
