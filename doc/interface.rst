====================================
Baitfish-KVE Interface Specification
====================================

1 Design
========

Baitfish-KVE tracks the 16 KV heads of one attention layer, with 1,024 cache slots
a head. It takes a stream of attention probabilities on its north edge, adds each
slot's probabilities into a score, and for every new token names the slot that the
token takes. The slot comes from the head's free list, from its never-used slots,
or, once the head is full, from the heap of the lowest scores. A 64-bit victim
record leaves on the east edge for every token placed. Commands from the
sequencer enter on the east edge, and a register port on its own clock sits on the
west edge.

The top level ``kve`` contains four copies of the hardened partition ``kve_part``.
Partition *p* (0 to 3) holds the global heads 4\ *p* to 4\ *p*\ +3, and its local
head *k* is global head 4\ *p*\ +\ *k*. This document defines what is seen at the
ports of both levels. The internal structure is described in the Baitfish-KVE
Specification.

All transfers, counts and cycle figures below are in cycles of ``clk_core``
(0.909 ns) unless the register port is named.

2 Top-level ports
=================

2.1 Port list
-------------

The ports of ``kve`` are listed below. Every input is registered inside the block
before use, and every output comes straight from a flip-flop.

==============  ====  =====  ========  =====  ===================================================
Port            Dir   Width  Clock     Edge   Description
==============  ====  =====  ========  =====  ===================================================
``clk_core``    in    1                west   Core clock, 0.909 ns
``clk_reg``     in    1                west   Register port clock, 5.0 ns, asynchronous to ``clk_core``
``rst_core_n``  in    1      async     west   Core reset, active low
``rst_reg_n``   in    1      async     west   Register port reset, active low
``prob_valid``  in    1      core      north  Beat valid
``prob_first``  in    1      core      north  Beat is beat 0 of a step
``prob_data``   in    4096   core      north  Beat data (section 3.1)
``prob_ready``  out   1      core      north  Beat accepted when valid and ready at an edge
``cmd_valid``   in    1      core      east   Command valid
``cmd_data``    in    48     core      east   Command (section 4.1)
``cmd_ready``   out   1      core      east   Command accepted when valid and ready at an edge
``vic_valid``   out   1      core      east   Victim record valid
``vic_data``    out   64     core      east   Victim record (section 5.1)
``vic_ready``   in    1      core      east   Record accepted when valid and ready at an edge
``reg_req``     in    1      reg       west   Request, 4-phase level
``reg_we``      in    1      reg       west   Write when 1, read when 0
``reg_addr``    in    8      reg       west   Byte address, word aligned
``reg_wdata``   in    32     reg       west   Write data
``reg_ack``     out   1      reg       west   Acknowledge, 4-phase level
``reg_rdata``   out   32     reg       west   Read data, valid while ``reg_ack`` is 1
``scan_en``     in    1      test      west   Scan shift enable
``scan_mode``   in    1      test      west   Test mode
``scan_in``     in    57     test      west   Scan chain inputs
``scan_out``    out   57     test      west   Scan chain outputs
==============  ====  =====  ========  =====  ===================================================

Scan chain inputs ``scan_in[12p+11:12p]`` belong to partition *p*, and
``scan_in[56:48]`` to the top level's own logic (eight ``clk_core`` chains and one
``clk_reg`` chain). ``scan_out`` has the same numbering. The chains are stitched by the layout flow, so ``scan_out`` is 0 in the
RTL. In functional operation ``scan_en`` and ``scan_mode`` are both 0.

2.2 Transfers
-------------

The ``prob_``, ``cmd_`` and ``vic_`` ports use valid and ready. A transfer takes
place at every rising edge of ``clk_core`` at which valid and ready are both 1.
The block samples ``prob_valid`` and ``cmd_valid`` at each edge and does not
require a source to hold valid until it is accepted.

Once ``vic_valid`` is 1, it stays 1 with ``vic_data`` unchanged until the record
is accepted. A core reset and a memory BIST are the only exceptions, and they drop
``vic_valid`` without a transfer (section 7).

The probability stream and the command port are independent. Beats are accepted
without a matching command up to the limit in section 5.2, and commands are
accepted without beats up to the depth of the command queue. The sources must
keep this independence to avoid a deadlock, so a beat must never wait for
``cmd_ready`` and a command must never wait for ``prob_ready``.

3 Probability stream
====================

3.1 Beat layout
---------------

A step is 256 beats. Beat *b* carries slots 4\ *b* to 4\ *b*\ +3 of every head,
each with one BF16 probability for each of four query heads. The value for query
head *q* (0 to 3) of slot 4\ *b*\ +\ *s* (*s* = 0 to 3) of head *h* (0 to 15) is

