Rebuild engine specification
============================

``rebuild_engine`` is the route-table rebuild engine of the lookup pipeline. It
takes route updates, rebuilds the affected stride-8 chunk in compressed form
(a 256-bit run-start bitmap and an array of 16-bit runs), writes the new image
to a new block of the run pool and swaps the chunk's pointer. The chip carries
two copies, one beside each lookup pipeline, placed in the same orientation. The
block is one flat level with ten SRAM macros, at 1.1 GHz in ASAP7, on a die of
419.040 by 209.520 um. It was planned at about 50,000 placed cells. The frozen
RTL synthesizes to 109,545 cells, and with the scan swap, taps, clock tree,
hold buffers and repair the block holds 129,296 cells at global route and
129,317 in its final block (run19).

Everything seen at the ports and registers is given in the interface
description (Rebuild engine interface). This document gives the structure
behind it: units, pipeline, memories, ordering rules, clocking, resets and the
floorplan, with the sizes and margins that follow from them.

Sizing parameter
----------------

``SLOTS_PER_BEAT`` (S) is 32. A chunk is processed in 256/S = 8 beats. For
chunks of up to 64 runs the update interval is the larger of 256/S + 2 = 10 and
the table-write beats of a 66-run image (five run beats, one bitmap beat and one
swap beat, so 7), which gives 10 cycles. A full chunk needs 16 run beats, a
bitmap beat and a swap beat, so it takes 18 cycles at any S. The value is kept in
``rebuild_pkg`` so that the trial synthesis can compare 16, 32 and 64.

Units
-----

=====================  ====================================================================
module                 job
=====================  ====================================================================
``command_intake``     port register, field checks, in-flight table and chunk hazards,
                       pointer and bitmap reads, beat run counts, allocation bound,
                       allocation request, job issue, reserve rebuild
``chunk_reader``       run-word prefetch into a window buffer, realignment of runs to
                       slots, S slots a beat
``slot_expander``      range and depth compare and replace, forwarding buffer of the
                       last two images
``run_encoder``        run-start marks, compaction, packing into 128-bit words, new
                       bitmap, exact run count
``buddy_allocator``    ready block per order, free lists in the link RAM, free queue,
                       reserve and its region while broken, pool build
``table_writer``       image FIFO, run-bank and bitmap writes, table-write bus, pointer
                       write-back, swap FIFO, acknowledges and recovery, initialization
``control_port``       cfg-side handshake, request and acknowledge synchronizers
``register_file``      registers and counters in the core domain
``bitmap_bank``        wrapper of fakeram7_256x256 (four instances)
``run_bank``           wrapper of fakeram_256x128 (four instances)
``pointer_ram``        wrapper of fakeram_256x64
``link_ram``           wrapper of fakeram_256x64
``clock_gate``         wrapper of the kit's integrated clock gate
``sync_cell``          two-stage synchronizer of one bit
``reset_sync``         reset synchronizer of one domain
=====================  ====================================================================

Common definitions (entry, pointer and job formats, S and the beat count) are in
``rebuild_pkg``.

Pipeline
--------

The cycle plan for an isolated update on a chunk of up to 64 runs, counted from
the acceptance cycle (cycle 0), is the target of the implementation:

=========  =====================================================================
cycle      event
=========  =====================================================================
0          command taken into the port register
1          fields decoded and checked, chunk compared with every register that
           names a chunk
2          in-flight lookup, pointer read requested
3 to 5     pointer read (wrapper latency 3)
6 to 8     bitmap read at the old block's base
9 to 10    beat popcounts, beat offsets, old run count, bound and order
11         allocation from the ready register of that order, job issued, first
           run row requested while the job is offered
11 to 12   first run words requested and received
12 to 19   beats 0 to 7 in the realignment network (two stages)
14 to 21   expander (one stage), run-start marks, compaction (two stages)
17 to 24   packing, run words into the image FIFO
18 to 26   run beats on the table-write bus
27         bitmap beat
28         swap beat, pointer RAM written
=========  =====================================================================

