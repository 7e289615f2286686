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
   ``mbx_core_port``                  slice Request register and two-entry queue, decode,      flops
                                            two-entry store buffer, four-entry in-order
                                            response queue, wake register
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
   ``mbx_link_tx``, ``mbx_link_rx``   both  Credited 80-bit link ends, even parity in bit 79.  receiving FIFO
                                            In the crossbars the parity is checked as a word
                                            enters the FIFO and the word is passed on as
                                            received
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
(crossbar position, band height), not in the pipeline. In the placed top of
run ``mbx_top_place_4`` every corner link closed in one cycle, the longest
(209 um from the ``hupd`` pins of slice 3) with 464 ps to spare.

The testbench measures the latency without contention and prints
``FIGURE wake_latency_cycles N``, the largest over all subscribers of all
stores in the run.

3.1 Core port request path
--------------------------

An accepted request is held in the request register and dispatched from it
in the next cycle, or from a two-entry request queue when the head cannot
leave at once. Every request takes the next entry of a four-entry response
queue at dispatch, and responses leave that queue in request order.

A store is sent straight into the ``xreq`` link register when the link
transmitter holds a credit in that cycle. Otherwise it enters a two-entry
store buffer, which sends in order as credits return, and the store is
answered when it enters the buffer. Loads and arms behind it are dispatched
while it waits, which keeps the load bound of *Baikal-MBX interface*,
section 3.2.

``req_ready`` is registered. It is high for the next edge when the mask clear
has finished, the request queue and the store buffer will be empty, a
response entry is free for the request in flight, and the link transmitter
holds a credit in the current cycle. A credit returned in a cycle can be
spent in the next, so four credits over the four-cycle loop of section 4 let
one core store on every edge.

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
words and the watch unchanged.