::

    prob_data[h*256 + s*64 + q*16 +: 16]

Partition *p* receives ``prob_data[p*1024 +: 1024]``.

3.2 Beat counting and steps
---------------------------

A beat accepted with ``prob_first`` = 1 is beat 0. Each following accepted beat
counts up by one, and beat 255 ends the step. The count then wraps, so the next
beat is beat 0 of the next step whether or not ``prob_first`` is set.

A beat with ``prob_first`` = 1 in the middle of a step restarts the count at
beat 0. The beats already accepted for the partial step stay in the scores, and
no step end is produced for the partial step.

After a core reset and after a memory BIST, accepted beats are discarded until a
beat with ``prob_first`` = 1 is accepted. That beat is beat 0. The discarded beats
still complete their transfers.

3.3 Conversion to fixed point
-----------------------------

Each BF16 value *v* is converted to a 17-bit unsigned fixed-point value equal to
*v* times 2\ :sup:`16`, so 1.0 is ``0x10000``. The rules are given in the table
below, in order of precedence, with *e* the 8-bit exponent and *m* the 7-bit
mantissa.

===================================  ===========================================
BF16 input                           Fixed-point result
===================================  ===========================================
Sign 1 (negative, -0 included)       0
*e* = 255, *m* /= 0 (NaN)            0
*e* = 255, *m* = 0 (+infinity)       ``0x10000``
*e* = 0 (zero, subnormal)            0
*e* >= 127 (*v* >= 1.0)              ``0x10000``
111 <= *e* <= 126                    floor((128 + *m*) x 2\ :sup:`e-127-7` x 2\ :sup:`16`)
1 <= *e* <= 110                      0
===================================  ===========================================

The examples below can be used to check a model.

===========  ==================  ===========
BF16         Value               Result
===========  ==================  ===========
``0x3F80``   1.0                 ``0x10000``
``0x3F00``   0.5                 ``0x08000``
``0x3EAA``   0.33203125          ``0x05500``
``0x3780``   2\ :sup:`-16`       ``0x00001``
``0x3700``   2\ :sup:`-17`       ``0x00000``
``0x4000``   2.0                 ``0x10000``
``0x7F80``   +infinity           ``0x10000``
``0xFF80``   -infinity           ``0x00000``
``0x7FC0``   NaN                 ``0x00000``
``0x0001``   subnormal           ``0x00000``
``0x8000``   -0                  ``0x00000``
===========  ==================  ===========

3.4 Scores and keys
-------------------

The four converted values of a slot are added into a 19-bit sum, which is added to
the slot's 26-bit score. The score saturates at 2\ :sup:`26`\ -1 and never wraps.
A slot's score is set to 0 when the slot is given to a new token (section 4.4).

The heap orders slots by a 17-bit key derived from the score. A score of 0 has
key 0. For any other score, with *p* (0 to 25) the position of its leading one,
the key is *p* in bits [16:12] followed by the 12 bits below the leading one,
zero-filled on the right when *p* < 12. Equivalently, with
``shifted = score << (25 - p)`` held in 26 bits:

::

    key = (score == 0) ? 17'd0 : {p[4:0], shifted[24:13]}

The key never decreases as the score rises. The following properties matter for
verification:

* Scores 0 and 1 both have key 0.
* Every score from 2 to 8,191 has a key of its own, and above that scores that
  differ only below the 12 bits after the leading one share a key.
* A saturated score has the largest key, ``0x19FFF``, and it no longer changes.

4 Commands
==========

4.1 Command format
------------------

The fields of ``cmd_data`` are given below.

=========  ==========  ========================================================
Bits       Field       Use
=========  ==========  ========================================================
[1:0]      opcode      0 STEP, 1 PREFILL, 2 RELEASE, 3 ROLLBACK
[5:2]      head        Global head for PREFILL, RELEASE and ROLLBACK. Ignored
                       for STEP, which must send 0
[29:6]     position    The new token's position for every head (STEP), or the
                       first position (PREFILL). Ignored otherwise
[40:30]    count       The number of tokens to allocate (PREFILL) or to drop
                       (ROLLBACK). Ignored otherwise
[47:41]    reserved    Ignored, send 0
=========  ==========  ========================================================

4.2 Execution order
-------------------

