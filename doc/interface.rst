Rebuild engine interface
========================

This document gives everything that you can see at the ports and registers of
``rebuild_engine``. A testbench or a driver can be written from it alone. The
internal structure is described in the specification (the block plan).

The engine rebuilds the stride-8 chunks of a route table below a directly
indexed first level. You send it updates, it reads the chunk's current image
from its own mirror memories, applies the change, writes a new image to a newly
allocated block of the run pool over the table-write bus, and then writes the
chunk's pointer as the atomic swap. The old block is freed once the lookup
pipeline acknowledges the swap.

Data formats
------------

A chunk covers 256 slots. Each slot holds a 16-bit entry:

=========  ======================================
bits       field
=========  ======================================
15:12      prefix depth within the stride, 0 to 8
11:0       next-hop index
=========  ======================================

A chunk is stored as a 256-bit bitmap and a run array. Bit ``s`` of the bitmap
is set where a run of equal entries starts at slot ``s``. Bit 0 is always set.
Two neighbouring slots belong to one run exactly when their 16-bit entries are
equal, so the encoding is canonical and has 1 to 256 runs. Slot ``s`` reads run
``popcount(bitmap[s:0]) - 1``.

The run array lies in a block of the run pool. The pool has 1,024 words of 128
bits, each holding eight entries (run ``8w + i`` of a block in bits
``16i+15:16i`` of the block's word ``w``). A block has 2^k words, k = 0 to 5
(the order), and its base word is a multiple of its size. A chunk of ``R`` runs
lives in a block of the smallest order with ``8 * 2^k >= R``. Entries past the
last run of the last written word are zero. Words of the block past
``ceil(R/8)`` are not written.

A pointer is a 16-bit lane:

=========  =================================================
bits       field
=========  =================================================
15         valid
14:12      order of the block, 0 to 5
11:10      zero
9:0        base word of the block
=========  =================================================

A chunk whose pointer is not valid reads as one run that holds the covering
entry of the update.

Ports
-----

=====================  =====  =====  ============  =====================================
port                   dir    width  clock         edge and use
=====================  =====  =====  ============  =====================================
``upd_valid``          in     1      ``clk_core``  north, update stream
``upd_ready``          out    1      ``clk_core``  north, update stream
``upd_data``           in     64     ``clk_core``  north, update command
``swap_ack``           in     1      ``clk_core``  north, one cycle per acknowledge
``swap_ack_chunk``     in     10     ``clk_core``  north, chunk of the acknowledged swap
``status_busy``        out    1      ``clk_core``  north
``status_error``       out    1      ``clk_core``  north
``tw_valid``           out    1      ``clk_core``  north, table-write bus
``tw_ready``           in     1      ``clk_core``  north, table-write bus
``tw_kind``            out    2      ``clk_core``  north, table-write bus
``tw_mask``            out    2      ``clk_core``  north, table-write bus
``tw_addr``            out    16     ``clk_core``  north, table-write bus
``tw_data``            out    256    ``clk_core``  north, table-write bus
``cfg_req``            in     1      ``clk_cfg``   west, control port
``cfg_we``             in     1      ``clk_cfg``   west, control port
``cfg_addr``           in     16     ``clk_cfg``   west, control port
``cfg_wdata``          in     32     ``clk_cfg``   west, control port
``cfg_ack``            out    1      ``clk_cfg``   west, control port
``cfg_rdata``          out    32     ``clk_cfg``   west, control port
``clk_core``           in     1                    south, 1.1 GHz (909 ps)
``clk_cfg``            in     1                    south, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``         in     1      none          south, asynchronous, active low
``rst_cfg_n``          in     1      none          south, asynchronous, active low
``scan_en``            in     1      none          south, shift enable, 0 in functional mode
``scan_in``            in     8      shift clocks  south, chains 0 to 6 on ``clk_core``, 7 on ``clk_cfg``
``scan_out``           out    8      shift clocks  south
=====================  =====  =====  ============  =====================================

Every output is driven directly by a flip-flop, except ``tw_kind``,
``tw_mask``, ``tw_addr`` and ``tw_data``, which a registered pointer selects
from two registered beats. Both clocks must run whenever either reset is
asserted or released.

Update stream
-------------

An update is transferred in a cycle in which ``upd_valid`` and ``upd_ready`` are
both high on a rising edge of ``clk_core``. This cycle is the acceptance cycle
(cycle 0) of the update. ``upd_ready`` does not depend on ``upd_valid``. While
``upd_valid`` is high and ``upd_ready`` low, ``upd_data`` must be held.
``upd_valid`` may fall before the transfer.

=========  ====================================================
bits       field of ``upd_data``
=========  ====================================================
63:62      operation: 0 add, 1 delete, 2 and 3 are rejected
61:52      chunk
51:44      first slot
43:36      slot count minus one
35:32      depth
31:20      next hop
19:16      covering depth
15:4       covering next hop
3:0        reserved, must be zero
=========  ====================================================

An update is rejected when its operation is 2 or 3, when first slot plus slot
count minus one is above 255, when depth or covering depth is above 8, or when
the reserved bits are not zero. A rejected update is accepted by the handshake
and then dropped. It sets ``BAD_COMMAND`` in ``ERROR``, increments
``BAD_COMMANDS``, and causes no bus beat.

Every other update is carried out as follows. Let ``e[s]`` be the old entry of
slot ``s`` (the covering entry for every slot when the chunk's pointer is not
valid). The new entry is ``{depth, next hop}`` for an add and ``{covering depth,
covering next hop}`` for a delete. For every slot ``s`` from first slot to first
slot plus slot count minus one, the slot takes the new entry when
``e[s][15:12] <= depth``, and keeps ``e[s]`` otherwise. Slots outside the range
keep their entries. The result is encoded canonically and written as described
under Table-write bus. An update that changes no slot still writes a new image
and swaps.

Updates take effect in acceptance order. An update on a chunk always starts from
the image written by the previous update on that chunk that was neither rejected
nor dropped, even when that image has not been swapped yet.

Table-write bus
---------------

A beat is transferred in a cycle in which ``tw_valid`` and ``tw_ready`` are both
high. Once ``tw_valid`` is high, the beat is held unchanged until it is
transferred, except that a core reset withdraws it (see Resets). While
``tw_valid`` is low the other bus outputs carry no beat and can change.

===========  ============================================  ===============================  =====================
``tw_kind``  ``tw_addr``                                   ``tw_data``                      ``tw_mask``
===========  ============================================  ===============================  =====================
0 (runs)     ``RUN_BASE`` + pool word of bits 127:0        bits 127:0 word ``a``,           bit 0 low word valid,
                                                           bits 255:128 word ``a + 1``      bit 1 high word valid
1 (bitmap)   ``BITMAP_BASE`` + base word of the new block  bitmap, bit ``s`` is slot ``s``  0
2 (swap)     ``POINTER_BASE`` + chunk                      bits 15:0 pointer lane, rest 0   0
===========  ============================================  ===============================  =====================

Each update gives, in this order and with no beat of another update between
them: its run words in word order, two words a beat starting at the block's
base (``tw_mask`` is 3, and 1 on a last beat that has one word), then one bitmap
beat, then one swap beat. The swap beat's lane is valid, holds the exact order
of the new run count and the base of the new block. Addresses wrap at 16 bits.
``tw_kind`` 3 is never sent.

The new block never overlaps a block that is named by a pointer that the engine
has written, by the old pointer of a swap that is not yet acknowledged, or by
another update in progress. It lies inside the pool, below ``32 *
POOL_BLOCKS`` words, and its base is a multiple of its size. Which free block
is chosen is not specified.

Swap acknowledge
----------------

The lookup pipeline acknowledges every swap beat, in swap order, with a one-cycle
pulse on ``swap_ack`` and the swap's chunk on ``swap_ack_chunk``. The
acknowledge tells the engine that no lookup can still use the old pointer. It
may come in any cycle after the cycle in which the swap beat was transferred.

An acknowledge retires the oldest outstanding swap. When the chunk matches, the
swap's old block (the block that the chunk's pointer named just before the
swap, if that pointer was valid) is freed. An error is raised in these cases:

==================  ===========================================================
``ERROR`` bit        cause
==================  ===========================================================
``ACK_TIMEOUT``      the oldest outstanding swap has waited more than
                     ``ACK_TIMEOUT`` cycles since its swap beat was transferred
``ACK_MISMATCH``     the acknowledge carries another chunk than the oldest swap
``ACK_EXTRA``        an acknowledge arrives while no swap is outstanding
==================  ===========================================================

Counting the cycle in which the swap beat is transferred as cycle T, an
acknowledge in cycle T + ``ACK_TIMEOUT`` or earlier is in time, also for a swap
that becomes the oldest only when the swap before it is acknowledged. When the
swap is the oldest outstanding one and no acknowledge has come by cycle T +
``ACK_TIMEOUT``, the error is raised, ``status_error`` is high from cycle T +
``ACK_TIMEOUT`` + 2, and an acknowledge in cycle T + ``ACK_TIMEOUT`` + 1 or
later falls into recovery.

On any of these the engine increments ``ACK_ERRORS``, retires every outstanding
swap without freeing its old block (``LEAKED_BLOCKS`` counts each valid old
block so lost), and enters recovery. A swap beat transferred in the cycle of
the error is among the swaps that it retires. Let K be the cycle of the
acknowledge that raised the error, or T + ``ACK_TIMEOUT`` for a timeout. For
``ACK_QUIET`` + 1 cycles, or one cycle more than the number of swaps that the
error retires if that is larger, the engine ignores ``swap_ack`` from cycle
K + 1, and holds back every swap beat that is not yet presented from cycle
K + 3. It then resumes with no swap outstanding. A swap beat first presented
in cycle K + 1 or K + 2 counts as one already presented when the error is
raised. With ``ACK_QUIET`` 0 and no swap outstanding, recovery lasts one cycle.
Set ``ACK_QUIET`` longer than the longest acknowledge delay of the lookup
pipeline, because an acknowledge that arrives after recovery would otherwise
retire the wrong swap. Updates accepted during recovery still allocate and
write their run and bitmap beats, and only their swap beats wait.