An install that allocates a way sets the tag at the end of stage L1, so a
load looks the new line up from the next cycle, but its eight words are
zeroed only in the next two cycles, one half of the slot (four banks) at a
time. A load that lost a bank retries and wins over the line pipeline, which
stalls the zeroing write, so a retry can reach a half of the slot that still
holds the earlier line's words. The data banks compare each retry with the
zeroing write in the same cycle and answer a retry of a half that is not yet
zeroed with zero, which is the new line's value. A new load never reaches
the banks while a zeroing install is pending: the install requests all four
banks, and in a cycle where a retry stalls it, a new load waits behind that
retry and retries itself in the next cycle. Every load therefore waits at
most one cycle, and the load bound of 5 cycles is kept. The outcome of every pair of requests that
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
differed from the first version of the interface table (*Baikal-MBX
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
two-flop synchronizer on the request and on the acknowledge. The decoder
raises the request with the command fields held, the sequencer captures the
command and raises the acknowledge with the response fields held when the
command is done, and the decoder takes the response, drops the request and
waits for the acknowledge to fall and for the sequencer's idle flag.

A reset of either domain breaks this cycle part-way, so neither side acts on
a flag synchronized before it. The sequencer acknowledges only a command
whose request stayed high while it ran. A request that falls during the
command was withdrawn by a configuration reset, so the command completes
without an acknowledge, and a request that is high at its end is taken as a
new command. After a reset of either domain (its own, or its copy of the
core reset) the decoder acts only on synchronized samples of the acknowledge
and idle flags taken from the second ``cfg_clk`` edge after the reset's last
edge. A request withdrawn by a configuration reset rose at least one
``cfg_clk`` cycle before that last edge. If the sequencer captures it, its
idle flag falls within four ``core_clk`` edges (5 ns, one edge more than the
synchronizer and the capture when the first stage is metastable) of the
request's rise, which is 2.5 ns before the first sample that the decoder
trusts.

The command fields and the response fields are held data registers without
reset. They change only when the decoder accepts a command and when the
sequencer loads a result, so a reset of either domain leaves the held words
of a handshake in flight intact.

8.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer in its own domain and is then
synchronous, because ASAP7 scan flops have no asynchronous reset. Each domain
also synchronizes the other domain's reset pin, so that the handshake on the
side that is not reset returns to idle.

A core reset sets a flag in the sequencer that is reported to the decoder
and cleared only when the sequencer has seen the request low. While it is
set, the sequencer takes no request, and the decoder answers the command
that it is waiting for with fault and drops its request. The decoder thereby
learns of a core reset that its own copy of the pin missed, and a request
raised before the reset is never taken up after it. The core domain's copy
of ``cfg_rst_n`` only holds the capture and the acknowledge while it is low,
so a pulse that only the core domain sees delays the handshake and changes
nothing else.

The synchronized core reset is registered once more before it reaches any
core-domain logic. Each slice has this register at its edge, which gives the
reset net of about 4,900 loads a whole cycle. The top has one register of its
own for the crossbars, the command bus and the command sequencer, so that
every core-domain register of the block sees the same reset edges, however
short the pulse at the pin. Core-domain logic therefore enters and leaves
reset three to four cycles after the pin changes.

After release each home clears its 256 mask words, one per cycle. Counting as
edge 0 the first edge that samples ``core_rst_n`` high, a request can first be
accepted at edge 261, against the limit of 270. The 261 edges are the two
synchronizer stages, the reset register, the 256 mask writes, the clear-done
register at the slice edge and the ready register.

The reset of one domain alone acts as given in the following table.

.. table:: Reset of one domain

   =============== ============================== ================================ ================================
   Reset           Clears                         Operation caught                 Ports held
   =============== ============================== ================================ ================================
   ``core_rst_n``  Every core-domain register     Requests are lost without a      ``coreN_req_ready`` low until
                   but held data. Local lines     response. A command in the core  the mask clear ends, at most 270
                   become absent, watches are     domain is abandoned and answered cycles after release.
                   disarmed, and queues, credits  fault. A command arriving before ``cfg_in_ready`` low until the
                   and drop counters return to    the clear has ended waits.       clear ends, from the ``cfg_clk``
                   their reset values. Each home                                   edge given below.
                   then clears its 256 mask
                   words.
   ``cfg_rst_n``   The decoder and the            A command in the core domain     ``cfg_in_ready`` low during the
                   configuration side of the      runs to completion and its       reset and until the core-side
                   crossing, but held data.       response is dropped. A command   sequencer is idle.
                                                  still in the configuration
                                                  domain is lost.
   =============== ============================== ================================ ================================

No port accepts a transfer while the logic behind it is in reset, except
that the configuration side learns of a core reset through synchronizers.
``cfg_in_ready`` is sampled low at the latest from the fifth ``cfg_clk``
edge after ``core_rst_n`` falls, through the decoder's copy of the pin, or
from the seventh, through the sequencer's idle flag, when the pulse spans
no ``cfg_clk`` edge. A command accepted before then is answered fault or waits
for the clear and runs (*Baikal-MBX interface*, section 6).

9 Sizing
========

9.1 Local lines
---------------

``LOCAL_LINES`` sets the local lines per slice. The specification accepts 64
to 128 and asks for the value that brings a slice nearest 24,000 cells. With
128 lines the slot is ``{set[4:0], way[1:0]}``, the set is ``line[7:3]`` and
the tag is ``{line[11:8], line[2:0]}``. The set index leaves out the home
bits, so the lines of any one home spread over every set. With 64 lines the
set is ``line[6:3]``, the tag has 8 bits and the macros are half used. The
smaller size removes 448 tag flops (128 x 8 - 64 x 9) and 896 watch flops
(64 x 14) per slice, with the logic around them.

At 128 lines, the largest value allowed, the slice comes to 19,480 standard
cells at synthesis and 21,469 instances when placed with its taps (section
9.2). Both are below 24,000, and 64 lines would take the slice further away,
so ``LOCAL_LINES`` is 128.

9.2 Cell counts
---------------

The cell counts are given in the following table with the run that gave
each, against the estimates of the requirements and the specification's
limits. The slice's own RTL did not change between runs
``mbx_slice_place_9`` and ``mbx_slice_place_10``, which synthesized the same
netlist. The top's count is that of the netlist signed off in run
``mbx_top_signoff_1``, which runs ``mbx_top_place_7`` and
``mbx_top_route_2`` also used.

.. table:: Cell counts

   ====================================== ======== =========== ======================== ========
   Level                                  Estimate Count       Run                      Limit
   ====================================== ======== =========== ======================== ========
   ``mbx_slice``, synthesis               24,000   19,480      ``mbx_slice_place_10``   48,000
   ``mbx_slice``, placed with 1,433 taps           21,469      ``mbx_slice_place_10``
   and end caps
   ``mbx_top``, own logic, synthesis      18,000   32,858      ``mbx_top_signoff_1``    36,000
   Unique logic                           42,000   52,338
   Block, 8 slices and the top's logic    210,000  188,698
   ====================================== ======== =========== ======================== ========

The synthesis counts are standard cells, and the placed count of the slice
also includes its six macros. The block placed with its taps holds
8 x 21,469 + 38,263 = 210,015 instances (runs ``mbx_slice_place_10`` and
``mbx_top_place_7``).

9.3 Size of the top
-------------------

The estimate of 18,000 cells for the top's own logic left out the storage of
the crossbars, and the limit of 36,000 is twice that estimate. Every link
word is held in the input FIFO of its crossbar and again in the crossbar's
output register, and the FIFO depths are set by the credit loops of
section 4. The planned size of the top is therefore derived from its RTL,
and it is 32,858 cells. The specification's limit holds with 3,142 cells
(8.7%) to spare. The mended RTL synthesizes to 32,873 cells (runs
``mbx_top_signoff_13`` and ``mbx_top_b0_signoff_4``); the derivation below
is of the earlier netlist and was not broken down again.

Registers are counted from the RTL parameters. A crossbar input FIFO entry
holds the 80-bit link word and, above it, the result of the parity check
made as the word enters, 81 bits in all. The oldest entry sits in the FIFO's
head register. A FIFO of *n* entries also has *n* occupancy flops, an
arrival flop, an advance flop and two 2-bit pointers, and its receiver adds
the credit and drop pulses. An output link register holds the 80-bit word,
its valid, four credit flops and the returned credit. Bit 0 of an arbiter's
priority mask is constant, so each arbiter keeps 7 flops. The update
crossbar also records which subscribers each input's head has served.

The other cells are taken per module instance from the synthesis statistics
of the same netlist, with the clock gates counted apart. The flop that
synthesis uses (``DFFHQNx1``) has an inverted output only, so an inverter
follows many flops (4,743 ``INVx1`` in the top). The groups are given in the
following table.

.. table:: Registers and cells of the top

   ======================================= ======================== ========= ====== ======== ========
   Group                                   Derivation               Registers Clock  Other    Cells
                                                                              gates  cells
   ======================================= ======================== ========= ====== ======== ========
   Request crossbar input FIFOs            8 x (4 x 81 + 4 + 8)     2,688     32     6,184    8,904
   Update crossbar input FIFOs             8 x (5 x 81 + 5 + 8)     3,344     40     6,216    9,600
   Update crossbar destination FIFOs       8 x (5 x 8 + 5 + 6)      408       40     992      1,440
   Output link registers, both crossbars   16 x (80 + 1 + 4 + 1)    1,376     16     1,616    3,008
   Output selects and fanout split         8 x 8 served flags       64        0      8,148    8,212
   Arbiters, both crossbars                16 x 7                   112       16     912      1,040
   Configuration decoder (``cfg_clk``)     55 + 4                   59        2      140      201
   Command sequencer                       59 + 4                   63        4      173      240
   Command bus                             21 + 18 + 3              42        2      148      192
   Reset synchronizers and reset register  4 x 2 + 1                9         0      12       21
   Total                                                            8,165     152    24,541   32,858
   ======================================= ======================== ========= ====== ======== ========

The link words and destination masks account for 7,432 of the registers.
The other cells of an input FIFO are mainly its head select, about 8.5 cells
for each of the 81 head bits with the inverters, and the 80-input parity
tree of its receiver. Each of the 16 outputs selects its word from eight
inputs with an AND-OR tree of 80 bits, about five cells a bit, and buffers
fan the grants out to it. The command bus holds the 21 bits of a command,
the 18 bits of a response and three flags. The configuration decoder holds
55 register bits in its RTL (command 19, response 25, state 2, handshake 3,
synchronizers 6) and the command sequencer 59. Synthesis re-encodes both
state machines one-hot and keeps two flops of their binary code beside
them, which adds 4 flops to each.

10 Scan
=======

Every register is scanned, and every register group with an enable is behind
``mbx_clock_gate``, whose test enable is ``scan_en``. Both clocks shift at
100 MHz. The chains are given in the following table.

.. table:: Scan chains

   ========= ====== ========== ===========================================
   Level     Chains Clock      Contents
   ========= ====== ========== ===========================================
   slice     4      core_clk   ``scan_in[3:0]`` to ``scan_out[3:0]``,
                               1,225 or 1,226 flops each
   top       16     core_clk   Two slice chains each, with a share of the
                               top's core_clk registers
   top       1      cfg_clk    Chain 16, the top's cfg_clk registers
   ========= ====== ========== ===========================================

The slice's chains are stitched after global placement. The flops are cut
into four strips from west to east, one for each chain, and a chain takes the
registers behind one clock gate one after another, because links between
registers of one gate needed no hold buffer after the clock tree of run
``mbx_slice_cts_5``. In run ``mbx_slice_place_10`` this order left 361 of the
4,903 scan links between registers of different gates. A top chain holds two
slice chains, about 2,450 flops together, and a sixteenth of the top's
core_clk flops, about 500.

No chain ends on the first stage of a synchronizer, so that no scan output is
taken from a flop that samples an asynchronous signal.

The test ports are on the west edge, while the chains of the eastern slices
start and end at those slices' band edges, up to 443 um away. The slice's
timing model has no arc at its scan pins in the functional mode, so the top's
repair does not see these wires, and flat timing read 510 ps on the
unbuffered wire from ``scan_in[6]`` to slice 3 (run ``check_final_2``). After
placement, every test-port wire longer than 120 um gets a repeater
(``BUFx4f``) at every 120 um along its path.

11 Floorplan
============

11.1 Die
--------

The die is built up from the slice outline, the margins, the band and the
channels. Heights are whole rows of 0.27 um. The channel is the least width of
10 um or more that puts every slice column on the 48 nm M5 pitch, so that the
slice pins of every column fall on the top's M5 tracks. The column pitch is
then 123.408 um (2,571 pitches) in A0 and 117.408 um (2,446 pitches) in B0.
The dimensions are given in the following table, which also gives B0
(section 16).

.. table:: Die dimensions (um)

   ========================== ========================== ==========================
   Dimension                  A0                         B0
   ========================== ========================== ==========================
   West margin                6.000                      6.000
   Four slices                4 x 113.400 = 453.600      453.600
   Three channels             3 x 10.008 = 30.024        3 x 4.008 = 12.024
   East margin                16.000                     8.719
   Width                      505.624                    480.343
   South and north margins    2 x 5.940 = 11.880         11.880
   Two slice rows             2 x 113.400 = 226.800      226.800
   Band                       75.870                     75.870
   Height                     314.550                    314.550
   Area (um2)                 159,044                    151,092
   Width / height             1.61                       1.53
   ========================== ========================== ==========================

The margins are 22 rows and the band is 281 rows, 1,165 rows in all. The north
row holds slices 0 to 3 from west to east at R0, between y = 195.210 and
308.610 um. The south row holds slices 4 to 7 below them, mirrored about the
x axis (MX), between y = 5.940 and 119.340 um. Every slice's core port faces
the die edge and its link pins face the band. The west edges of the slices
are given in the following table.

.. table:: Slice positions (um)

   ======== ========== ========== ==========
   Slices   A0 x       B0 x       Shift west
   ======== ========== ========== ==========
   0, 4     6.000      6.000      0
   1, 5     129.408    123.408    6.000
   2, 6     252.816    240.816    12.000
   3, 7     376.224    358.224    18.000
   ======== ========== ========== ==========

Rows are placed in the band and in the north and south margins, where the
core ports' buffers stand between the port and the slice pin. The row along
each die edge is left out, so that its outer rail stays inside the die. Rows
end at the
east edge of the last slice column (x = 489.624 um in A0 and 471.624 um in B0),
so that the band holds the same cells in both revisions. The channels and the
west and east margins have no rows. The channels are plain and within the
12 um limit in both revisions.

11.2 Slice
----------

The slice is 113.40 um square, with a core of 418 rows (112.86 um square,
12,737 um2) inside a margin of one row. Utilization is the area of the
standard cells (with scan flops swapped in), taps and macros over the core.
It is reported at floorplan and after routing, and the routed A0 slice is
held to 55%.

The outline was sized from the first synthesis (run ``mbx_slice_place_1``)
with the scan flops swapped in, which came to 3,117 um2 of standard cells and taps and 3,521 um2 of macros,
6,638 um2 in all. At 52% this needs a core of 12,766 um2 (112.99 um square).
The nearest whole number of rows, 418, gives 52.1%. The budget of the core at
52% is given in the following table.

.. table:: Slice area at 52%

   ================================== ============ =========
   Item                               Area (um2)   Share
   ================================== ============ =========
   Core, 112.86 x 112.86              12,737.4     100%
   Four ``fakeram_256x64``            2,809.0      22.1%
   ``fakeram7_128x64``                361.2        2.8%
   ``fakeram7_256x32``                351.1        2.8%
   Standard cells and taps            3,102.2      24.4%
   Total                              6,623.4      52.0%
   ================================== ============ =========

The standard-cell share allows an average of about 0.145 um2 for each of the
21,463 placed instances other than the macros, against 0.152 um2 in run
``mbx_slice_place_10``. The utilization reached at each stage is given in the
following table.

.. table:: Slice utilization

   ================================== ======================== ============ ===========
   Stage                              Run                      Area (um2)   Utilization
   ================================== ======================== ============ ===========
   Placed, first in this outline      ``mbx_slice_place_2``    6,655        52.2%
   Placed and repaired                ``mbx_slice_place_10``   6,784        53.3%
   Clock tree, first structure        ``mbx_slice_cts_6``      7,261        57.0%
   Clock tree, gates split and sized  ``mbx_slice_cts_9``      6,905        54.2%
   Routed, trial                      ``mbx_slice_route_2``    6,957        54.6%
   ================================== ======================== ============ ===========

The first tree added about 390 um2 of clock buffers and dummy loads, because
the tree builder gave each of the 330 gated nets a root and two leaf buffers
of its own. The slice's tree now leaves the gated nets to their clock gates:
gates of more than 14 flops are split into copies that each drive a compact
group, every gate is sized in LVT (ICGx3 to ICGx5) for its load, and only the
path from the clock port to the gates is buffered. The tree and its repairs
then add 123 um2 and the slice stays under 55% (*Baikal-MBX design review*,
R14).

The four data macros stand in two columns along the west and east edges with
their pins facing the centre. The kit's macros have their pins on the west
side, so the east column is at R0 and the west column is flipped about the y
axis (MY). The watch macro tops the west column beside the wake outputs, so
that column holds 21.6 + 2 x 42.0 = 105.6 um of the 112.86 um core and leaves
7.3 um at the south edge for the link registers. The east column holds the
other two banks, 84.0 um. The mask macro stands 12 um west of the east column
and 8.64 um (32 rows) above the south edge of the core, beside the home unit.
Between the columns 112.86 - 2 x 16.72 = 79.42 um is left for logic. The core
port logic is placed along the north edge, the link ends along the south edge,
and the tags and line pipeline between them. Every macro has a 2 um halo.

The slice's signal pins are on M5 and are counted in the following table.

.. table:: Slice pins

   ====== ============================================================ ==== ================
   Edge   Ports                                                        Pins x (um)
   ====== ============================================================ ==== ================
   north  Core port requests (92), ready (1), responses (67), wake (8) 168  20.60 to 92.75
   south  ``xupd``, ``xreq``, ``hreq`` (82 each), ``hupd`` (90)        336  6.54 to 101.82
   south  ``cmd_*`` (42), ``slice_id``, ``core_clk``, ``core_rst_n``,  56
          ``scan_en``, ``scan_in``, ``scan_out``
   ====== ============================================================ ==== ================

The north pins have a pitch of 0.432 um (nine M5 tracks) between the macro
columns, and stay within the west 100 um of the edge. The 392 south pins
have a pitch of 0.240 um (five tracks) on tracks clear of the supply straps.
``core_clk`` is at x = 56.70 um, the middle of the south edge, where the top's
H-tree ends. The command bus and the store links lie west of it, and the
test pins and the home's two links east of it.

11.3 Band
---------

The band between the rows, 314.55 - 2 x 5.94 - 2 x 113.40 = 75.87 um high,
holds the top's logic apart from the core ports' buffers in the margins. The
crossbars are held to the middle third of the rows (x = 163.2 to 326.4 um in
A0) until global placement ends, so that the long wires fall in the link
cycles and not in the arbitration cycle. The configuration decoder and the
``cfg_rst_n`` synchronizer sit at the band's east end, and the ``core_rst_n``
synchronizer and the scan stitching at its west end. The band's rows cover
489.624 x 75.87 = 37,148 um2. The top's cells, those in the margins
included, came to 6,254 um2 in run ``mbx_top_place_6``, 17% of that, so the
band's height is set by its wiring.

The wires that cross the band's vertical centre line are counted in the
following table. The four slices west of the line (0, 1, 4 and 5) send every
south-edge pin except ``core_clk`` towards the centre.

.. table:: Band crossing

   ============================================= ===============================
   Item                                          Value
   ============================================= ===============================
   Link wires, 4 x (3 x 82 + 90)                 1,344
   Command, reset, slice number and scan wires   4 x 55 = 220
   All wires across the centre line              1,564
   Horizontal tracks, M4 (48 nm pitch)           20.8 per um, 1,580 in the band
   Horizontal tracks, M6 (64 nm pitch)           15.6 per um, 1,185 in the band
   Height for the links at full track use        1,344 / 36.4 = 36.9 um
   Height for all wires at full track use        1,564 / 36.4 = 43.0 um
   Height for all wires, three quarters usable   43.0 / 0.75 = 57.3 um
   ============================================= ===============================

M2 adds 2,107 more horizontal tracks for short wires. In the global route of
run ``mbx_top_place_6`` 1,924 nets crossed the centre line, which includes
nets inside the crossbars, without overflow. They took 43.8% of the M2 tracks,
53.8% of M4 and 24.8% of M6.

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

``core_clk`` is at x = 1.980 um and ``core_rst_n`` at x = 3.996 um. The
configuration ports run up the east edge from y = 121.356 um at a pitch of
1.008 um, and the test ports up the west edge from y = 129.324 um at
1.536 um, both within the band. North and south ports are on M5, east and
west ports on M4. Every port is a 24 nm by 480 nm stub, the minimum width,
because the deck forbids a width that is an even multiple of the minimum.

A north or south port is placed midway between its slice pin's A0 and B0
positions. A slice pin at offset *p* from the west edge of a slice in column
*k* lies at 6 + 123.408\ *k* + *p* in A0 and 6 + 117.408\ *k* + *p* in B0, so
its port lies 3\ *k* um west of the A0 pin, rounded to the M5 pitch. The jogs
are 0, 3.024, 6.000 and 9.024 um in A0, and at most 9 um in B0. The
easternmost port belongs to slice 3 at *p* = 92.748 um and lies at
459.948 um, 20.4 um inside the B0 die. The pin-map script checks both rules
on every top floorplan, and it passed with a largest jog of 9.024 um in runs
``mbx_top_place_4`` to ``mbx_top_place_6``.

12 Power grid
=============

The grid is built from the layers in the following table. M8 and M9 carry
power only.

.. table:: Power grid

   ====== ========== ================================== ===================
   Level  Layers     Use                                Width, pitch (um)
   ====== ========== ================================== ===================
   slice  M1, M2     Rails on every row                 0.018, 0.54
   slice  M5         Straps                             0.120, 5.4
   slice  M6         Straps, the slice's supply pins    0.288, 5.4
   top    M1, M2     Rails in the band and margins      0.018, 0.54
   top    M5, M6     Straps in the band and margins     0.120 and 0.288,
                                                        10.8
   top    M7         Straps in the band and margins     0.544, 10.8
   top    M7         Pairs over each slice, dropped     0.544, 5.4
                     onto the slices' M6 pins
   top    M8, M9     Mesh fed from the chip's bumps     1.700, 5.4
   ====== ========== ================================== ===================

The top's M6 straps are half as dense as the slice's, because M4 and M6 carry
the links across the band. Over each slice the top draws its own M7 pairs at
the slice's pin pitch, so that every M6 pin row of a slice meets an M7 strap
of its rail every 5.4 um, and the M8 pairs are set at the offset that puts
each M8 strap nearest to the slice pins of its rail. The band's straps stop
0.5 um short of the slices' side edges and 0.3 um short of their band
edges, and the rows and rails two rows short, so that no top shape lies
beside a slice pin. With 0.5 um at the band edges the straps ended 17 nm
short of the first row's outer rail, which then had no via in the band
(VSS drop 2.15% beside slice 4, run ``mbx_top_signoff_2``).

Over each slice's port row the ECO round cuts every margin M5 strap back
from the port stub above it, because the strap's via to the edge M6 strap
stood too close to the stub for the router. The outer rail, which serves the
two rows along the die edge, then has no strap via over the port row and is
fed only along itself from both ends of the row. In the first ECO round of
the mended RTL 100 hold buffers went into those two rows above slice 2, and
VDD fell 2.05% there (run ``mbx_top_signoff_11``). The ECO rounds therefore
keep new cells out of the two edge rows at the north and south edges. The
margin's other rails stay tied together every 10.8 um by the cut straps, so
they share the current of the port rows' hold buffers.

The drops of the two levels add, so the
static limit of 3% per rail is shared out as 2.0% for the top and 1.0% for a
slice. The macros are counted at 3.0 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeram7_128x64`` and ``fakeram7_256x32``, 15.0 mW for each slice.

The top is fed from the chip's bumps, placed in a checkerboard with 50 um
between the bumps of one rail and a 16 um pad each. A bump feeds every M9
strap of its rail under its pad. A slice is fed where the top's M7 straps
cross its M6 straps of the same rail, 441 points a rail. Both sets of feed
points are generated from the floorplans (``make power-sources``, and
``make top-b0-power-sources`` for B0). On the workload the slice draws
32.8 mW (run ``mbx_slice_signoff_2``). The first grid, with M7 straps at
10.8 um and M8 and M9 at 21.6 um, dropped 3.79% on VDD and 3.58% on VSS at
the top, peaking inside the south slices (run ``mbx_top_signoff_1``). An
estimate of the present grid on the A0 floorplan, with each slice at
32.8 mW and the top's own cells left out, reads 1.02% on VDD and 1.06% on
VSS (run ``mbx_top_pdn_1``), which is an estimate until sign-off reads the
routed top.

13 Clock tree
=============

``core_clk`` enters at the south-west corner, where the chip's clock spine
drops. A buffered trunk runs north along the west margin to the
band's centre line (y = 157.3 um) and east to a root at the band centre,
midway between the slice clock pins. An H-tree from the root drives the eight
slice clock pins with equal wire. The route is given in the following table.

.. table:: Clock route

   =================================== ============================ =========== ===========
   Segment                             From, to (A0)                A0 (um)     B0 (um)
   =================================== ============================ =========== ===========
   Trunk, north                        (2, 0) to (3, 157.3)         157         157
   Trunk, east                         (3, 157.3) to root (247.8)   245         236
   H-tree, first level                 root to 124.4 and 371.2      123.4       117.4
   H-tree, second level                to the four columns          61.7        58.7
   Column to slice clock pins          to y = 195.2 and 119.3       37.9        37.9
   Port to slice clock pin                                          about 625   about 607
   =================================== ============================ =========== ===========

The slice clock pins are at x = 62.70, 186.11, 309.52 and 432.92 um in A0. The
insertion budget at SS with the 5% derate is given in the following table.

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

Trunk, H-tree and slice trees use LVT buffers (BUFx12f and smaller), because
RVT costs about 60 ps more on this path. The trunk and the H-tree's first
levels are drawn at three times the minimum width and twice the spacing on
M4 to M7. The deck forbids an even multiple of the minimum width on M4 to M6,
and M2 and M3, which reach the trunk buffers' pins, keep the minimum width,
because a wide wire there broke the router's Rect Only rule. Every clock gate
of the slice is sized in LVT for its load before the tree is built. The top's
own registers get a tree balanced to the slice registers. Insertion to every
register of the block must be at most 595 ps and skew at most 100 ps, both
measured flat. ``cfg_clk`` has a local tree at the band's east end.

The top's flow builds the trunk and H-tree with its own script ahead of
the tree builder, which then builds only the tree of the top's registers
and ``cfg_clk``. After the tree, the top's registers are delayed to the slice
clock pins plus the slice's own tree (177 ps mean at SS from the pin, read on
the routed slice). At SS the slice clock pins are reached in 324.6 to
326.4 ps and the top's registers in 489.7 to 545.5 ps (run
``mbx_top_cts_4``). The global router has no layer range for one net, and
with M4 as the clocks' lowest layer it left M7 unused, so the trunk runs on
M4 to M6. M7 over the slices carries the supply pairs at 5.4 um. The
tree's estimate on the closure run's tree (run ``mbx_top_route_3``, SS,
placement estimate, trunk rule as above) gives the slice clock pins the
following arrivals for each layer that the trunk could take.

