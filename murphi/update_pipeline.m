-- Update pipeline, cycle by cycle

const
  CHUNK_COUNT: 2;
  WORD_COUNT: 4;
  ORDER_COUNT: 2;
  ENTRY_DEPTH: 4;
  IMAGE_DEPTH: 3;
  SWAP_DEPTH: 2;
  FREE_DEPTH: 4;
  AGE_LIMIT: ENTRY_DEPTH + 1;

  -- Faulty variants, each expected to fail
  NO_WRITTEN_WAIT: false;
  SWAP_BEFORE_WRITTEN: false;
  OLD_BLOCK_AT_INTAKE: false;
  FOLLOWER_BY_ACCEPTANCE: false;

type
  Chunk: 0..CHUNK_COUNT-1;
  Word: 0..WORD_COUNT-1;
  Order: 0..ORDER_COUNT-1;
  EntryIndex: 0..ENTRY_DEPTH-1;

  -- Jobs of a chunk issued since the image was made, saturating
  Age: 0..AGE_LIMIT;

  Block: record
    base: Word;
    order: Order;
  end;

  Pointer: record
    valid: boolean;
    base: Word;
    order: Order;
  end;

  -- What a pool word, or the forwarding buffer, holds
  Tag: record
    chunk: Chunk;
    age: Age;
    order: Order;
  end;

  Source: enum { FROM_FORWARD, FROM_RAM, FROM_EMPTY };

  IntakePhase: enum { IDLE, LOOKUP, READ_OLD, ALLOCATE };

  Intake: record
    phase: IntakePhase;
    chunk: Chunk;
    direct: boolean;
    source: Source;
    old_base: Word;
    bound: Order;
    old: Pointer;
  end;

  EntryPhase: enum { ISSUED, PACKED, RUNS_SENT };

  Entry: record
    phase: EntryPhase;
    chunk: Chunk;
    base: Word;
    order: Order;
    exact: Order;
    age: Age;
    written: boolean;
    source: Source;
    old_base: Word;
    old: Pointer;
  end;

  Swap: record
    chunk: Chunk;
    old: Pointer;
  end;

  LastJob: record
    valid: boolean;
    chunk: Chunk;
    bound: Order;
  end;

var
  -- Tables
  pointer_ram: array [Chunk] of Pointer;
  entries: array [EntryIndex] of Entry;
  entry_count: 0..ENTRY_DEPTH;
  intake: Intake;
  last_job: LastJob;
  forward: Tag;
  swaps: array [0..SWAP_DEPTH-1] of Swap;
  swap_count: 0..SWAP_DEPTH;

  -- Allocator
  free_word: array [Word] of boolean;
  ready: array [Order] of Pointer;
  free_queue: array [0..FREE_DEPTH-1] of Block;
  free_count: 0..FREE_DEPTH;

  -- Checker state: run words and bitmaps of the engine's RAMs
  ram: array [Word] of Tag;
  published_age: array [Chunk] of Age;
  empty_age: array [Chunk] of Age;

function Older(age: Age): Age;
begin
  if age = AGE_LIMIT then
    return AGE_LIMIT;
  end;
  return age + 1;
end;

function Size(order: Order): 1..WORD_COUNT;
begin
  if order = 0 then
    return 1;
  end;
  return 2;
end;

function Inside(word: Word; base: Word; order: Order): boolean;
begin
  return base <= word & word < base + Size(order);
end;

function Aligned(base: Word; order: Order): boolean;
begin
  return base % Size(order) = 0;
end;

function BlockFree(base: Word; order: Order): boolean;
begin
  for w: Word do
    if Inside(w, base, order) & !free_word[w] then
      return false;
    end;
  end;
  return true;
end;

function Grown(order: Order; grow: boolean): Order;
begin
  if grow then
    return ORDER_COUNT-1;
  end;
  return order;
end;

-- Owners of a pool word
function Owners(word: Word): 0..8;
var count: 0..8;
begin
  count := 0;
  if free_word[word] then
    count := count + 1;
  end;
  for o: Order do
    if ready[o].valid & Inside(word, ready[o].base, o) then
      count := count + 1;
    end;
  end;
  for i: 0..FREE_DEPTH-1 do
    if i < free_count & Inside(word, free_queue[i].base, free_queue[i].order) then
      count := count + 1;
    end;
  end;
  for i: EntryIndex do
    if i < entry_count then
      if entries[i].phase = ISSUED then
        if Inside(word, entries[i].base, entries[i].order) then
          count := count + 1;
        end;
      elsif Inside(word, entries[i].base, entries[i].exact) then
        count := count + 1;
      end;
    end;
  end;
  for c: Chunk do
    if pointer_ram[c].valid & Inside(word, pointer_ram[c].base, pointer_ram[c].order) then
      count := count + 1;
    end;
  end;
  for i: 0..SWAP_DEPTH-1 do
    if i < swap_count & swaps[i].old.valid
       & Inside(word, swaps[i].old.base, swaps[i].old.order) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Newest in-flight entry of a chunk, or ENTRY_DEPTH for none