The port register costs a cycle at the front, and the reader gains it back by
requesting the first row in the cycle after the job is offered. The rows from
cycle 11 on are targets, and only the whole latency is measured. The bench
latency run measures 38 cycles, which leaves 2 of the 40 for added stages. For
an invalid pointer the bitmap read is skipped. Cycles 1 to 11 of the next update
overlap the beats of the current one.

The reader takes a new job only with the last token of the current one, so it
gives ten tokens every ten cycles at best, and the workload run meets the
10-cycle interval only when no job leaves a gap. Two rules keep the gaps out:
a follower of either of the last two jobs takes its old image from the
forwarding buffer, and a follower waits in the counting section rather than in
the front, so the pointer and bitmap reads of the next command overlap its wait.
The reader fetches rows for a job from the cycle in which the job is offered, and
needs the job offered about five cycles before it takes it.

The run offset of beat b is the number of runs that start before the beat, so
``offset[b+1] = offset[b] + count[b]``, where ``count[b]`` is the popcount of the
beat's S bitmap bits. Slot ``Sb + j`` reads run ``offset[b] +
popcount(bitmap[Sb+j:Sb]) - 1``. The intake computes all offsets before the job
is issued. The packer's fill pointer is the only loop carried from beat to beat,
a 3-bit add that closes in one cycle.

The datapath stages from the reader to the packer hold together when the writer
lowers ``datapath_enable``. The writer lowers it, one cycle ahead, when the image
FIFO could not take every word that the stages hold. The stage registers are
clock-gated by that enable.

Writer output stage
-------------------

The writer sends one beat a cycle, also across the swap of one image and the
first run beat of the next, so the choice of the next beat is a loop that
closes in one cycle. Everything that the choice reads is prepared in registers
ahead of it:

- The bus slot and the lanes of the next run beat are held one-hot.
- The run, bitmap and pointer addresses of every in-flight slot are added while
  the slot waits for its words, and a beat selects its address by the one-hot
  slot.
- The word count of every closed image is compared with the bus position in
  parallel, against both the position and the position plus one.
- The old lane of the swapped chunk is taken apart when the pointer row is
  read, and the row to write back is formed when the swap is queued for the bus.

The chosen beat goes into a buffer of two entries, and the bus shows the older
one. A beat is loaded whenever one is chosen and the buffer holds fewer than
two, and the empty entry that is next in turn takes the beat's fields in every
cycle but counts as held only when a beat is loaded. The clock gates of the
entries and of the bus position thus take their enables from registers alone.
``tw_ready`` reaches only the held flags, the read pointer and its copies,
``tw_valid`` and the toggle that marks a transferred swap. With ``tw_ready``
high the buffer holds one beat and a beat is loaded and sent in every cycle.
When ``tw_ready`` falls, the second entry takes one more beat, and when it
rises the two go out back to back while loading resumes, so the bus loses no
cycle. ``tw_kind``, ``tw_mask``, ``tw_addr`` and ``tw_data`` are selected from
the two entries by the read pointer.

The beat's fields are formed from the bus phase alone (swap phase, image end,
last single word), which names the beat that is loaded whenever one is, so the
256-bit select does not wait for the load decision. The data is selected in
four groups of 64 output bits. Group g holds entries 2g and 2g + 1 of both
128-bit words, so its bits lie together in the pin order. Each group has its
own registered copies of the one-hot lanes of the next run beat, of the
one-hot entry of each lane, of the bitmap buffer select and of the read
pointer, so that none of these registers drives more than 130 loads in the
synthesized netlist.
While an image waits for its first run beat, the lane registers follow the
base of its slot, which is allocated long before its words arrive.

A swap beat held in the buffer when recovery starts is not shown until
recovery ends. One that is already shown stays on the bus until it is
transferred. Its pointer write restarts the quiet count when it falls in
recovery, so that the swap's acknowledge also falls in recovery.