.. table:: Trunk layer

   ====== ==========================
   Layer  Slice clock pins (ps)
   ====== ==========================
   M4     325.3 to 326.6
   M5     311.1 to 312.4
   M6     301.4 to 302.4
   M7     283.3 to 284.5
   ====== ==========================

M7 would save about 28 ps against M5. Both stay inside the top's 330 ps
share, so the trunk is left on the layers that the router gives it. At
the minimum width the trunk was 56 ps slower to the slice pins (run
``mbx_top_cts_5``). The slice's tree reaches its registers in 189.4 ps on average from
the slice's clock port at SS, port driver included, with 38.1 ps of skew
(run ``mbx_slice_signoff_2``). The macros' clock pins hang on the register
tree behind their clock gates, about one gate delay ahead of the registers,
because wiring them straight to the tree added about 290 hold buffers and
raised the skew to 51 to 61 ps (run ``mbx_slice_cts_8``).

The ECO round times the routed top before its repair. It first takes delay
buffers out of the tap while the centre of the top registers' span lies more
than half a buffer after the centre of the slices' span (the slice clock
pins' mean plus 167 ps). A leaf whose first register then comes more than
50 ps, half the skew limit, before the mean of the top's registers gets LVT
delay buffers between its driver and its registers. One clock gate of the
update crossbar's input 7 had eight registers 60 ps before that mean and
17 ps ahead of every other leaf, and it alone set the flat skew of 100.6 ps
(run ``mbx_top_signoff_11``).