function Newest(chunk: Chunk): 0..ENTRY_DEPTH;
var found: 0..ENTRY_DEPTH;
begin
  found := ENTRY_DEPTH;
  for i: EntryIndex do
    if i < entry_count & entries[i].chunk = chunk then
      found := i;
    end;
  end;
  return found;
end;

function Serves(order: Order): boolean;
begin
  if ready[order].valid then
    return true;
  end;
  for w: Word do
    if Aligned(w, order) & BlockFree(w, order) then
      return true;
    end;
  end;
  return order = 0 & ready[ORDER_COUNT-1].valid;
end;

procedure PushFree(base: Word; order: Order);
begin
  assert free_count < FREE_DEPTH "free queue overflow";
  free_queue[free_count].base := base;
  free_queue[free_count].order := order;
  free_count := free_count + 1;
end;

-- Check the old image where the intake or the reader finds it
procedure CheckOld(chunk: Chunk; source: Source; base: Word; age: Age);
begin
  if source = FROM_EMPTY then
    assert empty_age[chunk] = age "each update reads the previous image of its chunk";
  elsif source = FROM_FORWARD then
    assert !isundefined(forward.chunk) & forward.chunk = chunk & forward.age = age
      "each update reads the previous image of its chunk";
  else
    assert !isundefined(ram[base].chunk) & ram[base].chunk = chunk & ram[base].age = age
      "each update reads the previous image of its chunk";
    for w: Word do
      if Inside(w, base, ram[base].order) then
        assert !isundefined(ram[w].chunk) & ram[w].chunk = chunk & ram[w].age = age
          "each update reads the previous image of its chunk";
      end;
    end;
  end;
end;

procedure AgeChunk(chunk: Chunk);
begin
  for w: Word do
    if !isundefined(ram[w].chunk) & ram[w].chunk = chunk then
      ram[w].age := Older(ram[w].age);
    end;
  end;
  if !isundefined(forward.chunk) & forward.chunk = chunk then
    forward.age := Older(forward.age);
  end;
  for i: EntryIndex do
    if i < entry_count & entries[i].chunk = chunk then
      entries[i].age := Older(entries[i].age);
    end;
  end;
  published_age[chunk] := Older(published_age[chunk]);
  empty_age[chunk] := Older(empty_age[chunk]);
end;

procedure RemoveOldest();
begin
  for i: 0..ENTRY_DEPTH-2 do
    entries[i] := entries[i+1];
  end;
  undefine entries[ENTRY_DEPTH-1];
  entry_count := entry_count - 1;
end;

procedure ClearIntake();
begin
  undefine intake;
  intake.phase := IDLE;
end;

startstate "initialized, empty pool of chunks"
begin
  for c: Chunk do
    pointer_ram[c].valid := false;
    undefine pointer_ram[c].base;
    undefine pointer_ram[c].order;
    published_age[c] := 0;
    empty_age[c] := 0;
  end;
  undefine entries;
  entry_count := 0;
  ClearIntake();
  undefine last_job;
  last_job.valid := false;
  undefine forward;
  undefine swaps;
  swap_count := 0;
  for w: Word do
    free_word[w] := true;
  end;
  for o: Order do
    ready[o].valid := false;
    undefine ready[o].base;
    undefine ready[o].order;
  end;
  undefine free_queue;
  free_count := 0;
  undefine ram;
end;