A swap beat that is already presented when the error is raised stays on the
bus until it is transferred. When it is transferred during recovery, in cycle
S, the swap is retired at once with its old block leaked, and recovery ignores
``swap_ack`` up to the latest of cycles K + ``ACK_QUIET`` + 1, S +
``ACK_QUIET`` + 1 and K + N + 1 + L, where N is the number of swaps that the
error retires and L is 1 when S is at most K + N and the swap's old pointer
was valid (its leak holds the retiring for one cycle), and 0 otherwise. The
swap's own acknowledge therefore falls into recovery. When the swap beat is
transferred after recovery, it is outstanding like any later swap.

The chunk check catches an extra acknowledge only when no swap is outstanding
or when it names another chunk than the oldest swap. An extra acknowledge that
names the oldest swap's chunk cannot be told from the real one, so the lookup
pipeline must never send one. A leaked block stays out of the pool until the next initialization.

At most 16 swaps can be outstanding. The engine holds back the next swap beat
while 16 are.

Allocation and pool exhaustion
------------------------------

The pool is built by initialization from ``POOL_BLOCKS`` blocks of order 5 at
words 0, 32, 64 and so on. One of them is kept as the reserve, and every other
free block serves any update.

An update asks for a block of the order of its bound. The bound is the run
count of the update's old image, plus one when the first slot is not 0 and
does not start a run of the old image, plus one when the last slot is not 255
and the slot after it does not start a run, capped at 256. The old image is
the image written by the previous update on the chunk, also before that
update's swap, and a single run for a chunk whose pointer is not valid. When
the previous update on the chunk was one of the last two updates or rebuilds
allocated a block before this update (a direct follower), its image may not
be counted yet. The update then asks for the previous update's bound plus two
until that image is counted, and for its own bound from then on, also while
it waits for a block.

The reserve serves only an update that has an old block and whose order is
not above the exact order of its old image, so that deletes still proceed in
a full pool. The exact order is that of the image's run count, also for a
direct follower, whose previous update may hold a larger block. An update on
a chunk whose pointer is not valid has no old block and never takes the
reserve.

When no block serves an update, the engine waits while an earlier update or
rebuild is still in progress, any swap is outstanding or any freed block is
still being returned to the pool. By then a direct follower asks for its own
bound. The engine then takes the reserve where allowed. Otherwise the update
is dropped. It sets ``POOL_EXHAUSTED`` in ``ERROR``, increments
``POOL_EXHAUSTED_COUNT`` and causes no bus beat. In a full pool this is the
outcome for every update on an empty chunk. An update is dropped only when no
free block of its order or a larger one exists on the free lists, in the
ready or park registers or, where allowed, in the reserve. A smaller block held in a
ready register is not merged, and the free words of a broken reserve serve no
update, so an update can be dropped while ``FREE_WORDS`` shows enough words.