Commands enter a queue of depth 4 and are dispatched in arrival order. The *k*-th
STEP accepted since the last core reset or BIST belongs to the *k*-th step end
(the *k*-th beat 255). A STEP is not dispatched before its step has ended, and
every command behind it waits too. A STEP whose step has already ended is
dispatched as soon as every head has started the last allocation or operation of
its earlier commands. Any other command is dispatched as soon as its own head has
done so. A command that waits at the front of the queue holds back every command
behind it, whatever their heads.

After dispatch, every head executes its own commands in arrival order. A command
for a head starts only when every earlier command for that head has completed,
including the allocation of an earlier STEP whose victim search is still running.
Work of different heads proceeds independently, so the order between heads is
free.

4.3 Command outcomes
--------------------

The outcome of each command is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Outcome
   * - STEP *pos*
     - Each of the 16 heads allocates one slot for the token at position *pos*
       (section 4.4) and produces one victim record.
   * - PREFILL *h*, *pos*, *n*
     - Head *h* allocates *n* slots, for positions *pos* to *pos*\ +\ *n*\ -1 in
       that order, with one record each. Positions wrap modulo 2\ :sup:`24`.
       *n* = 0 is a no-op. A non-empty head is allowed, and once the head holds
       1,024 tokens every further token evicts as in a step.
   * - RELEASE *h*
     - Head *h* becomes empty, with no tokens in the heap or window, an empty
       free list, the high-water mark at 0 and no held candidate. No record is
       produced.
   * - ROLLBACK *h*, *n*
     - Head *h* drops its newest min(*n*, *w*) tokens, where *w* is the number of
       tokens in its window (at most 32). Their slots leave the window and are
       pushed onto the free list newest first, each on the head of the list, so
       the oldest dropped slot is the first to be reused. No record is produced.
       *n* = 0 and an empty window give a no-op, and *n* above *w* empties the
       window.

4.4 Allocation
--------------

Each token is given a slot by the first of these rules that applies:

1. If the free list is not empty, the slot at its head is popped.
2. Else, if the high-water mark *m* is below 1,024, the slot is *m* and the mark
   becomes *m*\ +1.
3. Else the head is full, and the slot is the victim of a heap search.

After a reset, a BIST or a RELEASE, a head therefore allocates slots 0, 1, 2 and
so on in order. The slot's score is set to 0, and the token enters the head's
window of the 32 newest tokens. When the window already holds 32 tokens, its
oldest token leaves the window and enters the heap with the key of its score at
that moment. A full head always holds 992 tokens in its heap and 32 in its window.

The victim search reads current scores, keeps a held candidate and re-keys stale
heap entries within the budget set by ``REKEY_LIMIT``. Its steps, tie rules and
budget are defined in the Baitfish-KVE Specification, sections 4 and 5, and the
victim is fully determined by them when the steps are separated (section 5.4).

5 Victim records
================

5.1 Record format
-----------------

The fields of ``vic_data`` are given below.

=========  ==================  ==================================================
Bits       Field               Use
=========  ==================  ==================================================
[63:60]    head                Global head
[59:50]    slot                Slot given to the new token
[49:26]    old position        Position of the evicted token, 0 when not valid
[25:2]     new position        Position of the new token
[1]        old valid           1 when the slot was taken from an evicted token
[0]        reserved            0
=========  ==================  ==================================================

A slot from the free list or the high-water mark gives old valid = 0. A slot freed
by a ROLLBACK and then reused also gives old valid = 0.

5.2 Order and flow control
--------------------------

Every allocation, by STEP or PREFILL, produces exactly one record. Within a head,
records leave in allocation order. Across heads the order is free.

Records pass through a 16-entry queue before the port, made of four banks of
four entries, one bank a partition, drained in turn into the ``vic_data``
register, which holds one more record. An allocation starts only
when its partition's bank has room for its record. When ``vic_ready`` stays 0,
the queue fills, allocation stops, the command queue fills and ``cmd_ready``
falls. An ended step waits from its step end until its STEP allocation has been
sent for every head. Beats are still accepted until two ended steps wait, and
``prob_ready`` falls at the edge that accepts the beat 255 that makes the second
of them, so at most three steps end while no record leaves. No beat, command or
record is lost or reordered by a stall on any port.

5.3 Throughput and latency
--------------------------

With back-to-back steps on full heads, every key stale and ``vic_ready`` held at
1, the block accepts one beat every cycle in steady state, so a step takes at
most 256 cycles at the ``prob_`` port.

The victim latency of a step is counted from the edge that accepts its beat 255
to the edge that accepts its 16th record. It is at most 40 cycles when every head
is full, no key is stale, ``vic_ready`` is held at 1, the STEP was accepted
before beat 255, and every record of earlier commands has been accepted by the
edge that accepts beat 255. A slot from the free list or the high-water mark
needs no heap search and leaves earlier.