Measured flat on the routed levels, insertion to the 47,366 register and
SRAM clock pins of the block is 449.0 to 541.4 ps at SS, a skew of 92.4 ps,
and 302.2 to 350.4 ps at FF (run ``check_final_1``).

14 Timing budgets
=================

14.1 Top
--------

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

The configuration crossing and the inputs ``core_rst_n`` and ``cfg_rst_n`` of
the top are bounded by a ``set_max_delay`` of at most 1.25 ns, with hold cut.
The design has no other timing exception.

14.2 Slice
----------

The slice's budgets follow from the pipeline of section 3. Every slice output
is driven by a flop at the slice edge, and every input reaches a flop through
at most two cells, except ``scan_en``. A link or command path inside the slice
is therefore only a register and a pin buffer, and the slice keeps 0.25 ns of
the 1.25 ns cycle for it. The top gets the other 1.00 ns for the wire between
the slice pin and the register in the band, which is the whole cycle that
section 3 gives each wire.

A core port passes through the top only across the margin, from its port to
the slice pin at most 9 um away, and 0.05 ns is allowed for that route. The
slice therefore sees the cores' budget plus 0.05 ns outside. ``scan_en`` reaches
every scan flop and clock gate, so the slice keeps 0.40 ns for its tree, and
the top's 0.50 ns port budget is extended by 0.35 ns for its route from the
west edge. In shift mode the top's 4.0 ns is extended by 1.0 ns for its route.
The slice budgets are given in the following table.