When the update that took the reserve is not a direct follower and replaced
a block of order 5, that block becomes the reserve once the update's swap is
acknowledged. Otherwise the reserve is broken, and the engine moves the chunk
out of it with a rebuild, which you do not send. A direct follower always
breaks the reserve, also when its old image has more than 128 runs. You see
the rebuild at the ports as follows:

- Its beats are the next beats on the table-write bus after the swap beat of
  the update that took the reserve. They are run, bitmap and swap beats of the
  same chunk, in the order of any update, and they carry the chunk's image
  unchanged in a new block of its exact order outside the reserve.
- Its run beats usually start only after the acknowledge of that update's
  swap, because the block they fill is usually that update's old block.
- The lookup pipeline acknowledges the rebuild's swap like any other. Once
  that acknowledge has freed the chunk's block in the reserve, the reserve is
  whole again.
- ``status_busy`` stays high from the update's acceptance until the rebuild's
  swap is acknowledged and its old block returned.
- The rebuild's swap is counted in ``SWAPS_DONE`` and its acknowledge in
  ``ACKS_DONE``. It is not counted in ``UPDATES_ACCEPTED`` and never sets
  ``POOL_EXHAUSTED``.

Updates accepted after the update that took the reserve are allocated after
the rebuild, so their beats follow the rebuild's, and they can wait for about
two acknowledge delays. This happens only in a pool with no other block.

The rebuild is given up, with no beat and no error, when no block serves it
once nothing more is to be freed. This happens only when an acknowledge error
leaked the old block of the update that took the reserve. The reserve then
stays broken, and updates that need it are dropped, until an update of the
chunk finds another block and its swap is acknowledged, or until the next
initialization. In a full pool that is the next initialization.

Initialization
--------------

After a core reset the engine is disabled: ``upd_ready`` is low, no beat is
sent and ``swap_ack`` is ignored. Write the table bases and ``POOL_BLOCKS``,
then write 1 to ``CONTROL.INIT``. Initialization then

1. ignores ``swap_ack`` for ``ACK_QUIET`` cycles, so that acknowledges of
   swaps sent before a core reset cannot be taken for its own,
2. sends a swap beat with lane 0 (not valid) for every chunk from 0 to 1,023 in
   order, and clears the engine's own pointer table,
3. waits until all 1,024 swaps are acknowledged or retired by recovery, and
   until any recovery has ended,
4. builds the pool (one cycle per order-5 block or more),

and sets ``STATUS.READY``. Initialization frees no block. An acknowledge error during initialization is
handled as at any other time. The invalidation swaps that it retires hold no
old block, so nothing leaks, and initialization goes on with the next chunk
after recovery. Leaked blocks return to the pool.

``CONTROL.INIT`` is accepted only while ``STATUS.BUSY`` is 0 and
``POOL_BLOCKS`` is from 2 to 32. The engine decides two core cycles after it
carries out the write, from ``BUSY`` of the cycle after the write, and
``upd_ready`` is low from the cycle after the write until the decision. An
update accepted in the cycle of the write, also one that is then rejected,
counts as busy for it. The write is rejected, and the update is carried out
normally. A rejected write sets ``INIT_REJECTED``, holds ``upd_ready`` low for
three cycles and has no other effect. An accepted write keeps ``upd_ready`` low until
initialization completes, so no update is ever in progress beside an
initialization.

Control port
------------

The control port is a four-phase request and acknowledge handshake on
``clk_cfg``:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, holding all of them until step 3.
2. The engine carries out the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The engine drops ``cfg_ack``. The host may raise ``cfg_req`` again in any
   later cycle.

``cfg_rdata`` is zero while ``cfg_ack`` is low, and zero for a write. Outside
resets, ``cfg_ack`` rises four ``clk_cfg`` cycles after ``cfg_req`` (in cycle 4
when ``cfg_req`` rises in cycle 0), but not before six cycles after its own
previous rise, and it falls in the cycle after ``cfg_req`` falls. This holds
for any phase between the clocks, because the core side of an access,
synchronizer included, takes at most five ``clk_core`` cycles, which is less
than one ``clk_cfg`` cycle. Reads have no side effects. Addresses are byte
addresses of 32-bit registers, and every address not in the table reads 0 and
ignores writes. Bits not listed read 0.