5.4 Exact victims
-----------------

Steps are separated when the first beat of a step is accepted at least 64 cycles
after the last record of every earlier command has been accepted. For separated
steps, and for commands sent with the stream idle in the same way, the victims
are exactly those given by the algorithm and tie rules of the Baitfish-KVE
Specification, sections 4 and 5, applied to the scores of section 3.4. A command
is sent with the stream idle when no beat is accepted from 64 cycles before the
command is accepted until its last record has been accepted.

In back-to-back steps a score read by the victim search can already contain beats
of the following step. Scores only rise, so the result is a valid eviction, but
the victim may differ from the one of a separated step. In that case only these
rules are guaranteed:

* One record for every allocation, in allocation order within a head.
* The slot of a record is not held by any other live token of the head.
* No slot is given twice to live tokens of one head.
* The old position of a record with old valid = 1 is the position of the token
  that held the slot.

6 Register port
===============

6.1 Handshake
-------------

The register port runs on ``clk_reg`` with a 4-phase level handshake:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, holding all of them until step 3.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
   for a read.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``, and the master may then start the next access.

``reg_addr[1:0]`` must be 0. The acknowledge latency is not fixed. A register on
the core side crosses into ``clk_core`` and back, so its access needs
``clk_core`` running. Either clock may run at any period at or above its own
(0.909 ns for ``clk_core``, 5.0 ns for ``clk_reg``), in any ratio to the other,
except during a register reset (section 7.2).

6.2 Register map
----------------

The registers are 32 bits wide and listed below. Undefined bits read 0 and
ignore writes.

=======  ===============  ======  ====  =========================================
Address  Name             Access  Side  Content
=======  ===============  ======  ====  =========================================
0x00     ``ID``           RO      reg   ``0x4B564531``
0x04     ``CTRL``         WO      core  Bit 0 ``BIST_START``, writing 1 starts the
                                        memory BIST. Reads 0
0x08     ``STATUS``       RO      both  Status bits (section 6.3)
0x0C     ``REKEY_LIMIT``  RW      core  Bits [4:0], re-key budget a step a head,
                                        reset value 30
0x10     ``BIST_FAIL0``   RO      core  Fail bits of macros 0 to 31
0x14     ``BIST_FAIL1``   RO      core  Fail bits of macros 32 to 63
0x18     ``BIST_FAIL2``   RO      core  Fail bits of macros 64 to 95
0x1C     ``BIST_FAIL3``   RO      core  Bits [3:0], fail bits of macros 96 to 99
0x20     ``STEP_COUNT``   RO      core  Steps ended since the last core reset or
                                        BIST, wrapping at 2\ :sup:`32`
other                             reg   Reads 0, writes are ignored
=======  ===============  ======  ====  =========================================

``REKEY_LIMIT`` reads back bits [4:0] of the value written. Values above 30 act
as 30. A step ends when its beat 255 is accepted, and ``STEP_COUNT`` counts these
step ends.

6.3 Status bits
---------------

The bits of ``STATUS`` are listed below.

===  ==============  ====  ======================================================
Bit  Name            Side  Meaning
===  ==============  ====  ======================================================
0    ``BIST_BUSY``   core  A BIST run is in progress
1    ``BIST_DONE``   core  The last BIST run has finished. Cleared by the next start
2    ``BIST_FAIL``   core  Any bit of ``BIST_FAIL0`` to ``BIST_FAIL3`` is 1
3    ``CORE_RESET``  reg   The core domain is in reset. It follows the core
                           logic reset (the third ``clk_core`` edge after
                           ``rst_core_n`` falls, edge 4 of section 7.4 after it
                           rises) through a two-flop synchronizer on
                           ``clk_reg``
4    ``READY``       core  ``prob_ready`` and ``cmd_ready`` are enabled, because
                           the core is out of reset and no BIST runs
===  ==============  ====  ======================================================

6.4 BIST fail numbering
-----------------------

Macro *m* (0 to 22) of partition *p* has fail bit 23\ *p*\ +\ *m*. The eight
slot-map macros of the top level have fail bits 92 to 99, with slot map *j* (0 or
1) of allocator slice *s* at 92 + 2\ *s* + *j*. Inside a partition the macro
numbers are given below.

=========  =================================================
Macro      Memory
=========  =================================================
0 to 15    Score memory of local head *k*, lane *l*, at 4\ *k*\ +\ *l*
16         Heap level 5
17         Heap level 6
18         Heap level 7
19         Heap level 8, bank 0
20         Heap level 8, bank 1
21         Heap level 9, bank 0
22         Heap level 9, bank 1
=========  =================================================