.. table:: Slice port budgets

   ================================================ ====== ================= ==========
   Ports                                            Mode   Outside (ns)      Inside (ns)
   ================================================ ====== ================= ==========
   ``req_*`` inputs, ``req_ready``, ``rsp_*``       func   0.50 + 0.05       0.70
   ``wake_*``                                       func   0.56 + 0.05       0.64
   ``xreq_*``, ``hreq_*``, ``hupd_*``, ``xupd_*``   func   1.00              0.25
   ``cmd_*``, ``slice_id``, ``core_rst_n``          func   1.00              0.25
   ``scan_in``, ``scan_out``                        func   1.00              0.25
   ``scan_en``                                      func   0.50 + 0.35       0.40
   Every port                                       shift  4.0 + 1.0         5.0
   ================================================ ====== ================= ==========

The outside figures are the input and output delays of the slice's
constraints and sign-off configuration. After the slice's clock tree the link
ends keep little margin, because the delays count from the registers' mean
clock arrival and a link register's clock is later than the mean. In run
``mbx_slice_cts_6`` the closest were ``xreq_flit`` (register to pin, +4.1 ps)
and ``xupd_valid`` (pin to register, +10.9 ps). On the top's side every
corner link had at least 456 ps to spare after placement (run
``mbx_top_place_4``).