-- One clock cycle with the inputs and choices of that cycle. The stages are
-- applied from the allocator and the bus back to the intake, so a stage sees
-- what the later stages did in the same cycle.
ruleset arrive: 0..CHUNK_COUNT; grow: boolean; shrink: boolean;
        tw_ready: boolean; ram_grant: boolean; swap_ack: boolean do
  rule "cycle"
    (arrive = CHUNK_COUNT | intake.phase = IDLE)
    & (!grow | intake.phase = READ_OLD)
    & (!shrink | exists i: EntryIndex do
                   i < entry_count & entries[i].phase = ISSUED & entries[i].order > 0
                 end)
    & (!tw_ready | (entry_count > 0 & entries[0].phase != ISSUED))
    & (!ram_grant | exists i: EntryIndex do
                      i < entry_count & entries[i].phase != ISSUED & !entries[i].written
                    end)
    & (!swap_ack | swap_count > 0)
  ==>
  var head: 0..ENTRY_DEPTH;
      packed: 0..ENTRY_DEPTH;
      old: Pointer;
      newest: 0..ENTRY_DEPTH;
      done: boolean;
  begin
    -- Return one freed block, then refill the ready registers
    if free_count > 0 then
      for w: Word do
        if Inside(w, free_queue[0].base, free_queue[0].order) then
          assert !free_word[w] "no block is in the free pool twice";
          free_word[w] := true;
          undefine ram[w];
        end;
      end;
      for i: 0..FREE_DEPTH-2 do
        free_queue[i] := free_queue[i+1];
      end;
      undefine free_queue[FREE_DEPTH-1];
      free_count := free_count - 1;
    end;
    for o: Order do
      done := ready[o].valid;
      for w: Word do
        if !done & Aligned(w, o) & BlockFree(w, o) then
          ready[o].valid := true;
          ready[o].base := w;
          ready[o].order := o;
          for v: Word do
            if Inside(v, w, o) then
              free_word[v] := false;
            end;
          end;
          done := true;
        end;
      end;
    end;

    -- Split the larger ready block for an intake that waits for order 0
    if intake.phase = ALLOCATE & intake.bound = 0
       & !ready[0].valid & ready[ORDER_COUNT-1].valid then
      ready[0].valid := true;
      ready[0].base := ready[ORDER_COUNT-1].base;
      ready[0].order := 0;
      free_word[ready[ORDER_COUNT-1].base + 1] := true;
      ready[ORDER_COUNT-1].valid := false;
      undefine ready[ORDER_COUNT-1].base;
      undefine ready[ORDER_COUNT-1].order;
    end;

    -- Free the old block of the oldest swap
    if swap_ack then
      old := swaps[0].old;
      for i: 0..SWAP_DEPTH-2 do
        swaps[i] := swaps[i+1];
      end;
      undefine swaps[SWAP_DEPTH-1];
      swap_count := swap_count - 1;
      if old.valid then
        PushFree(old.base, old.order);
      end;
    end;

    -- Table-write bus
    if tw_ready then
      if entries[0].phase = PACKED then
        entries[0].phase := RUNS_SENT;
      elsif (SWAP_BEFORE_WRITTEN | entries[0].written) & swap_count < SWAP_DEPTH then
        alias entry: entries[0] do
          assert published_age[entry.chunk] = Older(entry.age)
            "swaps of a chunk follow acceptance order";

          -- Read the old lane just before writing the new one
          if OLD_BLOCK_AT_INTAKE then
            old := entry.old;
          else
            old := pointer_ram[entry.chunk];
          end;
          pointer_ram[entry.chunk].valid := true;
          pointer_ram[entry.chunk].base := entry.base;
          pointer_ram[entry.chunk].order := entry.exact;
          published_age[entry.chunk] := entry.age;
          swaps[swap_count].chunk := entry.chunk;
          swaps[swap_count].old := old;
          swap_count := swap_count + 1;
        end;
        RemoveOldest();
      end;
    end;

    -- Run words and bitmap to the RAMs, oldest first
    if ram_grant then
      done := false;
      for i: EntryIndex do
        if !done & i < entry_count & entries[i].phase != ISSUED & !entries[i].written then
          for w: Word do
            if Inside(w, entries[i].base, entries[i].exact) then
              for c: Chunk do
                assert !(pointer_ram[c].valid
                         & Inside(w, pointer_ram[c].base, pointer_ram[c].order))
                  "no block is written while it is published";
              end;
              ram[w].chunk := entries[i].chunk;
              ram[w].age := entries[i].age;
              ram[w].order := entries[i].exact;
            end;
          end;
          entries[i].written := true;
          done := true;
        end;
      end;
    end;

    -- Reader, expander and packer
    packed := 0;
    head := ENTRY_DEPTH;
    for i: EntryIndex do
      if i < entry_count then
        if entries[i].phase = ISSUED then
          head := i;
        else
          packed := packed + 1;
        end;
      end;
    end;
    if head < ENTRY_DEPTH & packed < IMAGE_DEPTH then
      alias entry: entries[head] do
        CheckOld(entry.chunk, entry.source, entry.old_base, 1);
        if shrink & entry.order > 0 then
          entry.exact := 0;
          PushFree(entry.base + 1, 0);
        else
          entry.exact := entry.order;
        end;
        forward.chunk := entry.chunk;
        forward.age := entry.age;
        forward.order := entry.exact;
        entry.phase := PACKED;
        entry.written := false;
        undefine entry.source;
        undefine entry.old_base;
      end;
    end;

    -- Intake
    switch intake.phase
    case IDLE:
      if arrive < CHUNK_COUNT then
        intake.phase := LOOKUP;
        intake.chunk := arrive;
        intake.direct := last_job.valid & last_job.chunk = arrive;
        if FOLLOWER_BY_ACCEPTANCE then
          last_job.valid := true;
          last_job.chunk := arrive;
          undefine last_job.bound;
        end;
      end;

    case LOOKUP:
      newest := Newest(intake.chunk);
      if intake.direct then
        intake.source := FROM_FORWARD;
        if newest < ENTRY_DEPTH then
          intake.old.valid := true;
          intake.old.base := entries[newest].base;
          intake.old.order := entries[newest].order;
        else
          intake.old := pointer_ram[intake.chunk];
        end;
        intake.phase := READ_OLD;
      elsif newest < ENTRY_DEPTH then
        -- Later follower waits for the newest image to reach the RAMs
        if NO_WRITTEN_WAIT | (entries[newest].phase != ISSUED & entries[newest].written) then
          intake.source := FROM_RAM;
          intake.old_base := entries[newest].base;
          intake.old.valid := true;
          intake.old.base := entries[newest].base;
          intake.old.order := entries[newest].order;
          intake.phase := READ_OLD;
        end;
      else
        intake.phase := READ_OLD;
      end;

    case READ_OLD:
      if isundefined(intake.source) then
        intake.old := pointer_ram[intake.chunk];
        if pointer_ram[intake.chunk].valid then
          intake.source := FROM_RAM;
          intake.old_base := pointer_ram[intake.chunk].base;
        else
          intake.source := FROM_EMPTY;
        end;
      end;
      if intake.source = FROM_FORWARD then
        if isundefined(last_job.bound) then
          intake.bound := ORDER_COUNT-1;
        else
          intake.bound := Grown(last_job.bound, grow);
        end;
      else
        CheckOld(intake.chunk, intake.source, intake.old_base, 0);
        if intake.source = FROM_RAM then
          intake.bound := Grown(ram[intake.old_base].order, grow);
        else
          intake.bound := Grown(0, grow);
        end;
      end;
      intake.phase := ALLOCATE;

    case ALLOCATE:
      head := ENTRY_DEPTH;
      for i: EntryIndex do
        if i < entry_count & entries[i].phase = ISSUED then
          head := i;
        end;
      end;
      if ready[intake.bound].valid then
        if head = ENTRY_DEPTH & entry_count < ENTRY_DEPTH then
          AgeChunk(intake.chunk);
          alias entry: entries[entry_count] do
            entry.phase := ISSUED;
            entry.chunk := intake.chunk;
            entry.base := ready[intake.bound].base;
            entry.order := intake.bound;
            entry.age := 0;
            entry.written := false;
            entry.source := intake.source;
            if intake.source = FROM_RAM then
              entry.old_base := intake.old_base;
            end;
            if OLD_BLOCK_AT_INTAKE then
              entry.old := intake.old;
            end;
          end;
          entry_count := entry_count + 1;
          ready[intake.bound].valid := false;
          undefine ready[intake.bound].base;
          undefine ready[intake.bound].order;
          last_job.valid := true;
          last_job.chunk := intake.chunk;
          last_job.bound := intake.bound;
          ClearIntake();
        end;
      elsif !Serves(intake.bound) & swap_count = 0 & free_count = 0 then
        -- Drop the update when no block can come back
        ClearIntake();
      end;
    end;
  end;
end;

-- Properties

invariant "every pool word has exactly one owner"
  forall w: Word do Owners(w) = 1 end;

cover "a later follower waits for the RAM writes"
  intake.phase = LOOKUP & !intake.direct
  & exists i: EntryIndex do
      i < entry_count & entries[i].chunk = intake.chunk & !entries[i].written
    end;

cover "a direct follower issues while its predecessor is still in flight"
  entry_count >= 2 & entries[entry_count-1].chunk = entries[entry_count-2].chunk
  & entries[entry_count-1].phase = ISSUED;

cover "an unused upper half is freed"
  exists i: EntryIndex do
    i < entry_count & entries[i].phase != ISSUED & entries[i].exact < entries[i].order
  end;

cover "the pipeline stalls on a full image FIFO"
  entry_count = ENTRY_DEPTH & entries[ENTRY_DEPTH-1].phase = ISSUED;

liveness "the pipeline can drain"
  intake.phase = IDLE & entry_count = 0 & swap_count = 0 & free_count = 0;