Fail bits are sticky, cleared at the next start, and meaningful once
``BIST_DONE`` is 1.

7 Resets and BIST
=================

7.1 Core reset alone
--------------------

``rst_core_n`` asserts asynchronously. Its assertion and release both reach the
core logic synchronously to ``clk_core``, through a synchronizer of two flops
with asynchronous clear followed by two plain flops. The sequence is as follows:

1. The synchronized reset request is high after the second edge of ``clk_core``
   that follows the assertion.
2. At the third edge, ``prob_ready``, ``cmd_ready`` and ``vic_valid`` are cleared.
3. At the same edge the core logic reset is registered, so the core logic is
   cleared from the fourth edge on. The reset reaches the partitions through two
   registered stages in the top level and two more inside each partition.

Transfers can therefore still complete at the first three edges that follow the
assertion. A beat or command accepted there is discarded by the reset, and a
record accepted there is a correct record. From the fourth edge on, no transfer
completes until the readies rise again. When the assertion falls within the setup
window of the first edge, the synchronizer can take one more edge, and the count
starts one edge later. ``rst_core_n`` must be held low for at least 4 cycles of a
running ``clk_core``.

After the release, each partition reports when its own last reset stage has
released. ``prob_ready`` and ``cmd_ready`` rise together, only when all four
partitions and the top level's own logic are out of reset, and no later than 32
cycles after ``rst_core_n`` rises.

The table below gives the state that a core reset leaves.

========================================  ==========================================
Item                                      State after a core reset
========================================  ==========================================
Every head                                Empty (heap, window, free list, held
                                          candidate), high-water mark 0
Command queue and record queue            Empty
Beat count                                Beats discarded until ``prob_first``
STEP pairing                              Counting restarts from the next STEP
``REKEY_LIMIT``                           30
``STEP_COUNT``                            0
``BIST_BUSY``, ``BIST_DONE``, fail bits   0
Register side                             Not affected, ``ID`` readable
SRAM contents                             Not initialized, never read before written
========================================  ==========================================

While the core domain is in reset, a register access that needs the core completes
normally on the register side with ``reg_rdata`` = 0, and its write is dropped.
``STATUS`` then reads ``0x00000008``, because only ``CORE_RESET`` comes from the
register side. Software should wait for ``READY`` = 1 before using the core
registers after a core reset.

7.2 Register reset alone
------------------------

``rst_reg_n`` resets the register side only, through the same synchronizer shape
on ``clk_reg``. ``reg_ack`` is cleared at the third ``clk_reg`` edge after the
assertion, one edge later when the assertion falls within the setup window of the
first edge, and stays 0 until the register side leaves reset. The core domain keeps
running. Traffic, BIST, ``REKEY_LIMIT`` and ``STEP_COUNT`` are not affected.

The crossing into the core recovers from either side's reset. When the register
side is reset during a core-side access, the core side sees the request level
return to 0 and drops its own acknowledge. A write in progress is performed either
completely or not at all. A request that is still high when the register side
leaves reset is served as a new request, so a write that was already performed
can take effect a second time. ``rst_reg_n`` must be held low for at least 4 cycles
of a running ``clk_reg``. When the reset can meet a core-side access, ``clk_core``
must also run, with a period of at most that of ``clk_reg``, from the assertion
until the register side has left reset.

7.3 Memory BIST
---------------

Writing 1 to ``CTRL.BIST_START`` starts March C- on all 100 macros, the 23
macros of each partition and the 8 slot maps of the top level. For the function, a BIST run acts like a core reset:

* ``prob_ready``, ``cmd_ready`` and ``vic_valid`` are 0 while it runs.
* Beats, commands and records in flight and in the queues are dropped, and
  ``vic_valid`` falls without a transfer.
* When it ends, every head is empty as after a core reset, ``STEP_COUNT`` is 0 and
  STEP pairing restarts.
* Beats are discarded after it until a beat with ``prob_first`` = 1.

``REKEY_LIMIT`` keeps its value, and the register port keeps serving accesses
(section 8.3). The slot maps' controller sets the length of a run. It makes 10
accesses to each of its 2,048 words and then drains for 16 cycles, which takes
20,496 cycles. The partitions' controllers start one cycle later and finish
after 2,576 cycles. ``BIST_BUSY`` is 1 while any of the five BIST controllers
runs, and ``BIST_DONE`` rises when all five have finished.

7.4 Readies after a reset
-------------------------