Registers
---------

=======  ========================  ======  ==========  ===============================================
address  name                      access  reset       contents
=======  ========================  ======  ==========  ===============================================
0x0000   ``ID``                    RO      0x52420001  block identification
0x0004   ``CONTROL``               W       0           bit 0 ``INIT``: write 1 to start initialization,
                                                       reads 0
0x0008   ``STATUS``                RO      0           bit 0 ``READY``, bit 1 ``INIT_ACTIVE``,
                                                       bit 2 ``BUSY``, bit 3 ``RECOVERY``
0x000C   ``ERROR``                 RW1C    0           bit 0 ``BAD_COMMAND``, bit 1 ``POOL_EXHAUSTED``,
                                                       bit 2 ``ACK_TIMEOUT``, bit 3 ``ACK_MISMATCH``,
                                                       bit 4 ``ACK_EXTRA``, bit 5 ``INIT_REJECTED``
0x0010   ``RUN_BASE``              RW      0           bits 15:0, added to run word addresses
0x0014   ``BITMAP_BASE``           RW      0           bits 15:0, added to bitmap addresses
0x0018   ``POINTER_BASE``          RW      0           bits 15:0, added to pointer addresses
0x001C   ``POOL_BLOCKS``           RW      32          bits 5:0, order-5 blocks in the pool
0x0020   ``ACK_TIMEOUT``           RW      0x0400      bits 15:0, cycles, 0 disables the timeout
0x0024   ``ACK_QUIET``             RW      0x0800      bits 15:0, cycles of recovery
0x0040   ``UPDATES_ACCEPTED``      RC      0           updates accepted and not rejected
0x0044   ``SWAPS_DONE``            RC      0           swap beats of updates and rebuilds transferred
0x0048   ``ACKS_DONE``             RC      0           swaps retired by a matching acknowledge
0x004C   ``BAD_COMMANDS``          RC      0           rejected updates
0x0050   ``POOL_EXHAUSTED_COUNT``  RC      0           updates dropped for lack of a block
0x0054   ``ACK_ERRORS``            RC      0           acknowledge errors
0x0058   ``LEAKED_BLOCKS``         RC      0           old blocks lost in recovery
0x005C   ``LINK_ACCESSES``         RC      0           reads and writes of the allocator's link RAM
0x0060   ``FREE_WORDS``            RO      0           bits 10:0, free words of the pool
=======  ========================  ======  ==========  ===============================================

RC counters are 32 bits wide, wrap, and are cleared by any write. ``STATUS``
bits:

- ``READY`` is set when initialization completes and cleared by a core reset or
  a new initialization.
- ``INIT_ACTIVE`` is set from the accepted ``CONTROL.INIT`` write until
  ``READY``.
- ``BUSY`` equals ``status_busy``: an update or a rebuild is between acceptance
  (or issue) and its swap beat, a swap is outstanding, a freed block is still
  being returned to the pool, the allocator refills a ready register from its
  free list, initialization is active, or recovery is running. Refills can
  follow the return of the last block, so ``status_busy`` can fall for a
  cycle or more and rise again for four, once for each refill from a list of
  more than one block. When the acknowledge of the last
  outstanding swap leaves no update or rebuild in progress, ``status_busy`` is
  low from at most 1,375 core cycles after the acknowledge until new work
  arrives. The figure covers the allocator's worst case, in which 25 returned
  blocks of one word (up to 16 behind the swaps and nine in the allocator)
  each merge through five orders at up to nine cycles an order, 20 parts of
  new blocks above their exact order are freed, each of these 45 blocks
  takes one more cycle to move a parked block to its list, and six ready
  registers are refilled.
- ``RECOVERY`` is set during recovery.

``status_error`` is the OR of the ``ERROR`` bits. ``FREE_WORDS`` counts every
pool word that is not in a block held by a chunk, by an update in progress, by
an outstanding swap or by a leak, and follows an accepted free one core cycle
later. Init swaps and init's own pointer writes are
not counted in ``SWAPS_DONE`` and ``ACKS_DONE``. ``LINK_ACCESSES`` counts each
read and each write of the link RAM once.