15 Threshold voltages
=====================

The libraries are used as given in the following table.

.. table:: Threshold voltages

   ======= ======================================== =========================
   Library Use                                      Limit
   ======= ======================================== =========================
   RVT     Logic and flops
   LVT     Clock buffers, clock gates, timing
           repair
   SLVT    Timing repair                            35% of the cells of each
                                                    slice and of the top
   ======= ======================================== =========================

16 B0
=====

For B0 the top gives up a full-height east strip of 5% of its width,
0.05 x 505.624 = 25.281 um, so the die is 480.343 um wide. The strip comes out
of the channels, 3 x (10.008 - 4.008) = 18.000 um, and the east margin,
16.000 - 8.719 = 7.281 um. A channel of 4.008 um keeps the column pitch on the
M5 grid, so every column moves by a whole number of pitches. The slice keeps
its A0 outline and layout, so its utilization is unchanged. Slice *k* moves
6\ *k* um west (section 11.1), and the crossbars and the configuration
decoder move with the band. The top's north and south margins carry the jogs
from the unchanged port coordinates to the moved slice pins. The die is
1.53 times as wide as it is high.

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

18 RTL freeze
=============

The RTL is frozen at commit ``851dc8d``, the last change to ``rtl/``, and
the slice, A0 and B0 are built from it. It replaces the first freeze at
``a38254a``, from which release 1.0 was built, by mending three faults
(review rows R19 to R21). After the freeze an RTL change needs a reason from
a report, a review row or a failing test, written in its commit message.