Every ready output rises at a fixed edge after its reset port is released. A
BIST started by a ``CTRL`` write that meets the reset keeps them at 0 until it
ends (section 8.4). Edge 0
is the first rising edge of ``clk_core`` that samples the reset port high. The
table below gives, for each ready, the first edge at which it is 1, which is also
the first edge at which a transfer or operation can take place.

==================================  ==============  ==========
Ready                               Reset port      First edge
==================================  ==============  ==========
``prob_ready``, ``cmd_ready``       ``rst_core_n``  11
``alloc_ready`` of ``kve_part``     ``rst_n``       3
==================================  ==============  ==========

At the top level the release passes the synchronizer's four flops at edges 0 to 3,
the core logic reset at edge 4 and the partitions' reset stage at edge 5. Each
partition registers it at edges 6 and 7 and reports ``rst_done`` after edge 7. The
top level registers the four ``rst_done`` bits at edge 8 and its ports-up flag at
edge 9, and the ready flops load 1 at edge 10. Inside the partition, ``rst_n`` is
registered at edge 0, the head engines, heap and victim search leave reset at
edge 1, and the ready register loads 1 at edge 2, which is edge 8 of the top level.

8 Collisions and ordering
=========================

This section gives the outcome wherever two requests can meet on one slot, head,
register or port, and says where the order is free. Where an outcome depends on
timing, it is stated against transfers at the ports.

8.1 Commands and allocation
---------------------------

The table below covers commands against each other and against the probability
stream.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Commands for the same head
     - Executed one at a time in arrival order. A command starts when the
       previous command of the head has completed. An allocation has completed
       when its record has been queued, a ROLLBACK when its freed slots are on
       the free list, and a RELEASE when the head is empty.
   * - Commands for different heads
     - The order of execution between heads is free, and records of different
       heads may leave in any order. Dispatch stays in arrival order, with the
       waits of section 4.2.
   * - STEP commands ahead of their steps, or steps ahead of their STEPs
     - A STEP waits for its step end and blocks the queue. Ended steps wait for
       their STEPs, two at most, after which ``prob_ready`` is 0.
   * - RELEASE or ROLLBACK behind a STEP waiting for its step end
     - Waits with the STEP (in-order queue). A command ahead of the STEP
       executes first.
   * - Step end while the victim search of the previous step runs
     - The new step's allocation for a head starts when that head's previous
       allocation has completed. Beats keep being accepted until two ended steps
       wait for their allocations (section 5.2). Scores read by the search may
       contain the new step's beats (section 5.4).
   * - RELEASE or ROLLBACK for a head whose victim search is running
     - The command waits until that head's earlier allocation has completed and
       its record has been queued, then executes. A ROLLBACK with *n* = 1 after
       a STEP therefore drops the STEP's own token and frees its slot, and the
       STEP's record is still produced. Records already queued for the head are
       not removed and leave in order.
   * - PREFILL, RELEASE or ROLLBACK during a step
     - Dispatched without regard to the stream, and executed while beats
       arrive. Beats keep adding to the scores of slots that no token holds,
       and such a score is cleared when the slot is next allocated (section
       8.2). Step counting and STEP pairing are not affected.
   * - PREFILL and STEP commands for one head
     - Executed in command order. A STEP behind a PREFILL is dispatched only
       when the last token of the PREFILL has started its allocation, so a long
       PREFILL delays the step and, once two ended steps wait, holds off the
       stream (section 5.2). A PREFILL behind a STEP waits for that STEP's step
       end. Positions are taken as given and are not checked against each
       other.
   * - PREFILL onto a non-empty head
     - Allowed. Allocation follows section 4.4 token by token, with one record
       each.
   * - PREFILL beyond 1,024 tokens
     - The tokens beyond the head's capacity evict as in a step, each with a
       heap search and a record with old valid = 1.
   * - PREFILL during traffic
     - Allowed. Searches may read scores that are still rising, so victims are
       exact only with the stream idle (section 5.4).
   * - Slot freed by a ROLLBACK and allocated again
     - The oldest dropped slot is reused first (section 4.3), with old valid =
       0. The slot then appears in two records of the head without an eviction
       between them, and the record of the dropped token leaves first.
   * - Victim port stalled while steps keep coming
     - As in section 5.2, the record queue, allocation, the command queue and
       then ``prob_ready`` stop in turn, and all resume in order when
       ``vic_ready`` returns. Nothing is lost.
   * - ``prob_first`` in the middle of a step
     - Restarts the count at beat 0 (section 3.2). No step end for the partial
       step.

8.2 Scores and slot clears
--------------------------