The table bases are copied into the writer with their upper six bits
incremented, so that each base addition is a 10-bit add and a carry select. A bitmap
beat and the first run beat of an image use the value that a base register
held one cycle before the beat is chosen. Every later run beat of the image
takes the address of the beat before plus two, a full 16-bit add, so that no
adder sits before the lanes, and so keeps the image's whole first
``RUN_BASE``. The bitmap address is formed per slot from the current base
copy. The swap address is registered when the swap is queued for the bus,
which can be well before its beat is chosen. The interface description (Base registers written while busy) states
these rules. Pushed and written words are counted per slot in two
6-bit counters, and an image is in the RAMs when it is closed and the two are
equal.

Job format
----------

The intake issues one job per update to the reader, and one per rebuild of the
reserve (Reserve). It travels with the beats.

================  ========  =============================================================
field             width     meaning
================  ========  =============================================================
``chunk``         10        chunk
``first``         8         first slot of the range
``last``          8         last slot of the range
``depth``         4         compare depth (the update's depth)
``entry``         16        new entry (``{depth, next hop}`` or the covering entry)
``cover_entry``   16        covering entry, the old image when ``old_valid`` is 0
``forward``       2         the old image is the forwarding buffer: 0 read from the RAMs,
                            1 the previous job, 2 the job before it
``old_valid``     1         the old block exists
``old_base``      10        base word of the old block
``old_bitmap``    256       old bitmap (only bit 0 set when ``old_valid`` is 0)
``offset``        8 x 9     runs that start before each beat
``old_runs``      9         runs of the old image, which gives the reader its end
                            position and the block's last word
``new_base``      10        base word of the allocated block
``new_order``     3         allocated order (the bound's order)
================  ========  =============================================================

Memories
--------

All ten macros are single-port, without write mask, and sit behind wrappers.
Each wrapper registers the request (chip enable, write enable, address, write
data) in flip-flops beside the macro pins and registers the read data. A read
requested in cycle t returns data in cycle t + 3. A write requested in cycle t
is seen by a read requested in cycle t + 1 or later.

=================  =====  ======================================  ==========================
wrapper            count  contents                                mapping
=================  =====  ======================================  ==========================
``bitmap_bank``    4      bitmap of each block, by base word w    row w[9:2], bank the XOR of
                                                                  w[1:0], w[3:2], w[5:4],
                                                                  w[7:6] and w[9:8]
``run_bank``       4      run pool, 1,024 words                   word w: bank w[1:0],
                                                                  row w[9:2]
``pointer_ram``    1      pointer of each chunk                   chunk c: row c[9:2],
                                                                  lane c[1:0]
``link_ram``       1      free-list links                         word w: row w[9:2],
                                                                  lane w[1:0]
=================  =====  ======================================  ==========================

A lane is bits ``16l+15:16l`` of a row. Because a block is aligned to its size,
four consecutive words of a block lie in the four run banks and one cycle reads
or writes them all. The bitmap mapping is a bijection (two bases in one row
differ in bits 1:0 and so in bank), and it spreads blocks of order 2 and more,
whose bits 1:0 are zero, over the four banks. Bitmaps are kept by block base on
both sides, so a new bitmap never overwrites a live one and the pointer write
is the only commit.

Access priorities:

- Run banks: reader reads win over writer writes, which wait in the image FIFO.
- Bitmap banks: writer writes win over intake reads.
- Pointer RAM: writer and initialization accesses win over intake reads.
- Link RAM: the allocator alone.

Same-chunk updates
------------------

The intake keeps an in-flight table of four entries, one for each update from
allocation to its swap beat: chunk, new base, allocated order, and a flag that
is set once the update's run words and bitmap are in the RAMs. An update whose
chunk is in flight does not read the pointer RAM.

Direct follower
  When one of the last two jobs granted a block was on the same chunk, the new
  job has ``forward`` set to its distance, 1 for the previous job and 2 for the
  one before it (X, Y, X). The expander keeps its output of the last sixteen
  beats in the forwarding buffer and uses the same beat of the job that the
  follower names as the old image, so no run or bitmap is read. This holds
  because every issued job passes exactly eight beats through the expander, in
  grant order, and a job that is dropped for lack of a block is never granted.
  Once the run count of the followed image is known, the follower is bounded
  as a counted update against that image (Allocation): the exact run count,
  plus one for each end of the range that splits a run of that image, capped
  at 256. The intake counts the bitmap of every closing image in two stages,
  so the count is known three cycles after the image closes. Until then the
  bound is the bound of the job followed plus two.

  The split test needs the followed image's bitmap bits at the follower's
  first slot and after its last slot. The intake keeps the bitmaps of the
  last two closed images. Images close in grant order, so a closed image of
  either of the last two grants is one of the two. A follower that enters the
  counting section after its image closed looks up its range ends there as it
  enters. In the cycle after an image closes, its follower, wherever it waits
  (counting section, allocation section or already granted), looks them up in
  the image just stored. Only the next grant on a chunk follows an image
  directly, so one lookup a cycle serves both cases.

  A follower that waits for its block is lowered to its settled bound and
  order once the count is known. The allocator decides on the order of each
  cycle, so the intake takes the allocated order from the grant. A granted
  follower's bound, which its own follower reads, is lowered in the same way.
  This matters in a sustained alternation of two chunks (X, Y, X, Y), where
  each image closes only after the next follower of its chunk has been
  counted. Without the lowering every bound would climb by two a job, and the
  allocated orders with it. A rebuild (Reserve) changes no slot, so its bound
  is the count itself.

  A follower enters the counting section only while the allocation section is
  empty or holds a granted job, so the last two grants cannot change before its
  own. It skips the counts and waits there for the allocation section. A
  follower that finds the counting section busy waits in the front and decides
  again in every cycle, so it still enters as a direct follower once the
  section is free, as long as its chunk is one of the last two grants.

  For the reserve, a direct follower's old order is the exact order of the
  image that it follows. While that image has not been counted, the follower
  may not take the reserve. A follower that finds no other block waits in the
  allocation section for the count, since the allocator holds a request while
  an earlier update is in flight, and then takes the reserve if its settled
  order is not above that exact order. A chunk therefore never grows on the
  reserve.

Update in progress on the same chunk
  An update whose chunk matches the update in the counting section, or an
  update in the allocation section that has no block yet, waits in the front
  until that update is granted or dropped. Without this wait it would read the
  pointer RAM and start from the image before that update.

Initialization and core reset
  Both forget the last two grants, so the first update after them on the chunk
  of the last grant reads the chunk as any other (an empty chunk after
  initialization).

Later follower
  Otherwise (X, Y, Z, X or later, or a follower that finds the counting section
  busy) the intake waits until the flag of the chunk's newest in-flight entry
  is set, then reads that entry's block from the RAMs.

The writer writes run words and the bitmap to the RAMs independently of the
table-write bus, and presents a swap beat only after its update's RAM writes
are done. The pointer RAM is written in the cycle after the swap beat is
transferred, and the in-flight entry is removed after that write, so a later
read of the pointer RAM returns the new pointer.

The writer's own reads of the pointer RAM follow the same rule, because it
handles one swap at a time. It requests the row of the next swap only in the
cycle after the previous swap's pointer write, and a write is seen by every
read requested a cycle later. When chunks of one row (``4r`` to ``4r + 3``)
swap in turn, each swap therefore reads a row that already holds the lanes
written before it, writes those lanes back unchanged, and keeps its own
chunk's lane of that row as the old block to free. The read, its three cycles of latency
and the offer take eight cycles from one swap transfer to the next, which the
ten-cycle update interval covers.

Allocation
----------

Runs can only split at the two ends of the range, since every run inside the
range is replaced whole or kept whole. The bound is therefore ``old_runs`` plus
one for the first slot when it is not 0 and its bitmap bit is 0, plus one for
the last slot when it is not 255 and the bit after it is 0, capped at 256. The
allocated order is the bound's order. After the last beat the exact order is
known. It goes into the swap lane, and the unused upper part of the block
(blocks of orders exact to allocated minus one) goes to the free queue at once,
because nothing has published it.

The allocator keeps one doubly linked free list per order, with heads in
registers. A free block's next pointer is in its own lane of the link RAM and
its previous pointer in lane ``w ^ 1``. A free flag per block and order is kept
in flip-flops, so a buddy test needs no link-RAM access. Freed blocks are merged
with a free buddy at once at every order. So an order-0 free block always has an
allocated buddy, and lane ``w ^ 1`` is free for its previous pointer. Each order
has a ready register with one block that is off the lists, so allocation does
not wait on the link RAM. A freed block that is not merged and finds its
ready register full is parked in one of four registers with its order,
instead of being listed, unless it is of order 5. A merge step compares its
buddy with every parked block, so a parked buddy merges in one cycle, where
an unlink from a list takes up to nine. A full park moves one parked block,
taken in turn, to its list and parks the new block in its place. This keeps
the allocator ahead of a two-chunk alternation near 64 runs, in which each
update frees two blocks of order 3 (the unused upper half of its block, and
after the acknowledge the old block whose upper half was freed about four
updates earlier). An empty ready register is refilled from a parked block of
its order, in one cycle without a link read, or else from its list, before
the next queued free is taken, because a direct follower asks for its
provisional order only a few cycles before the reader wants its job, and a
chain of merges can hold the engine for longer. Only such a refill takes a
parked block, so a request that finds no block waits while a refill is due,
and a parked block of its order or larger reaches its ready register before
the update is dropped or takes the reserve. The row of each list head is
held in registers.

The allocator decides a request in the cycle in which the intake raises it, so
its choice of source is made for each of the six request orders in parallel
from the ready and head registers, and the request only selects the result. A
grant never meets a pop, a merge step that changes a ready register or a pool
build, so its split writes the ready registers through the last select. A
waiting request can lower its order (Same-chunk updates), so the grant returns
the order that it served, and the intake keeps that order for the job and its
in-flight entry. The buddy's free flag is read when a free is loaded into the
merge engine, with the flag writes still on their way bypassed, so a merge step
starts from a flip-flop. ``FREE_WORDS`` counts an accepted free one cycle after
its handshake.

The block to free after an acknowledge is taken from the pointer lane that the
writer reads just before the swap, which holds the exact order. A copy taken at
acceptance could name a block whose upper part has been freed and reused.

Reserve
-------

The reserve keeps deletes going in a full pool. Initialization makes the
order-5 block at word 0 the reserve, and it is never on the free lists. An
update may take it only when it has an old block and its allocated order is
not above the exact order of its old image. For a direct follower that is the
exact order of the image that it follows (Same-chunk updates), never the order
allocated to that job. An update whose chunk pointer is not valid has no old
block, so it never takes the reserve and in a full pool it is dropped. The
allocator grants it only when no ready register or list holds a block of the
requested order or larger and nothing more is to be freed, that is no update in
flight, no swap outstanding and no free on its way back. Until then the update
waits as for any block, because a block still coming back saves the rebuild
described below.

When the update that takes the reserve (the reserve user) is a counted update
whose old image has more than 128 runs, its old block is a whole order-5 block.
The reserve is then split like any block, its unused parts go to the ready
registers, and the old block becomes the reserve when the user's swap is
acknowledged. The first order-5 block that is placed while the reserve is
empty, and not broken, is kept as the reserve.

Only a counted update is marked as refilling. A direct follower on the reserve
always breaks it, also when the image that it follows has more than 128 runs
(exact order 5). Its old block is then the followed job's whole order-5 block,
which the follower's acknowledge frees, and the rebuild takes it.

Any other reserve user breaks the reserve. The allocator keeps the region
(word bits 9:5) and lists none of it. A free whose base lies in the region is
taken off the free queue unlisted. Only the user's block starts at the region's
base, so the free of that base makes the region whole and restores the
reserve. An order-5 block that is freed while the reserve is broken goes to the
lists.

A broken reserve is restored by a rebuild of the user's chunk. The rebuild is a
job that the intake makes itself and issues as the next grant after the user:

==================  ===============================================================
field               value in a rebuild
==================  ===============================================================
``first``           255
``last``            0, so the range is empty and the expander changes no slot
``forward``         1, so the old image is the user's image from the forwarding
                    buffer and nothing is read
``new_order``       exact order of the user's image, taken from the encoder when
                    that image closes
others              those of the user
==================  ===============================================================

The rebuild may not take the reserve. Since a reserve user does not grow beyond
its old order, the user's old block, freed after the user's swap is
acknowledged, holds the rebuild. The rebuild's own swap frees the user's block
and so restores the reserve. It passes the pipeline like any job, so its beats
on the table-write bus are ordinary run, bitmap and swap beats, and the lookup
pipeline acknowledges its swap.

From the user's grant until the rebuild's grant, the allocation section holds
the user and then the rebuild, so no counted job is allocated between them. The
front lets no command follow directly, and a command on the user's chunk waits
in the front. Once the rebuild is granted, that command follows the rebuild
directly and starts from the same image. A job that was counted before the
user's grant read its old image from the RAMs, so the added grant does not
change its source.

The rebuild takes an in-flight entry like any grant and becomes the newest
entry of its chunk. A later follower of that chunk therefore waits for the
rebuild's image and reads the rebuild's block, never the user's block, which
the rebuild's acknowledge frees.

A rebuild that finds no block, once nothing more is to be freed, is given up
without an error. This happens only when an acknowledge error leaked the
user's old block. The reserve then stays broken until an update of the chunk
finds another block and moves it out of the region, or until initialization.

A rebuild is not a host update. It is not counted in ``UPDATES_ACCEPTED`` and
never sets ``POOL_EXHAUSTED``. Its swap is counted in ``SWAPS_DONE`` and its
acknowledge in ``ACKS_DONE``, like every swap beat with a valid lane.
``FREE_WORDS`` counts the free parts of a broken reserve as free words.

A reserve user and its rebuild hold up the updates behind them for about two
acknowledge delays. This happens only when the pool has no other block, so the
interval and latency figures are not affected. With this logic the bench runs
``+test=workload``, ``+test=full`` and ``+test=latency`` measure 9.96, 17.55
and 38 cycles, as before.

Acknowledges and recovery
-------------------------

The swap FIFO holds 16 swaps (chunk, old lane). The rules are given in the
interface description under Swap acknowledge. After an acknowledge error every
outstanding swap is retired with its old block leaked, because any of them may
be acknowledged late and a block freed early would be reused while lookups
still read it. During recovery acknowledges are ignored and swaps are held for
``ACK_QUIET`` + 1 cycles, or longer while the walk retires the outstanding
swaps one a cycle or a swap beat that was already shown is transferred.

A swap is pushed in the cycle after its beat is transferred, with the cycle
count as its stamp, and its age is the count of cycles since the push. The
chunk and age of the oldest swap are kept in registers, and ``ACK_TIMEOUT`` is
raised when that age reaches ``ACK_TIMEOUT`` with no acknowledge registered in
the same cycle. Swaps can retire on consecutive cycles, so the ages that the
next two entries will have on becoming the oldest are prepared from their
stamps over the two cycles before. An entry pushed within those two cycles has
no stamp to read yet, and its prepared age is set from its push instead, which
was exactly two or three cycles before it becomes the oldest. A retiring
acknowledge then only selects one of the prepared ages, and an entry that is
pushed as the oldest starts at age 1. The age is exact in every case, so the
timeout falls in the cycle that the interface description gives.

Control port
------------

The register file lives in the core domain. The cfg domain holds the request
and response registers of a four-phase handshake with the core. The request bit
crosses through a ``sync_cell``. Write enable, address and write data are held
stable while the request is up and cross as qualified data. The core's
acknowledge crosses back the same way, with the read data held stable in
response registers that have no reset. The cfg side also synchronizes
``rst_core_n`` itself and forwards no request while it sees the core in reset.

The register file decides a ``CONTROL.INIT`` write two core cycles after it
carries out the write, and holds ``upd_ready`` low from the cycle after the
write until initialization has disabled the intake. Because ``STATUS.BUSY``
is the busy state of the cycle before, it then includes an update accepted in
the cycle of the write, and the write is rejected. Without the delay such an
update would allocate from the old pool and swap during initialization.

Clocks
------

=============  ============  ==========  =============================
clock          functional    scan shift  source
=============  ============  ==========  =============================
``clk_core``   909 ps        10 ns       south edge, middle
``clk_cfg``    5 ns          10 ns       south edge, west
=============  ============  ==========  =============================

The clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty
8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% derates on cells and nets and 10% on the fakeram views, which exist
for the typical corner only (figures that rest on them are estimates).

Port budgets count from the mean clock arrival at the registers:

=====================  ========  ============  ====================================
ports                  clock     external      inside the block at 909 ps
=====================  ========  ============  ====================================
``upd_*`` inputs       core      360 ps        522 ps after uncertainty
``upd_ready``          core      360 ps        522 ps
``swap_ack*``          core      360 ps        522 ps
``tw_*`` outputs       core      410 ps        472 ps
``tw_ready``           core      410 ps        472 ps
``status_*``           core      410 ps        472 ps
``cfg_*``              cfg       2.5 ns        2.473 ns
=====================  ========  ============  ====================================

Inputs are driven by a BUFx4_ASAP7_75t_R and every output drives 3 fF. Every
output comes from a flip-flop, or from a two-way select between the writer's
two buffered beats, and every input reaches a flip-flop through little logic.
``upd_data`` ends on the intake's port register with no logic in front of it,
and ``upd_valid`` drives only two flip-flops. ``tw_ready`` drives nine
flip-flops of the writer's output buffer and no clock-gate enable.

Per stage, 909 ps less 27 ps uncertainty, 70 ps placement margin, about 80 ps of
flip-flop clock-to-output and setup and 5% derates leaves about 650 ps of logic
at SS, about 12 to 15 gates.

The crossings between ``clk_core`` and ``clk_cfg`` and the reset inputs are
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period,
with hold not checked, because they end on synchronizers or on data held stable
by a synchronized request.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop. The
kit's scan flip-flops have no asynchronous reset, so every reset is synchronous,
and each reset input passes through a ``reset_sync`` of its own domain. Clock
gates are the kit's ICG behind ``clock_gate``, whose test enable is ``scan_en``
and whose enable includes the domain's synchronized reset, so that gated
registers see their reset. There are eight chains, each within one clock
domain: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_cfg``. No chain ends
on the first stage of a synchronizer.

Clock tree
----------

Each clock enters at the south edge and is built by the tree builder from the
clock-tree cell list. The clock stage then shapes the tree around the clock
gates, because a gate is clocked one subtree ahead of its registers and its
enable loses that time:

* A gate with more than 32 registers is cloned before the tree is built, and
  each copy drives one cluster of registers by location. The 213 gates of the
  netlist become 908, which keeps each gated subtree shallow. No clock-gate
  enable depends on ``tw_ready``, so the writer's output gates are split like
  any other.
* Every group of registers, that is a gate with its registers or the ungated
  register tree, is balanced to the latest group of its clock by a chain of
  clock buffers in front of the gate or of the register tree's top buffer.
* A port register more than 25 ps from the port registers' mean arrival moves
  to a nearby leaf of its own group that comes closer, or, on the ungated
  tree, takes a leaf buffer of its own. Sign-off holds them within 45 ps (5%
  of the period) of the mean, and the tree builder can put one at the end of
  a long branch.
* Each SRAM clock pin hangs on the ungated tree 150 ps ahead of the registers
  that drive the macro. The macros need 50 ps of hold at every corner, and
  the read data gains the lead.

After the tree the scan chains are stitched again, each keeping its flops
and its last flop, with the flops of one clock leaf next to each other, so
that neighbours in a chain share a leaf buffer. ``scan_en`` is rebuilt as a
tree of BUFx6f in three levels. The flow bounds it by 2 ns, the shift mode's
scan port budget, because both signed-off modes hold it by case analysis.

Resets
------

Each reset is held for at least 20 ns (four ``clk_cfg`` periods), which covers
two synchronizer stages in the slower domain plus one sampling period. A core
reset clears every core register, withdraws the table-write bus and leaves the
engine disabled until initialization. Memories are not cleared. The behavior at
each port is given in the interface description under Resets.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge north, at 46% utilization of
the core by standard cells and macros. The macros take 18,194 um2 (four 33.25 by
84 um, four 16.72 by 84 um and two 16.72 by 42 um).

The RTL is frozen at commit e539115, and the outline is fixed from the cell
area measured on the RTL of commit b430a14. The RTL of commit 76883e2 added
the writer's two-beat output buffer and the intake's store of the last two
closed bitmaps to it, which grew the synthesized netlist by 1.8% of its area
(32,466.6 to 33,047.2 um2, 108,805 cells, run6). The frozen RTL adds the
allocator's park of freed blocks, and synthesizes to 33,112.0 um2 in 109,545
cells (run16). At global route of run cts-12 the standard cells and
taps take 20,512 um2, after the clock tree, the hold buffers and repair. At
46% the core then needs 84,144 um2:

==========  =====================  ==========
outline     width x height (um)    area (um2)
==========  =====================  ==========
core        410.400 x 205.200      84,214
die         419.040 x 209.520      87,797
==========  =====================  ==========

The core is rounded up to whole rows (0.27 um) and sites (0.054 um), and the
die adds 4.32 um at each side and 2.16 um at the top and bottom, so that it
stays 2:1 too. The runs up to route-4 and its ECO used a core sized from the
synthesized area (392.1 by 196.0 um), which reached 50.4% at global route.
The floorplan script now builds the frozen outline, and the floorplan check
holds the core to it.

The ten macros stand in one row along the south edge, flush with it. West to
east: the pointer RAM over the link RAM (one column 84.48 um high, with ten M4
tracks between the two), the four bitmap
banks and the four run banks. Their pins lie on one vertical edge on M4, and
each macro faces its pin edge to a channel of about 12 um of its own, which
holds the wrapper's registers and the hold buffers that its 50 ps hold time
needs. The logic fills the band above the row: intake and allocator in the
west, reader over the bitmap banks, expander and encoder over the run banks,
and the writer's output stage along the north edge under its pins. The control
port sits at the west edge.

North pins, west to east, follow the lookup pipeline's interface: ``upd_valid``,
``upd_ready``, ``upd_data[0..63]``, ``swap_ack``, ``swap_ack_chunk[0..9]``,
``status_busy``, ``status_error``, ``tw_valid``, ``tw_ready``, ``tw_kind``,
``tw_mask``, ``tw_addr[0..15]``, then ``tw_data`` interleaved by entry: entry e
of the low word (bits 16e+15:16e) then entry e of the high word (bits
128+16e+15:128+16e), for e from 0 to 7. The pins stand in two groups on M5
tracks at a pitch of 0.576 um. The update stream (``upd_*``) is centred over the
bitmap banks, where the intake reads the pointer and bitmap. The rest, from
``swap_ack`` on, runs from the west edge of the first run bank to 1 um inside
the east core edge, over the datapath and the writer. Spread over the whole
edge, the bus had put the writer's control 150 um west of its lane buffers
(run place-4). The west edge holds ``cfg_*`` and the south edge the clocks,
resets and scan ports.

Signals route on M2 to M7. The power grid has M1 rails, straps on M5 to M7 and
M8 and M9 for power only, M8 at the M7 pitch, with M5 straps over each
macro. The rails beside a macro stop at its row keep-out, so wherever the
regular straps leave a rail end more than 2.75 um from a via, an extra M5
strap pair stands just inside the rail ends. The block's supply
pins are its M9 straps. Static IR drop stays within 2% per rail, with SRAM power
taken as 2.5, 1.5 and 0.8 mW per 256x256, 256x128 and 256x64 macro. At most 25%
of the cells are SLVT.

Budgets
-------

==================  ===========================================================
item                budget
==================  ===========================================================
setup margin at SS  70 ps after placement, 40 ps after the clock tree, 20 ps at
                    global route, 0 on the routed and extracted block
logic per stage     about 650 ps at SS
link RAM            8 accesses per update on average, reported by the workload
cells               reader 7,000, encoder 9,000, expander 2,500 plus the 8,192-bit
                    forwarding buffer, writer 4,000, intake 2,000 plus the 512
                    bits of the last two closed bitmaps, allocator 2,500 plus
                    2,016 free flags, control 2,500, SRAM interface registers
                    3,500
==================  ===========================================================