At the freeze the A0 outline is fixed by the slice, which holds 52% at its
first placement (run ``mbx_slice_place_2``), and by the floorplan of
section 11.1. The outline is given in the following table, so that its area
can be locked as a goal on ``die_area_um2``.

.. table:: A0 outline at RTL freeze

   =================== ====================
   Item                Value
   =================== ====================
   Width               505.624 um
   Height              314.550 um
   Area                159,044 um2
   Slice outline       113.400 x 113.400 um
   =================== ====================

19 Spare cells
==============

Every level carries spare cells in its base layers, so that a fix found
after the base masks are made can go into the metal masks of a later
stepping. The spares stand in clusters on a regular grid over the level's
standard-cell rows. A fix of a few gates and one register fits in one
cluster or in two neighbouring ones.

19.1 Cluster
------------

A cluster holds cells of kinds that the design already uses, all in RVT,
which gives most of the design's cells. The contents of the two kinds of
cluster are given in the following table (areas from the kit's LEF).

.. table:: Spare clusters

   ========================= ======= ======= ============
   Cell                      Full    Small   Area (um2)
   ========================= ======= ======= ============
   ``INVx2``                 2       1       0.058
   ``BUFx2``                 1       0       0.073
   ``NAND2x1``               2       1       0.087
   ``NOR2x1``                2       1       0.087
   ``AOI22x1``               1       1       0.146
   ``OAI22x1``               1       0       0.146
   ``XOR2x1``                1       0       0.175
   ``AO22x1`` (a mux with    1       1       0.131
   one inverter)
   ``SDFHx1``                1       1       0.365
   ``TIELOx1``               1       1       0.044
   ``TIEHIx1``               1       1       0.044
   Cells                     14      8
   Area (um2)                1.59    0.96
   ========================= ======= ======= ============

The kit has no mux cell in RVT, so the mux function is an ``AO22x1`` with
one of the cluster's inverters on the select. ``SDFHx1`` is the scan flop
that every register of the design becomes.

Each input of a spare, the flop's clock, scan enable and scan input
included, is tied low by the cluster's ``TIELOx1``, and every output is
left open. The spares are then no load of the clock tree and draw no
dynamic power. The ``TIEHIx1`` is itself a spare, for an input that a
change must hold high.

19.2 Grid and count
-------------------

The clusters are created after global placement, once the scan chains are
stitched, so that no spare is on a chain. Each stands at a point of a
regular grid over the rows, moved to the nearest clear spot within half a
pitch. A spot is clear when it lies 3 um or more from every macro or slice
(a 2 um halo and a margin of 1 um) and from the edges of the rows, where
the pin rows are. At the top the spot also keeps 4 um from the trunk's
centre line and from the four H-tree columns (section 13). The grid of each
level is given in the following table.

.. table:: Spare grid

   ====================== ====================== ====================== ======================
   Item                   Slice                  Top, A0                Top, B0
   ====================== ====================== ====================== ======================
   Area covered           core rows              band rows              band rows
   Grid                   4 x 4                  16 x 3                 16 x 3
   Pitch (um)             28.2 x 28.2            about 29.9 x 25.3      about 28.7 x 25.3
   Full clusters          16                     30                     30
   Small clusters         0                      18                     18
   Spare cells            224                    564                    564
   Spare area (um2)       25.4                   65                     65
   ====================== ====================== ====================== ======================

With these pitches every standard cell of the band lies within about
20 um of a cluster (22 um next to the trunk's centre line, where the middle
row of clusters stands 4 um off it). The margins north and south of the
slices hold only the core ports' buffers in their pin rows and get no
clusters.

The crossbars' region (section 11.3) takes the small cluster. Its wiring
sets the top's detailed-route time, so its clusters carry fewer cells and
pins. The plan is judged on A0 at placement and global route, against the
overflow, the congestion over the crossbars and the worst paths of the
build without spares, before any detailed route.

About 1% of each level's instances is spare. The slice's count is set by
its area instead, since the routed slice must stay at 55% or less. In
release 1.0 it was at 54.7% of its 12,737 um2 core, which leaves about
38 um2. The spares are held to 28 um2, so that about 10 um2 is left for
the variation of repair and tree between builds. The slice's 16 full
clusters take 25.4 um2 (0.20% of the core) and are about 1.0% of its
22,854 routed instances. The top's 564 spares are about 1.3% of the
43,222 standard cells placed in A0's judged layout and of the 42,414 in
B0's, spares included and taps and fill aside (runs ``mbx_top_signoff_13``
and ``mbx_top_b0_signoff_4``).