A slot's score is cleared inside the lane's read-modify-write when the slot is
allocated, so no clear is lost and no score mixes old and new bits. The table
below gives which beats count for the new token, and the other cases where
scores and keys meet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beat for a slot accepted before its allocation could start
     - Never counts for the new token. This covers every beat accepted up to
       the step end of the allocating STEP, and every beat accepted up to the
       edge that accepts the allocating PREFILL.
   * - Beat for a slot accepted at or after the edge that accepts the slot's
       victim record
     - Always counts for the new token.
   * - Beat for a slot accepted between those two points
     - The order is free. The beat either counts for the new token or is
       dropped with the old score. In separated steps (section 5.4) no beat
       falls in this interval.
   * - Equal keys
     - Broken by the heap's tie rules (Baitfish-KVE Specification, section 4.2)
       and by the strict comparisons of the victim search (section 5.1 of that
       document), so victims stay exactly predictable.
   * - Saturated scores
     - The score stays at 2\ :sup:`26`\ -1 and its key at ``0x19FFF``. Such a
       slot is current at every later check.
   * - BF16 zero, subnormal, negative, infinity and NaN
     - Converted as in section 3.3. All give 0 except +infinity, which gives
       ``0x10000``.

8.3 Registers and memory BIST
-----------------------------

The register port serves one access at a time, so register accesses never meet
each other. The table below covers register accesses against the core's work
and against BIST.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``REKEY_LIMIT`` written while steps run
     - Each victim search takes the limit once, when it starts, and keeps it
       to its end. Every allocation of a STEP or PREFILL accepted after the
       write's ``reg_ack`` has risen uses the new value. Allocations of commands
       accepted earlier use either value, so the heads of one step can use
       different limits.
   * - Register access during a BIST run
     - Served normally. ``STATUS`` reads ``BIST_BUSY`` = 1 and ``READY`` = 0,
       and ``STEP_COUNT`` reads 0. A write to ``REKEY_LIMIT`` takes effect and
       is kept after the run. A fail bit reads 0 while its own controller
       runs. The partitions' controllers finish first (section 7.3), so their
       fail bits and ``BIST_FAIL`` can be 1 before ``BIST_DONE`` rises. The
       fail bits are final once ``BIST_DONE`` is 1.
   * - BIST started during traffic
     - As in section 7.3. ``prob_ready``, ``cmd_ready`` and ``vic_valid`` are
       0 before the ``reg_ack`` of the ``CTRL`` write rises. Transfers that
       complete before the readies fall are discarded with the rest of the
       state, and a record accepted before ``vic_valid`` falls is a correct
       record.
   * - ``BIST_START`` written while a BIST run is in progress
     - Ignored by every controller that is still running. A partition's
       controller that has already finished starts a new run of its 23 macros,
       which clears its fail bits and holds its heads in reset again. The ports
       stay down and ``BIST_DONE`` stays 0 until every controller has finished.
       Each fail bit then describes a complete March C- of its macro, from the
       first run for the slot maps and from the second for a restarted
       partition. Software should not write ``BIST_START`` while
       ``BIST_BUSY`` is 1.
   * - Register reset during a BIST run
     - The run continues (section 7.2). A ``CTRL`` write served again after
       the release counts as a second start, as in the case above.
   * - Core reset during a BIST run
     - The run stops, and ``BIST_BUSY``, ``BIST_DONE`` and the fail bits read
       0. The ports come up as after any core reset.

8.4 Resets
----------

The table below covers a reset of one domain while the other keeps running, and
the first accesses after a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset in mid-traffic
     - As in section 7.1. The register side keeps running, and its accesses
       follow the cases below.
   * - Command or beat in the first cycle after a core reset
     - Accepted normally once ``cmd_ready`` or ``prob_ready`` is 1. A PREFILL
       accepted in that cycle allocates from slot 0 of the head. A beat
       accepted in that cycle is beat 0 if ``prob_first`` is 1, and discarded
       otherwise.
   * - Register access during a core reset
     - Completes with ``reg_rdata`` = 0 and its write dropped, and ``STATUS``
       reads ``0x00000008`` (section 7.1).
   * - Register access that meets the assertion or release of a core reset
     - Served either normally or as during the reset. A read of ``STATUS`` can
       also combine ``CORE_RESET`` = 1 with the core bits from before the reset
       (for example ``0x00000018``), or read 0 at the release. A write served
       normally can take effect after the release, so ``REKEY_LIMIT`` can hold
       the written value and a ``CTRL`` write can start a BIST, which holds the
       readies at 0 (section 7.3). Software should wait for ``READY`` = 1
       before it relies on a core register.
   * - Register reset in mid-traffic
     - The core domain is not affected (section 7.2).
   * - Register reset during an access
     - As in section 7.2, the access is abandoned, a write takes effect
       completely or not at all, and a request held across the release is
       served again.
   * - Register access in the first cycle after a register reset
     - Served normally. An access to a core register first waits until the
       core side has dropped the acknowledge of any access that the reset
       abandoned.
   * - Both resets asserted together
     - Each domain behaves as in sections 7.1 and 7.2. Accesses served after
       the register side has left reset and before the core has are answered
       as during a core reset.

