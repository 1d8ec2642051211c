Design review
=============

The block plan was reviewed twice before design work, by readers who had only
the requirements and the plan. Each finding below was worked through as a
concrete case. The table gives the case, its severity, the fix that the
specification now carries (or the reason for none), and the testbench run or
flow run that covers it. Testbench runs are named by their plusargs. A row whose
cover says "open" has no passing evidence yet, and stands in the README's list
of open items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A burst of adds to one 64-run chunk at 10-cycle spacing waited for each
       write-back, about 22 cycles per update.
     - serious
     - The direct follower takes the previous image from the expander's
       forwarding buffer, and a later follower reads the newest in-flight block
       once its image is in the RAMs.
     - ``+test=workload`` (same-chunk bursts and alternations, interval at most
       10), ``+test=hazard``
   * - R2
     - Run-word writes took the run banks in the cycles where the next update
       prefetched, so beats slipped (10.5 to 12 cycles per update).
     - serious
     - Run-bank reads win over writes, which wait in the image FIFO. Write-backs
       of pointers and bitmaps win over reads.
     - ``+test=workload`` on dense 64-run chunks
   * - R3
     - With bitmap bits {0, 5}, slot 32 read run 0 because beat 1's own count was
       added into its offset.
     - serious
     - ``offset[b+1] = offset[b] + count[b]``, and slot ``32b+j`` reads run
       ``offset[b] + popcount(bitmap[32b+j:32b]) - 1``.
     - ``+test=hazard`` (run across a beat boundary from inside the previous
       beat), reference model
   * - R4
     - A 64-run chunk was always given 16 words, and a full pool rejected every
       update, deletes too.
     - serious
     - The bound is the old run count plus one for each range end inside a run,
       the exact order goes into the pointer, the unused upper part is freed at
       once, and one order-5 block is kept as a reserve.
     - every run checks the exact order in each swap beat, ``+test=pool``
       (collapses of 131-run chunks through the reserve in a full pool of 32
       blocks, and an order-2 update from the reserve)
   * - R5
     - A 256-bit popcount, the bound and the allocation in one stage took 1.2 to
       1.6 ns at SS.
     - serious
     - The bitmap is registered, beat and slot counts take two stages, and
       allocation a third.
     - placed timing at SS (run record of the first placement)
   * - R6
     - The single-port link RAM had exactly the ten accesses per update that the
       plan's average needed.
     - serious
     - Head rows are held in registers, free flags are flip-flops, and whole rows
       are written without a read from order 2 up. The budget is eight accesses
       per update.
     - ``+test=workload`` prints ``link_accesses_per_update``
   * - R7
     - At 64 slots per beat a 66-run image needs 7 bus cycles, not 6.
     - minor
     - The interval is the larger of 256/S + 2 and the bus beats of a 66-run
       image.
     - sizing record of the first synthesis
   * - R8
     - After a core reset the engine rebuilt its pool while the lookup side still
       held live pointers, and overwrote a live block.
     - serious
     - The pointer RAM is written when the swap beat is transferred, bitmaps are
       kept by block base, and initialization invalidates every chunk and waits
       for the acknowledges before it builds the pool. The engine stays disabled
       after a core reset.
     - ``+test=core_reset`` with the lookup-side shadow
   * - R9
     - The host saw a completed write whose value a core reset had already
       cleared.
     - serious
     - The cfg side synchronizes ``rst_core_n`` and forwards no request while it
       sees the core in reset. The interface description gives the outcome in
       every cycle of a transfer.
     - ``+test=resets``
   * - R10
     - A lost acknowledge hung the engine, or leaked or stalled every later free.
     - serious
     - Overdue or wrong acknowledges set an error and start recovery.
     - ``+test=acks``
   * - R11
     - A gated counter kept its power-up value through reset, because its gate
       stayed closed.
     - serious
     - ``clock_gate`` ORs the domain's synchronized reset into its enable.
     - ``+test=registers``, gate-level runs from random starts
   * - R12
     - ``tw_ready`` fanned out to 277 register enables about 260 um away.
     - minor
     - ``tw_ready`` drives only the clock-gate enables of the output stage.
     - placed timing of the ``tw_ready`` paths, and after the clock tree run
       cts-12 (+42.7 ps into the output-data gate's enable, with that cone
       on SLVT); on the frozen RTL run cts-14, with the data gate's enable
       logic copied and moved to the port (the ``tw_ready`` path no longer
       among the worst; the gate's other enable input at +47.9 ps)
   * - R13
     - A mirrored second copy reverses the north pin order.
     - minor
     - Both copies are placed in the same orientation.
     - integration notes
   * - R14
     - The SRAM interface registers were about 3,400 flip-flops, not 2,000.
     - minor
     - The estimate carries 3,500 and 43,000 to 48,000 placed cells.
     - cell count of the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two free order-0 buddies, both unmerged, wrote their links over each
       other, because the previous pointer of an order-0 block lies in its
       buddy's lane.
     - serious
     - Free blocks are merged with a free buddy at once at every order, so an
       order-0 free block always has an allocated buddy.
     - ``+test=random``, ``+test=pool`` (block reuse checked by the shadow,
       moves of one-word chunks across a full pool of 32 blocks, and every
       other block of orders 0, 1 and 3 freed while its buddy is live)
   * - S2
     - A same-chunk follower freed its old block at the allocated order after the
       upper half had been freed and reused by another chunk.
     - serious
     - The block to free is taken from the pointer lane that the writer reads
       just before the swap, which holds the exact order.
     - ``+test=hazard`` (delete that shrinks a chunk, followed at once)
   * - S3
     - A later same-chunk update read the newest block before its run words had
       left the image FIFO, with ``tw_ready`` held low.
     - serious
     - Run words and bitmaps go to the RAMs independently of the bus, and a later
       follower waits until its in-flight entry shows them written.
     - ``+test=hazard`` (X, Y, X with ``tw_ready`` low), pipeline model
   * - S4
     - A direct follower needed run words and a run count of the previous update
       that did not exist yet.
     - serious
     - Slot-level forwarding from the expander, and a bound of the followed
       job's exact run count plus two, or its bound plus two while that count
       is not known yet. In a steady two-chunk alternation that count comes a
       cycle after the reader wants the follower, so the follower is granted
       at its provisional order, and the allocator refills empty ready
       registers from parked blocks or the free lists ahead of queued frees to
       have that block ready. Each such update frees two blocks, so the
       allocator parks freed blocks, and a buddy's free merges in one step.
     - ``+test=hazard`` (one-run chunk followed at once), ``+test=workload``,
       ``sustained_interval`` (3,000 updates alternating between two chunks
       of 24 to 64 runs beside 60 small chunks, at most 10 cycles per update
       from the 101st acceptance; 21 cycles over on commit 87be668, none
       inside ``+test=review`` since commit 76883e2, although on that commit
       it lost cycles run alone), ``alternation_near_64`` (three pairs of chunks
       at 62 to 64 runs alternating in turn, 1,000 updates a pair, at most 10
       cycles per update from the 41st acceptance; 1,998 cycles over on
       commit 76883e2, none on commit e539115)
   * - S5
     - One late or lost acknowledge shifted every later one, and freed a block
       still in use.
     - serious
     - On any acknowledge error every outstanding swap is retired with its block
       leaked, and acknowledges are ignored for ``ACK_QUIET`` cycles.
     - ``+test=acks``, ``+test=replay`` (late acknowledge after a timeout),
       message model
   * - S6
     - After a small chunk used the reserve, no order-5 block could be formed, so
       a delete on a full chunk was dropped.
     - serious
     - A reserve user whose old block is below order 5 leaves the reserve
       broken but unlisted, and the intake follows it with a rebuild of the
       chunk that moves it into the user's old block once that is freed. The
       rebuild's swap frees the user's block and the reserve is whole again. A
       user whose old block is of order 5 hands that block over as the new
       reserve. The reserve is granted only once nothing more is to be freed.
       The plan gives the rules under Reserve and the interface description
       the rebuild's beats under Allocation and pool exhaustion.
     - ``+test=pool``, last case (pool of three blocks, delete on a one-word
       chunk, then a delete on the full chunk, which proceeds), and
       ``+test=replay`` (same chunk after a wait), both passing. The rebuild
       has had no design review of its own yet, and the pipeline model does
       not cover it.

Two-job forwarding
------------------

The plan was reviewed again after the forwarding buffer grew to two images,
the job's ``forward`` field became a distance, direct followers moved to the
counting section and the port register was added. The cases below were worked
through the Pipeline and Same-chunk updates sections of the plan, and through
the pipeline model as brought up to those sections (Protocol models). The
bench cases named below were added afterwards, and each was seen to fail on a
copy of the RTL with the rule removed before it passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Two adds on chunk X back to back (X1, X2). X2 is looked up in the front
       while X1 is still in the counting section (X1's cycles 9 and 10). X1 is
       neither one of the last two grants nor in the in-flight table, so by the
       plan X2 reads the pointer RAM and starts from X0's image, and X1's change
       is lost. The model finds the same gap with X1, X2, X3, where X2 waits in
       the allocation section for a block while X1's image is written, and X3
       reads X1's block.
     - serious
     - The plan now states the wait that the intake makes: an update whose
       chunk matches the update in the counting section, or an update in the
       allocation section that has no block yet, waits in the front until that
       update is granted or dropped. It then follows it directly or reads as
       usual.
     - model variant ``pipeline_plan_as_written`` (fails in 14 steps) and the
       passing model with the wait, ``+test=hazard``, which passes: two adds
       on a chunk that neither of the last two grants names, at gaps 0 to 3,
       and X1, X2, X3 with X2 held for an in-flight slot by ``tw_ready`` low
   * - T2
     - X1, Y1, X2 offered back to back in a sustained stream. X2 reaches the
       front lookup in the cycle after Y1 enters the counting section, so by
       the plan it is "a follower that finds the counting section busy" and
       takes the later-follower path. It waits for X1's written flag (about
       X1's cycle 26), reads and counts the bitmap and is granted at about X1's
       cycle 33. The reader wants a job offered about five cycles ahead, so X2
       starts about six cycles after the slot that the 10-cycle interval
       gives it, and an alternating stream takes about 13 cycles an update.
       The earlier workload run, in which every such follower read the RAMs,
       measured 11.63 cycles (``+test=workload``).
     - serious
     - The plan now states it: a follower that finds the counting section busy
       waits in the front and enters it as a direct follower as soon as it is
       free, provided its chunk is still one of the last two grants. It reads
       the RAMs only when its image is written first or its chunk has left the
       last two grants.
     - ``+test=hazard`` passes with X, Y, Z, X and X, Y, X under 200 cycles of
       ``tw_ready`` low, once behind a full chunk. Its last case measures
       a sustained alternation of two chunks (``alternation_interval_cycles``):
       10.41 cycles while a follower's bound grew by two with every job, 9.86
       since the bound is taken from the followed job's exact count. Pipeline
       model (the front decides again in every cycle).
   * - T3
     - Chunk A holds 8 runs in one word. A1 adds inside A's fourth run with that
       run's own entry, so its bound is 10 (order 1) and its image keeps 8 runs
       (order 0). A2 follows at once with a new next hop inside one run, bound
       12 (order 1), image 10 runs, while the pool has no block of order 1 or
       more besides the reserve. The plan does not say which old order a
       follower is compared with for the reserve. Compared with A1's allocated
       order, A2 takes the reserve and A grows from order 0 to order 1, which
       the interface description forbids. The same A2 sent after A1's swap is
       refused the reserve.
     - minor
     - A direct follower compares its bound's order with the exact order of
       the job that it follows. Until that job's image closes it is kept off
       the reserve, and a follower that finds no other block waits for the
       count, which the allocator allows because the followed job is still in
       flight. So the A2 above waits, then is refused the reserve as it would
       be after A1's swap. Keeping direct followers off the reserve for good
       had made ``+test=replay`` drop a delete that follows directly after an
       acknowledge timeout.
     - ``+test=review``, sub-case ``follower_reserve_order`` (the A1, A2
       sequence in a full pool, then a delete on a 256-run chunk), which
       passes. ``+test=replay`` and ``+test=hazard`` pass with the rule.
   * - T4
     - X1 is granted and swapped, the engine goes idle, and ``CONTROL.INIT`` is
       written without a core reset. Initialization invalidates chunk X. The
       first update on X after it (X2) finds X1 as the last grant, so by the
       plan it is a direct follower and starts from X1's image in the
       forwarding buffer instead of the covering entry of an empty chunk.
     - serious
     - The plan states that initialization and a core reset forget the last
       two grants, as the intake does while the engine is disabled.
     - ``+test=core_reset``, which passes: the first update after
       ``CONTROL.INIT`` on the chunk of the last grant and of the grant
       before it, and after a core reset, each covering part of the chunk

Protocol models
---------------

The Murphi models (Protocol models) found three faults in the plan as first
written. Each is fixed in the interface description and replayed by
``+test=replay``, which passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An invalidation acknowledge came late at the end of initialization, and
       the pool was built during recovery while a lookup still held the old
       block.
     - serious
     - The pool is built only after every invalidation swap is retired and
       recovery has ended.
     - message model, ``+test=replay``
   * - P2
     - Acknowledges of swaps sent before a core reset were taken for the
       invalidation swaps of the next initialization.
     - serious
     - Initialization starts with ``ACK_QUIET`` cycles in which acknowledges
       are ignored.
     - message model, ``+test=replay``
   * - P3
     - An update was dropped as pool exhausted while an earlier update, about to
       free its upper part, was still in progress.
     - minor
     - An update waits while any earlier update is in progress.
     - pipeline model, ``+test=replay``

Reserve rebuild and direct followers
------------------------------------

The plan was reviewed again once the reserve rebuild, the exact-count bound of
direct followers and two-job forwarding were in place. The cases below were
worked through the Same-chunk updates, Allocation, Reserve and Acknowledges
sections of the plan and through the interface description. Where the
specification left the outcome open, the fix column gives the behavior that is
now settled, and the reference model follows it where the model decides.

Each case is a sub-case of ``+test=review``. The run resets the core before
every sub-case, prints a PASS or FAIL line for each, and fails when any of them
fails. A sub-case made of steps resets the engine again after a failed step, so
that the remaining steps start from a known state. You can run one sub-case
alone with ``+case=NAME``. Every sub-case was first run on the RTL of commit
60b230f, the earlier freeze, and each one that passed there was also seen to
fail on a copy of that RTL with the fault put in. Two failed there (C2 and C5)
and pass on the RTL of commit 87be668, whose changes they are the reason
for. Every sub-case passes on the RTL of commit 76883e2, and on the frozen
RTL of commit e539115 in ``make bench`` of commit 2c79ef2. C1 and C4 did not hold: the RTL was already right, and only the
documents changed.

Rows C10 to C15 come from a later review of the base-register rule, after the
interface description (Base registers written while busy) was rewritten. No
RTL changed for them. Each is judged by the interface text as it now stands,
passed on the RTL of commit 87be668 with the bench of commit 1aeea59,
runs in every ``+test=review`` run, and was seen to fail on a copy of
the writer with the fault put in, or on a deliberately wrong expectation
where the row says so. The judgements count from the core cycle in which
``cfg_req`` rises to the core cycle at the ``clk_cfg`` edge after which
``cfg_ack`` rises (C13).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Chunks 8 and 9 share pointer row 2. While ``tw_ready`` is low, an
       update on chunk 8 (old block B0, new block B1) and one on chunk 9 both
       reach the RAMs, and their swap beats then go out back to back. If chunk
       9's row is written from a read made before chunk 8's swap write, chunk
       8's lane returns to B0. Chunk 8's acknowledge then frees B0, the next
       update on chunk 8 starts from B0's image, and B0 can be freed twice.
     - serious
     - No fault. The writer handles one swap at a time and requests the
       next swap's row only in the cycle after the previous pointer write,
       and the RAM returns a write to any read requested a cycle later, so
       the row read and the old lane kept for the free always follow the
       previous write. Swap beats of one row are at least 8 cycles apart.
       The plan now states how the writer keeps a shared row current.
     - ``row_writeback``: chunks 8 and 9 in both orders with 0 to 6 idle
       cycles between them, and three and four chunks of the row, each burst
       followed by an update of every chunk that reads its lane back from the
       pointer RAM, with images, block overlap and ``FREE_WORDS`` checked.
       Passes. Fails on a copy in which a swap keeps the row read for the
       swap before it in the same row.
   * - C2
     - Chunk X holds 14 runs in block B (order 1), and apart from the reserve
       the only free block is Q (order 1). A1 adds a prefix P inside one run
       (bound 16, so it takes Q, image 16 runs). A2 deletes P and follows A1
       directly. Taken as A1's exact count plus two, A2's bound is 18 (order
       2). No such block exists, and the reserve is refused because order 2
       is above A1's exact order, so A2 is dropped, although B, which A1's
       acknowledge frees, would hold it. The same happens at the other order
       boundaries.
     - serious
     - Once the followed image's bitmap is known, a direct follower's bound is
       counted as for an update on that image: its run count, plus one for
       the first slot when it is not 0 and its bit is 0, plus one for the last
       slot when it is not 255 and the bit after it is 0, capped at 256.
       Before that it is the followed job's bound plus two. A2's bound is
       then 16, so it waits while A1 is in flight and takes B. The intake
       keeps the bitmaps of the last two closed images for this, and the
       allocator returns the order it granted, which a waiting follower's
       lowered bound can change.
     - ``follower_bound``: X of 6, 14, 30, 62 and 126 runs, each in a pool
       whose only free block beside the reserve has X's order. Failed at every
       size on commit 60b230f, for example "A2, a direct follower with a
       bound of 16 runs (order 1), was dropped with POOL_EXHAUSTED". Passes on
       commit 87be668.
   * - C3
     - Chunk A holds 8 runs in one word. A1 adds inside A's fourth run with
       that run's own entry (bound 10, order 1, image 8 runs, order 0) and
       takes the last block of order 1 or more beside the reserve. A2 follows
       at once with a new next hop inside one run (bound 10, order 1).
       Compared with A1's allocated order, as the Reserve section of the plan
       still puts it, A2 takes the reserve and A grows to order 1. Its rebuild
       then finds no block and is given up, and a delete on a 256-run chunk
       finds the reserve broken and is dropped.
     - serious
     - A direct follower's old order for the reserve is the exact order of
       the job that it follows. It may take the reserve only once that order
       is known and its bound's order is not above it. A chunk therefore never
       grows on the reserve, and a rebuild is given up only when an
       acknowledge error leaked the user's old block. This also settles T3.
     - ``follower_reserve_order``: A2 is dropped with ``POOL_EXHAUSTED`` and
       sends no beat, and the delete on the 256-run chunk then takes the
       reserve. Passes. Fails on a copy that compares with A1's allocated
       order.
   * - C4
     - S1's acknowledge arrives in the cycle in which S2's swap beat is
       transferred, and S2's acknowledge comes exactly ``ACK_TIMEOUT`` cycles
       after that beat. The plan takes an entry pushed while the oldest swap
       retires as two or three cycles old, so S2 can time out early. Its legal
       acknowledge then meets recovery and its old block leaks.
     - minor
     - No fault. The age of a swap counts from its push, a cycle after its
       beat, and the two and three that the writer loads for a fresh entry
       are its true ages when it becomes the oldest. The interface now gives
       the exact cycles: ``ACK_TIMEOUT`` is raised only when the oldest
       outstanding swap has waited more than ``ACK_TIMEOUT`` cycles since its
       swap beat was transferred. An acknowledge ``ACK_TIMEOUT`` cycles after the beat is in
       time, and one a cycle later is late, even though it arrives in the
       cycle in which the timeout is decided.
     - ``ack_timeout_edge``: ``ACK_TIMEOUT`` of 16, 23, 31 and 40, S1's
       acknowledge from two cycles before to two cycles after S2's swap beat.
       S2 acknowledged after exactly ``ACK_TIMEOUT`` cycles raises no error
       and frees its old block. An acknowledge one cycle later, or none,
       raises ``ACK_TIMEOUT``. Passes. Fails on a copy that times out one
       cycle early.
   * - C5
     - An update is accepted in the core cycle in which the engine carries
       out a ``CONTROL.INIT`` write. ``BUSY`` was 0, so INIT is carried out,
       and the update goes on from the image before it. Its beats can fall
       among the invalidation swaps, its old block is freed into the new
       pool, and with a short ``ACK_QUIET`` its acknowledge can be taken for
       an invalidation's.
     - minor with the default settings, serious with a short ``ACK_QUIET``
     - An update accepted in the core cycle of a ``CONTROL.INIT`` write counts
       as busy for that write, so the write is rejected (``INIT_REJECTED``,
       nothing else happens) and the update proceeds normally. Whenever INIT
       is carried out, no update accepted at or before the write is still in
       progress, so the only swap beats until ``STATUS.READY`` are the 1,024
       invalidations. The register file decides the write two core cycles
       after carrying it out, and holds ``upd_ready`` low meanwhile, also
       after a rejected write.
     - ``init_meets_update``: the update offered at 40 offsets around the
       write, each time with the engine idle and ``BUSY`` 0, and
       ``ACK_QUIET`` of 16. Failed at five offsets on commit 60b230f, for
       updates accepted from about the write's cycle to four cycles after
       it. INIT is carried out,
       the update's run beat falls inside initialization or its swap after
       ``READY`` holds the image from before INIT, and ``FREE_WORDS`` reads one
       word over. The first message was "run beat while the engine is not
       ready". Passes on commit 87be668.
   * - C6
     - The plan did not say whether an invalid old pointer counts as an old
       block for the reserve. Counted as a block of order 0, it lets an
       update on an empty chunk take the reserve in a full pool, and the
       rebuild that follows finds no block, because the chunk had none to
       free.
     - minor
     - An invalid old pointer counts as no old block, so an update on an
       empty chunk never takes the reserve. In a full pool it is dropped with
       ``POOL_EXHAUSTED``.
     - ``empty_chunk_reserve``: two updates on an empty chunk in a full pool
       are dropped with no beat, and a delete on a one-word chunk then takes
       the reserve and is rebuilt. Passes. Fails on a copy that ignores the
       pointer's valid bit.
   * - C7
     - The plan did not say whether the rebuild takes an in-flight table
       entry. Without one, a later follower V of the user's chunk that is
       looked up while the rebuild is in flight reads the user's block, which
       the rebuild's acknowledge frees.
     - minor
     - The rebuild takes an in-flight entry, so a later (not direct) follower
       on the user's chunk waits for the rebuild's image and reads the
       rebuild's block.
     - ``rebuild_in_flight``: in a full pool U shrinks its chunk from order 1
       to 0 on the reserve, the rebuild takes the one free word, two other
       chunks follow, then V, with the rebuild's swap beat sent at once or
       held until 40 or 60 cycles after V's acceptance. A V that fits order 0
       proceeds, and one that needs order 1 is dropped, after which a delete
       on a 131-run chunk takes the reserve. Passes, and fails on a copy that
       compares a counted update with an order above its old block. Both
       blocks hold the same image, and the user's block cannot be reused
       before V has read it, because the reserve is granted only when nothing
       more is to be freed. The ports therefore do not show which block V
       read, and a copy whose rebuild entry is not the chunk's newest passes
       too.
   * - C8
     - The writer's output stage became a buffer of two beats. With
       ``tw_ready`` low, chunk B's swap beat is on the bus, or waits in the
       buffer behind B's bitmap beat, when an extra or mismatched
       acknowledge starts recovery. A buffered swap shown during recovery,
       or a shown one taken during recovery and left outstanding, would have
       its acknowledge ignored, and the next acknowledge after recovery would
       retire the wrong swap. A shown swap taken in the last cycles of
       recovery and retired at once has the same fault, because its
       acknowledge comes after recovery and retires the next swap, whose
       old block is then freed while a lookup can still read it.
     - serious
     - A swap beat that is shown stays on the bus. Taken during recovery,
       it is retired at once and its old block counts in ``LEAKED_BLOCKS``,
       and recovery lasts until ``ACK_QUIET`` + 1 cycles after the
       transfer, so its acknowledge is ignored too. Taken in the cycle of
       the error, it is among the swaps that the error retires. Taken after
       recovery, it is outstanding like any other. A swap beat in the
       buffer is shown only once recovery has ended, while the run and
       bitmap beats of the next update still go out.
     - ``swap_in_recovery``: ``ACK_QUIET`` of 200 and ``tw_ready`` stepped
       beat by beat. A's swap is outstanding for the mismatch and none for
       the extra acknowledge. B's swap beat is held and taken 120 cycles
       into recovery or 20 cycles after it, or B's bitmap beat is held with
       the swap behind it. C follows B and D is accepted during recovery.
       Each step checks the beat order, that no swap beat is first shown
       during recovery, the counters (``ACK_ERRORS``, ``LEAKED_BLOCKS``,
       ``ACKS_DONE``, ``SWAPS_DONE``), ``FREE_WORDS`` and every image, and
       16 updates on the four chunks follow the six steps.
       ``swap_ack_after_recovery``: ``POOL_BLOCKS`` 2, ``ACK_QUIET`` 200,
       an extra acknowledge while S1's swap beat is held, S1 taken 0, 198,
       201 and 202 cycles after the error and acknowledged 30 cycles after
       its transfer, then S2 acknowledged 150 cycles after its transfer and
       six updates on empty chunks. Both fail on commit 87be668 (S1's
       acknowledge retires S2, S2's old block is rewritten while live) and
       pass on the repaired writer.
   * - C9
     - ``RUN_BASE``, ``BITMAP_BASE`` or ``POINTER_BASE`` is written while a
       chunk of 256 runs and five small chunks are on the bus, with
       ``tw_ready`` high about a third of the time, so that beats wait in the
       output buffer. Since the rebuild of the output stage, a beat can be
       chosen well before it is shown, and its address could then carry a
       value older than the interface description allows, or an older value
       than the beat before it.
     - minor
     - No fault in the RTL. The interface description was changed to the
       rule that the writer keeps. The writer forms every run beat after
       the first of an image from the address of the beat before plus two,
       so all run beats of an image keep the ``RUN_BASE`` of its first run
       beat, and the runs of one image never lie in two tables. The swap
       address is registered when the swap is offered, which comes after
       the previous swap beat was transferred and can be well before its
       own beat is chosen. Bitmap beats and the first run beat of an image
       keep the rule of two cycles before the beat is first shown. No beat
       goes back to the old value after one that used the new.
     - ``base_write_beats``: each register written from 0 to 84 cycles
       after the updates are queued, in steps of 4, and the ``tw_addr`` of
       every beat read against the old and the new value. No beat shown
       before the write began may use the new value, and none may use the
       old value after one that used the new. A bitmap beat or the first
       run beat of an image shown more than three cycles after the write
       was acknowledged must use the new value. A beat shown in the cycle
       after the beat before it was taken may have waited, and is judged
       from that beat's first cycle. Every later run beat must carry the
       ``RUN_BASE`` of its image's first run beat. A swap beat must use the
       new ``POINTER_BASE`` when the write was acknowledged more than two
       cycles before the previous swap beat was transferred. Passes all 66
       steps on commit 38e169c, in the full ``+test=review`` run and alone.
       Under the earlier rule, which held every beat to the value two
       cycles before it was first shown, the sub-case failed on commit
       2054a16 in 9 of 66 steps (8 of ``RUN_BASE`` and 1 of
       ``POINTER_BASE``). Run alone (``+case=base_write_beats``), it fails
       on three copies of the writer. A copy whose later run beats take the
       current ``RUN_BASE`` fails 11 of 22 steps, first with "run beat
       first presented at cycle 8010 uses RUN_BASE 8250, the first run beat
       of its image at cycle 8006 used 01bc". A copy whose swap addresses
       take ``POINTER_BASE`` 32 cycles late fails 6 of 22, first with "beat
       of kind 2 first presented at cycle 17091 uses the old POINTER_BASE,
       although the write was acknowledged at cycle 17079 and the swap beat
       before it was transferred at cycle 17083". A copy whose odd
       in-flight slots take ``BITMAP_BASE`` 32 cycles late fails 6 of 22, 5
       of them with "went back to the old BITMAP_BASE after the new one".
       The ports do not show when a swap is offered, only that the offer
       lies between the previous swap beat's transfer and the beat's first
       presentation, so a writer that takes ``POINTER_BASE`` anywhere in
       that window passes. They do not show which beat waited in the
       buffer either, so every beat shown right after a transfer is given
       the waiting allowance.
   * - C10
     - The host moves the tables while updates flow, writing ``RUN_BASE``
       and then ``BITMAP_BASE``. An image accepted between the two writes
       has its runs in the new run table and its bitmap in the old bitmap
       table, so the lookup pipeline reads a bitmap that belongs to no run
       array.
     - serious (documentation)
     - No change to the RTL. The interface description now gives the
       procedure: hold ``upd_valid`` low, wait until ``status_busy`` is low,
       write the bases, and then send updates again. The lookup pipeline
       must switch tables at the same point.
     - ``table_move``: twelve updates on six chunks with ``tw_ready``
       stepped beat by beat, the stream stopped, ``status_busy`` low, and all
       three bases written, three times over, then twelve more updates,
       among them direct followers of the images just before the move. The
       run, bitmap and swap addresses of every image must all use the values
       before the move when the image was accepted before it, and all the
       new ones otherwise. Passes (12 images on the first values and 36 on
       the values of the move before them). Fails on a copy of the writer
       whose base copies follow the registers only while the writer is busy,
       in the three streams after a move, first with "beat of kind 0 first
       presented at cycle 5944 uses the old RUN_BASE, although the write was
       acknowledged at cycle 5799" and then "image of chunk 200 accepted at
       cycle 5908, after the table move at cycle 5773, used old RUN_BASE
       BITMAP_BASE POINTER_BASE and new none".
   * - C11
     - Recovery holds a swap beat in the output buffer, and the first run
       beat of the next image is chosen into the other entry, where it waits
       until recovery ends. A ``RUN_BASE`` write acknowledged during
       recovery is not seen by that image, although its run beats are shown
       long after the write.
     - minor
     - No change to the RTL. The interface description now allows a beat
       chosen behind a swap held during recovery to use a value up to
       ``ACK_QUIET`` cycles older than the rule of two cycles before it is
       shown. The bench allows it to a beat shown right after the transfer
       of a swap beat that was first shown as recovery ended.
     - ``base_behind_held_swap``: ``ACK_QUIET`` of 200, Z's swap
       outstanding, A's bitmap beat held with A's swap loaded behind it, and
       a stray acknowledge, so that the mismatch starts recovery. A's bitmap
       beat then goes, B (40 runs, three run beats) is accepted and
       ``RUN_BASE`` is written 0, 20, 40 or 60 cycles later, and C follows
       the write. B's beats may use either value, B's runs may not be split,
       and no beat may go back to the old value after the new one. Passes.
       In the steps of 20 to 60 cycles B kept the old value, for example
       in a beat shown at cycle 7079 after a write acknowledged at cycle
       6927. With the allowance taken out of the bench (a deliberately wrong
       expectation) the sub-case fails in those three steps, first with
       "beat of kind 0 first presented at cycle 7079 uses the old RUN_BASE,
       although the write was acknowledged at cycle 6927". It also fails in
       those steps on a copy whose later run beats take the current
       ``RUN_BASE``, first with "run beat first presented at cycle 7081 uses
       RUN_BASE bcc2, the first run beat of its image at cycle 7079 used
       6869".
   * - C12
     - A swap beat's ``POINTER_BASE`` was tied to the offer of the swap,
       which the ports do not show. With back-to-back full chunks and
       ``tw_ready`` high, the value can be several cycles older than the
       beat, and the rule gave no bound that a testbench could check.
     - minor (documentation)
     - No change to the RTL. The interface description now states a window:
       the value is taken after the previous swap beat was transferred and
       at least two cycles before the swap beat is first shown.
       ``base_write_beats`` already judges this window on small chunks.
     - ``swap_base_window``: two chunks of 256 runs, 48 updates that
       alternate between them with ``tw_ready`` high, and ``POINTER_BASE``
       written 17 times at random, each write once a swap beat has gone
       after the previous write's acknowledge. A swap may use the old value
       only while the write was acknowledged no more than two cycles before
       the previous swap beat's transfer, may not use the new value before
       ``cfg_req`` rose, may not go back, and may not use the value from
       before the previous write. Passes (16 swap beats on the old value
       after a write began, 27 on the new). Fails on a copy whose
       ``POINTER_BASE`` copy lags the register by 40 cycles, with 11
       errors, first "beat of kind 2 first presented at cycle 8961 uses
       POINTER_BASE 0000, which the write acknowledged at cycle 8927
       replaced, and may use no value from before cycle 8941", and three
       times "uses the old POINTER_BASE, although the write was acknowledged
       at cycle 9179 and the swap beat before it was transferred at cycle
       9195" or the like. No swap beat shown after a write's acknowledge
       used the old value, so this run does not show how much older than
       its beat a swap's value can be. A copy whose ``POINTER_BASE`` copy
       lags the register by 20 cycles passes, because the bench knows the
       write's cycle only up to its acknowledge, which comes too late to
       show that lag.
   * - C13
     - The interface did not say when within a control transfer a base
       write takes effect, so the rules above had no cycle to count from.
     - minor (documentation)
     - The interface description now states that the engine carries out the
       write in one core cycle between the rise of ``cfg_req`` and the rise
       of ``cfg_ack``, and that a beat placed inside that span may use
       either value.
     - No sub-case of its own. Every base judgement of the bench
       (``base_write_beats``, ``+test=registers`` and the sub-cases of C10
       to C15) counts from the core cycle in which ``cfg_req`` rises to the
       core cycle at the ``clk_cfg`` edge after which ``cfg_ack`` rises, as
       recorded for each write. Before this review it counted from the
       start of the host's transfer and from the edge at which the host saw
       ``cfg_ack``, each up to a ``clk_cfg`` cycle outside the span.
       ``base_write_beats`` passes all 66 steps with the tighter span. The
       late-value failures of C12, C14 and C15 are judged against it.
   * - C14
     - ``POINTER_BASE`` is written while ``INIT_ACTIVE`` is set. The sweep's
       invalidation swaps before the write go to the old pointer table and
       the rest to the new one, so neither table is fully invalidated.
     - minor
     - No change to the RTL. The interface description now states that the
       sweep follows the rule of every swap and is split, and tells the host
       to write the bases before ``CONTROL.INIT``.
     - ``init_pointer_base``: ``POOL_BLOCKS`` of 4 and ``ACK_QUIET`` of 64,
       ``CONTROL.INIT`` written, and ``POINTER_BASE`` written 150, 2500 or
       4600 cycles after the first invalidation swap. Every sweep swap is
       judged by the window rule of C12, none may go back to the old value,
       and the split is counted. Then updates on chunks 1020 to 1023 go to
       the new table. Passes, with the sweep split after chunks 33, 503 and
       923. Fails on a copy whose sweep keeps the ``POINTER_BASE`` of the
       ``CONTROL.INIT`` write, in the first step and until the sub-case is
       stopped at 150 errors, first with "beat of kind 2 first presented at
       cycle 504 uses the old POINTER_BASE, although the write was
       acknowledged at cycle 485 and the swap beat before it was transferred
       at cycle 499".
   * - C15
     - An image's run words cross a 1,024-word boundary of the run table
       (``RUN_BASE[9:0]`` plus the pool word reaching 0x400), and
       ``RUN_BASE`` is written between its run beats. A writer that takes
       the upper six bits from its current base copy at the carry puts the
       rest of the image in another table. The bitmap beat needs a rule of
       its own.
     - minor
     - No change to the RTL. The interface description now states that
       every later run beat takes the address of the run beat before plus
       two over all 16 bits, so it keeps the whole ``RUN_BASE`` of the first
       run beat also across the boundary, and that the bitmap beat keeps the
       rule of two cycles before it is shown.
     - ``run_base_carry``: a pool of two blocks and a chunk of 128 runs,
       whose updates alternate between the halves of its order-5 region,
       the only free block of order 4 beside the reserve. ``RUN_BASE`` puts
       word 8 or 13 of the next block on 0x0400 or 0x8400 (0x03C8 and 0x83D3
       in the run), or word 4 or 10 on the 16-bit wrap (0xFFCC and 0xFFD6,
       since the region lies at words 32 to 63). ``tw_ready`` falls after
       the first run beat, ``RUN_BASE`` is written with its upper six bits
       inverted, and ``tw_ready`` rises again. Every later run beat must keep
       the first beat's whole ``RUN_BASE``. Then, in a pool of eight blocks,
       ``BITMAP_BASE`` is written 0 to 23 cycles before an update on a
       256-run chunk is sent with ``tw_ready`` high (7 of the 24 writes were
       acknowledged between the first run beat and the bitmap beat), and
       twice while ``tw_ready`` is low after the first run beat. Passes.
       Fails on a copy whose later run beat takes the upper bits of the
       current ``RUN_BASE`` when it carries into bit 10, in the steps with
       words 8, 13 and 10, first with "run beat first presented at cycle
       6975 uses RUN_BASE ffc8, the first run beat of its image at cycle
       6924 used 03c8". The step with word 4 passes there, because that beat
       is chosen before ``tw_ready`` falls. Fails in the two steps with
       ``tw_ready`` low on a copy whose bitmap beat keeps the
       ``BITMAP_BASE`` of the image's first run beat, first with "beat of
       kind 1 first presented at cycle 16521 uses the old BITMAP_BASE,
       although the write was acknowledged at cycle 16487". That copy passes
       the 24 steps with ``tw_ready`` high. Its bitmap beats took the new
       value also where the acknowledge came after the first run beat, so
       each write had taken effect before that beat was chosen, and with
       ``tw_ready`` high the ports cannot tell the two rules apart.