19.3 Protection and names
-------------------------

The gates, the tie cells and the tie nets are marked dont_touch, so that
no repair sizes, buffers or removes them. The flops are left free, because
the tree builder stops on a dont_touch flop (ODB-0370). A flop with a tied
clock is no sink of the tree and lies on no timing path, so repair does
not touch it either. Supplies are connected before the mark, because
``global_connect`` skips a dont_touch cell.

A spare is named ``spare_cCC_rR_KIND_N``: column CC and row R of its
cluster's grid point, the cell kind in lower case and an index within the
cluster. The tie net of the cluster is ``spare_cCC_rR_tielo``. A spare
counts as unused while every input it has is on that net and its outputs
are open. One that a change has wired is ordinary logic to every check.

``scripts/spare_inventory.py`` lists the spares of a final database (name,
kind, location, cluster, unused or used) into ``doc/spares_slice.csv``,
``doc/spares_a0.csv`` and ``doc/spares_b0.csv``. It fails when a spare has
been resized or removed, when a gate or tie cell has lost its dont_touch,
or when a cluster has lost a tie cell. The scan-plan check, the scan
shift simulations, the SLVT share, the utilization and the clock insertion
script count the unused spares on a line of their own. The scan checks
still fail on any other flop that is on no chain, a wired spare flop
included.