9 Partition ports
=================

9.1 Port list
-------------

The ports of ``kve_part`` are listed below. All of them are on the north edge and
on ``clk_core``. Every output comes from a flip-flop.

=====================  ====  =====  ===================================================
Port                   Dir   Width  Description
=====================  ====  =====  ===================================================
``clk_core``           in    1      Core clock
``rst_n``              in    1      Synchronous core reset from the top level's second
                                    registered stage, active low
``rst_done``           out   1      1 when the partition's last reset stage has released
``prob_valid``         in    1      Beat valid, no backpressure
``prob_beat``          in    8      Beat index, 0 to 255
``prob_last``          in    1      Beat 255
``prob_data``          in    1024   Local head *k* at ``[k*256 +: 256]``
``alloc_valid``        in    1      Operation valid
``alloc_op``           in    2      0 PUSH, 1 EVICT, 2 ROLLBACK, 3 RELEASE
``alloc_head``         in    2      Local head
``alloc_slot``         in    10     Slot to push (PUSH)
``alloc_count``        in    6      Tokens to drop (ROLLBACK), 1 to 32
``alloc_ready``        out   4      Bit *k*: local head *k* can accept an operation
``evict_valid``        out   1      Victim of an EVICT
``evict_head``         out   2      Local head
``evict_slot``         out   10     Victim slot
``evict_ready``        in    1      Victim accepted
``free_valid``         out   1      Slot freed by a ROLLBACK
``free_head``          out   2      Local head
``free_slot``          out   10     Freed slot, newest first
``free_ready``         in    1      Freed slot accepted
``bist_start``         in    1      One-cycle pulse, starts March C- on the 23 macros
``bist_busy``          out   1      BIST run in progress
``bist_done``          out   1      Sticky until the next start
``bist_fail``          out   23     Per macro, sticky until the next start (section 6.4)
``cfg_rekey_limit``    in    5      Re-key budget, values above 30 act as 30
``scan_en``            in    1      Scan shift enable, also the clock gates' test enable
``scan_mode``          in    1      Test mode
``scan_in``            in    12     Scan chain inputs
``scan_out``           out   12     Scan chain outputs, 0 in the RTL
=====================  ====  =====  ===================================================

9.2 Operations
--------------

The top level's allocator slice drives one operation at a time for each head. An
operation for head *k* is sent only when ``alloc_ready[k]`` is 1. The bit falls
at the edge that accepts the operation and rises when the operation has completed.
Because the top level registers ``alloc_valid``, it must not send operations to
the same head at two consecutive edges. Operations for different heads may follow
each other at every edge.

The operations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Action
   * - PUSH
     - The score of ``alloc_slot`` is cleared and the slot is pushed into the
       window. When the window held 32 slots, the oldest leaves it and is
       inserted into the heap with the key of its current score.
   * - EVICT
     - Waits until every lane of the head has written the last beat of the
       current step, then runs the victim search. The victim leaves on
       ``evict_``, its score is cleared and it is pushed into the window. The
       window's oldest slot has gone into the heap by then.
   * - ROLLBACK
     - Drops the newest min(``alloc_count``, *w*) slots from the window and
       sends each on ``free_``, newest first, one transfer per slot.
   * - RELEASE
     - Empties the head (heap size 0, window empty, held candidate cleared).
       No output.

``evict_`` and ``free_`` follow the rules of section 2.2, so valid stays 1 with its
data unchanged until accepted. The top level holds the free list, the high-water
mark and the slot map, so the partition sees only the slot it is given.

``prob_valid`` has no backpressure. The partition accepts every beat at the edge
at which it is presented, and ``prob_beat`` and ``prob_last`` come from the top
level's beat count.

9.3 Reset and BIST
------------------

``rst_n`` is registered twice more inside the partition, and ``rst_done`` is
driven from the last stage. The head engines, heap and victim search are reset by
that stage or by the partition's own BIST busy, so a BIST leaves every head empty.
The BIST controller is reset by the registered reset only. ``alloc_ready`` is 0
while the partition is in reset and while its BIST runs.