Counters and ``ERROR`` bits change at the end of the core cycle in which the
engine counts their event, and ``status_error`` changes with the ``ERROR``
bits. A read carried out in a later core cycle sees the change. The engine
counts a transferred swap beat or an acknowledge, also one that raises an
error, in the cycle after it, so a read sees it from the second cycle after it.
It counts an update, also a rejected one, in the first cycle after its
acceptance in which ``upd_ready`` is high, or earlier while a ``CONTROL.INIT``
write holds ``upd_ready`` low. It counts an update dropped for lack of a block,
a leak or a link RAM access in the cycle in which it happens.

Requests that meet
------------------

=========================================  ==========================================================
case                                       outcome
=========================================  ==========================================================
two updates on one chunk                   the second starts from the first's image, in every timing
an update on a chunk whose rebuild is      the update starts from the same image, its beats follow
still to come                              the rebuild's, and its swap's old block is the rebuild's
                                           block
updates on chunks that share a pointer     each swap beat carries only its own chunk's lane, and the
row (chunks ``4r`` to ``4r + 3``)          engine's pointer table keeps the other lanes in every
                                           timing, and each acknowledge frees the block that its own
                                           chunk's pointer named before the swap
updates whose blocks share a RAM bank      no effect on the result, only on timing
an acknowledge in the cycle of a swap      the acknowledge retires the older swap, the new swap waits
beat                                       for the next acknowledge
an acknowledge for a swap whose old        the block is freed after the acknowledge, never before;
block is wanted by a waiting update        the waiting update then proceeds
an acknowledge during recovery             ignored, and not counted
a swap beat transferred in the cycle of    retired with the error's other swaps; its old block is
an acknowledge error                       leaked
a swap beat transferred during recovery    retired at once with its old block leaked, and recovery
                                           is lengthened to cover its acknowledge
a register write in the cycle that the     the write and the engine's own change take effect in the
engine changes the same register           order given below
a base register written while ``BUSY``     see Base registers written while busy
``CONTROL.INIT`` while ``BUSY``            rejected, ``INIT_REJECTED`` is set
``CONTROL.INIT`` and an update accepted    the write is rejected and sets ``INIT_REJECTED``, and the
in the cycle that the engine carries out   update is carried out normally
the write
a register access during initialization    carried out normally, initialization uses the
                                           ``POOL_BLOCKS`` value of the ``CONTROL.INIT`` write, and
                                           each swap of its sweep the ``POINTER_BASE`` of the rule
                                           under Base registers written while busy
=========================================  ==========================================================

Base registers written while busy
---------------------------------

A base register can be written while ``BUSY`` is set. The engine carries out
the write in one core cycle between the rise of ``cfg_req`` and the rise of
``cfg_ack``, and the register holds the new value from the next cycle. The
rules below name the cycle whose value a beat uses, so a beat that they place
inside that span may use either value. The new value takes effect beat by beat
as follows, and no beat uses the old value after one that used the new.

- A bitmap beat, and the first run beat of an image, use the value that the
  register held two core cycles before the cycle in which the beat is loaded
  into the output buffer of two beats. The beat is presented in the next
  cycle, or later when it waits in the buffer behind a beat that ``tw_ready``
  holds back or behind a swap beat held during recovery, and keeps that value.
- Every later run beat of an image takes the address of the run beat before
  it plus two, all 16 bits, so it keeps the whole ``RUN_BASE`` of the image's
  first run beat, also where the image crosses a 1,024-word boundary. The
  runs of one image are never split between two tables.
- A swap beat uses the ``POINTER_BASE`` held two core cycles before the engine
  queues the swap for the bus. That cycle lies after the previous swap beat
  was transferred and at least two cycles before the swap beat is first
  presented. The engine queues a swap as soon as its image is in the RAMs and
  its pointer row is read, so even with ``tw_ready`` high the value can be
  several cycles older than the beat, and much older when ``tw_ready`` is low,
  during recovery, or while the swap waits for room among the outstanding
  swaps.
- The swaps of the initialization sweep follow the same rule, so a
  ``POINTER_BASE`` write while ``INIT_ACTIVE`` is set splits the sweep between
  the old and the new pointer table.

Images accepted between two base writes can use old and new values of
different registers, for example runs in the new run table and the bitmap in
the old one. To move one or more tables, hold ``upd_valid`` low, wait until
``status_busy`` is low, write the base registers, and then send updates
again. The engine has no control that pauses its intake, and the lookup
pipeline must switch to the new tables at the same point. Write the bases
before ``CONTROL.INIT``, not during initialization.

Where a write and a hardware event meet on one register in one core cycle:
an ``ERROR`` write-one-to-clear loses to a bit being set in that cycle (the bit
stays set), and a counter write loses to an increment in that cycle (the counter
reads 1 afterwards).

Resets
------

Each reset input is asynchronous and is synchronized inside the engine. Both
clocks must run while a reset is asserted. Each reset must be held low for at
least 20 ns (four ``clk_cfg`` periods). This covers the two-stage synchronizers
in both clock domains.

Core reset (``rst_core_n``)
  Every core register returns to its reset value, and the engine is disabled as
  after power-up (see Initialization). ``upd_ready``, ``tw_valid``,
  ``status_busy`` and ``status_error`` are low from the fourth ``clk_core``
  edge after ``rst_core_n`` falls until initialization is started again, so an
  update offered in the first cycle after the reset ends is not accepted. A
  beat that was offered on the table-write bus and not transferred is withdrawn.
  Its update is lost, and the block it was written into is named by no pointer,
  so lookups are not affected. Outstanding swaps are forgotten. The engine's
  memories keep their contents, but nothing is read from them before
  initialization has rewritten the pointer table. The lookup side must accept
  that the engine re-initializes every pointer after a core reset.

Control reset (``rst_cfg_n``)
  The control port's own registers return to their reset values, ``cfg_ack``
  and ``cfg_rdata`` are low from the third ``clk_cfg`` edge after ``rst_cfg_n``
  falls, and a transfer in progress is abandoned. Its access
  has been carried out once or not at all. A read has no side effect, so repeat
  it. The core is not reset. After the reset ends, the port serves a request as
  soon as the core has finished the abandoned access, so a ``cfg_req`` raised in
  the first cycle after the reset ends is served normally.

Core reset during a control transfer
  The control port forwards no request while it sees the core in reset. A
  request that was forwarded and not yet carried out is held, and carried out
  once after the core reset ends. A request that the core
  carried out before its reset completes normally, with the data that the core
  returned. A write so completed is then overwritten by the reset, so the
  register reads its reset value. A request raised during the core reset waits
  and is served after it.

Both resets together
  As after power-up. A request raised in the first cycle after both resets end
  waits until the core domain has left reset and is then served.

Scan
----

Every flip-flop is a scan flip-flop. With ``scan_en`` high, each of the eight
chains shifts from ``scan_in[i]`` to ``scan_out[i]`` on its clock's rising edge.
Chains 0 to 6 run on ``clk_core`` and chain 7 on ``clk_cfg``. ``scan_out``
carries the inverted value of the last flip-flop of the chain (the scan
flip-flops have an inverting output), and the chain lengths are given in the
run record of the final netlist. ``scan_en`` must be low in functional mode.

Figures of the testbench
------------------------

================================  ==============================================================
figure                            definition
================================  ==============================================================
``interval_cycles``               mean ``clk_core`` cycles between accepted updates in a
                                  sustained workload of chunks of up to 64 runs, with
                                  ``tw_ready`` high and prompt acknowledges, from the first
                                  acceptance
``steady_interval_cycles``        the same from the 21st acceptance on, once the pipeline has
                                  filled; the requirement is at most 10
``full_interval_cycles``          the same two for full chunks of 256 runs; at most 18
``full_steady_interval_cycles``
``sustained_interval_cycles``     the same from the 101st acceptance on, for 3,000 updates
                                  alternating between two chunks of 24 to 64 runs beside 60
                                  small chunks; at most 10
``alternation_near_64_cycles``    the same from the 41st acceptance on, for three pairs of
                                  chunks of 62 to 64 runs that alternate in turn, 1,000
                                  updates a pair, after 3,000 updates on 16 chunks of 24 to
                                  64 runs; at most 10
``latency_cycles``                the largest number of cycles from an update's acceptance cycle
                                  to the cycle in which its swap beat is transferred, for
                                  isolated updates on chunks of up to 64 runs; at most 40
================================  ==============================================================
