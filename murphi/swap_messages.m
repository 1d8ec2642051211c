-- Swap, acknowledge and free

const
  CHUNK_COUNT: 2;
  BLOCK_COUNT: 4;
  LOOKUP_COUNT: 2;
  UPDATE_DEPTH: 2;
  SWAP_DEPTH: 2;
  PENDING_DEPTH: 12;
  AGE_LIMIT: UPDATE_DEPTH + 1;
  FAULTS: true;

  -- Faulty variants, each expected to fail
  RESUME_AT_ONCE: false;
  POOL_BUILD_IN_RECOVERY: false;
  INIT_WITHOUT_QUIET: false;
  INIT_WITHOUT_WAIT: false;
  OLD_BLOCK_AT_ACCEPT: false;
  EXTRA_ACK_MATCHING: false;

type
  Chunk: 0..CHUNK_COUNT-1;
  Block: 0..BLOCK_COUNT-1;
  Lookup: 0..LOOKUP_COUNT-1;

  -- Updates of a chunk accepted since the image was made, saturating
  Age: 0..AGE_LIMIT;

  Mode: enum { DISABLED, INITIALIZING, READY };

  Pointer: record
    valid: boolean;
    base: Block;
  end;

  Image: record
    chunk: Chunk;
    age: Age;
  end;

  Update: record
    chunk: Chunk;
    block: Block;
    age: Age;
    old: Pointer;
  end;

  Swap: record
    chunk: Chunk;
    old: Pointer;
  end;

  PendingSwap: record
    chunk: Chunk;
    holders: array [Lookup] of boolean;
  end;

  LookupSlot: record
    busy: boolean;
    block: Block;
    clobbered: boolean;
  end;

var
  -- Engine
  mode: Mode;
  recovering: boolean;
  invalidated: 0..CHUNK_COUNT;
  pointer_ram: array [Chunk] of Pointer;
  pool: array [Block] of boolean;
  updates: array [0..UPDATE_DEPTH-1] of Update;
  update_count: 0..UPDATE_DEPTH;
  swaps: array [0..SWAP_DEPTH-1] of Swap;
  swap_count: 0..SWAP_DEPTH;

  -- Lookup pipeline
  table: array [Chunk] of Pointer;
  pending: array [0..PENDING_DEPTH-1] of PendingSwap;
  pending_count: 0..PENDING_DEPTH;
  lookups: array [Lookup] of LookupSlot;

  -- Checker state
  images: array [Block] of Image;
  published_age: array [Chunk] of Age;

function Older(age: Age): Age;
begin
  if age = AGE_LIMIT then
    return AGE_LIMIT;
  end;
  return age + 1;
end;

function Names(pointer: Pointer; block: Block): boolean;
begin
  return pointer.valid & pointer.base = block;
end;

function Live(block: Block): boolean;
begin
  for c: Chunk do
    if Names(table[c], block) then
      return true;
    end;
  end;
  for l: Lookup do
    if lookups[l].busy & lookups[l].block = block then
      return true;
    end;
  end;
  for i: 0..UPDATE_DEPTH-1 do
    if i < update_count & updates[i].block = block then
      return true;
    end;
  end;
  return false;
end;

procedure FreeBlock(block: Block);
begin
  assert !pool[block] "no block is in the free pool twice";
  pool[block] := true;
  undefine images[block];
end;

procedure PopSwap();
begin
  for i: 0..SWAP_DEPTH-2 do
    swaps[i] := swaps[i+1];
  end;
  undefine swaps[SWAP_DEPTH-1];
  swap_count := swap_count - 1;
end;

procedure PopPending();
begin
  for i: 0..PENDING_DEPTH-2 do
    pending[i] := pending[i+1];
  end;
  undefine pending[PENDING_DEPTH-1];
  pending_count := pending_count - 1;
end;

procedure PushSwap(chunk: Chunk; old: Pointer);
begin
  swaps[swap_count].chunk := chunk;
  swaps[swap_count].old := old;
  swap_count := swap_count + 1;

  -- Record every lookup that may still hold the old pointer
  assert pending_count < PENDING_DEPTH "lookup side holds at most PENDING_DEPTH swaps";
  pending[pending_count].chunk := chunk;
  for l: Lookup do
    pending[pending_count].holders[l] := lookups[l].busy;
  end;
  pending_count := pending_count + 1;
end;

procedure RetireAll();
begin
  -- Leak every old block, since any of these swaps may still be acknowledged late
  undefine swaps;
  swap_count := 0;
  recovering := !(RESUME_AT_ONCE & mode = READY);
end;

procedure ReceiveAck(chunk: Chunk);
var old: Pointer;
begin
  if mode = DISABLED | recovering then
    return;
  end;
  if swap_count = 0 | swaps[0].chunk != chunk then
    RetireAll();
    return;
  end;
  old := swaps[0].old;
  PopSwap();
  if old.valid then
    FreeBlock(old.base);
  end;
end;

procedure ClearEngine();
begin
  recovering := false;
  undefine invalidated;
  undefine pointer_ram;
  for b: Block do
    pool[b] := false;
  end;
  undefine updates;
  update_count := 0;
  undefine swaps;
  swap_count := 0;
end;

startstate "power-up with live lookup tables"
begin
  mode := DISABLED;
  ClearEngine();

  -- Give the lookup side a table from before the reset
  undefine images;
  for c: Chunk do
    table[c].valid := true;
    table[c].base := c;
    images[c].chunk := c;
    images[c].age := 0;
    published_age[c] := 0;
  end;
  undefine pending;
  pending_count := 0;
  for l: Lookup do
    lookups[l].busy := false;
    undefine lookups[l].block;
    undefine lookups[l].clobbered;
  end;
end;

-- Engine

rule "core reset"
  mode != DISABLED
==>
begin
  mode := DISABLED;
  ClearEngine();
end;

rule "start initialization"
  mode = DISABLED
  | (mode = READY & !recovering & update_count = 0 & swap_count = 0)
==>
begin
  ClearEngine();
  mode := INITIALIZING;
  invalidated := 0;

  -- Ignore acknowledges of swaps sent before a reset
  recovering := !INIT_WITHOUT_QUIET;
end;

rule "invalidate chunk"
  mode = INITIALIZING & !recovering
  & invalidated < CHUNK_COUNT & swap_count < SWAP_DEPTH
==>
var chunk: Chunk;
    none: Pointer;
begin
  chunk := invalidated;
  none.valid := false;
  undefine none.base;
  pointer_ram[chunk] := none;
  table[chunk] := none;
  published_age[chunk] := 0;
  PushSwap(chunk, none);
  invalidated := invalidated + 1;
end;

rule "build pool"
  mode = INITIALIZING & invalidated = CHUNK_COUNT
  & (INIT_WITHOUT_WAIT | swap_count = 0)
  & (POOL_BUILD_IN_RECOVERY | !recovering)
==>
begin
  for b: Block do
    pool[b] := true;
  end;
  undefine images;
  undefine invalidated;
  mode := READY;
end;

ruleset chunk: Chunk; block: Block do
  rule "accept update"
    mode = READY & update_count < UPDATE_DEPTH & pool[block]
  ==>
  begin
    assert !Live(block) "no block is allocated while live";
    pool[block] := false;

    -- Age every image of the chunk
    for b: Block do
      if !isundefined(images[b].chunk) & images[b].chunk = chunk then
        images[b].age := Older(images[b].age);
      end;
    end;
    for i: 0..UPDATE_DEPTH-1 do
      if i < update_count & updates[i].chunk = chunk then
        updates[i].age := Older(updates[i].age);
      end;
    end;
    published_age[chunk] := Older(published_age[chunk]);

    -- Write the image to the new block
    images[block].chunk := chunk;
    images[block].age := 0;
    for l: Lookup do
      if lookups[l].busy & lookups[l].block = block then
        lookups[l].clobbered := true;
      end;
    end;

    updates[update_count].chunk := chunk;
    updates[update_count].block := block;
    updates[update_count].age := 0;
    if OLD_BLOCK_AT_ACCEPT then
      updates[update_count].old := pointer_ram[chunk];
    else
      undefine updates[update_count].old;
    end;
    update_count := update_count + 1;
  end;
end;

rule "swap beat"
  mode = READY & !recovering & update_count > 0 & swap_count < SWAP_DEPTH
==>
var update: Update;
    old: Pointer;
begin
  update := updates[0];
  for i: 0..UPDATE_DEPTH-2 do
    updates[i] := updates[i+1];
  end;
  undefine updates[UPDATE_DEPTH-1];
  update_count := update_count - 1;

  assert published_age[update.chunk] = Older(update.age)
    "swaps of a chunk are published in acceptance order";

  -- Read the old lane just before writing the new one
  if OLD_BLOCK_AT_ACCEPT then
    old := update.old;
  else
    old := pointer_ram[update.chunk];
  end;
  pointer_ram[update.chunk].valid := true;
  pointer_ram[update.chunk].base := update.block;
  table[update.chunk] := pointer_ram[update.chunk];
  published_age[update.chunk] := update.age;
  PushSwap(update.chunk, old);
end;

rule "acknowledge timeout"
  FAULTS & mode != DISABLED & !recovering & swap_count > 0
==>
begin
  RetireAll();
end;

rule "recovery ends"
  recovering & pending_count = 0
==>
begin
  recovering := false;
end;

-- Lookup pipeline

ruleset lookup: Lookup; chunk: Chunk do
  rule "lookup reads pointer"
    !lookups[lookup].busy & table[chunk].valid
  ==>
  var block: Block;
  begin
    block := table[chunk].base;
    assert !isundefined(images[block].chunk)
      & images[block].chunk = chunk
      & images[block].age = published_age[chunk]
      "a published block holds the chunk's newest swapped image";
    lookups[lookup].busy := true;
    lookups[lookup].block := block;
    lookups[lookup].clobbered := false;
  end;
end;

ruleset lookup: Lookup do
  rule "lookup reads block"
    lookups[lookup].busy
  ==>
  begin
    assert !lookups[lookup].clobbered "a lookup reads the image whose pointer it followed";
    for i: 0..PENDING_DEPTH-1 do
      if i < pending_count then
        pending[i].holders[lookup] := false;
      end;
    end;
    lookups[lookup].busy := false;
    undefine lookups[lookup].block;
    undefine lookups[lookup].clobbered;
  end;
end;

rule "acknowledge"
  pending_count > 0 & forall l: Lookup do !pending[0].holders[l] end
==>
var chunk: Chunk;
begin
  chunk := pending[0].chunk;
  PopPending();
  ReceiveAck(chunk);
end;

-- Faults of the lookup side

rule "acknowledge lost"
  FAULTS & pending_count > 0 & forall l: Lookup do !pending[0].holders[l] end
==>
begin
  PopPending();
end;

ruleset chunk: Chunk do
  rule "acknowledge with wrong chunk"
    FAULTS & pending_count > 0 & forall l: Lookup do !pending[0].holders[l] end
    & pending[0].chunk != chunk
  ==>
  begin
    PopPending();
    ReceiveAck(chunk);
  end;
end;

-- An extra acknowledge that names the oldest swap's chunk cannot be told from
-- the real one, so only the detectable kinds are injected
ruleset chunk: Chunk do
  rule "extra acknowledge"
    FAULTS & mode != DISABLED & !recovering
    & (EXTRA_ACK_MATCHING | swap_count = 0 | swaps[0].chunk != chunk)
  ==>
  begin
    ReceiveAck(chunk);
  end;
end;

-- Properties

invariant "the free pool holds no live block"
  forall b: Block do pool[b] -> !Live(b) end;

invariant "engine and lookup pointer tables agree"
  mode != READY
  | forall c: Chunk do
      pointer_ram[c].valid = table[c].valid
      & (!table[c].valid | pointer_ram[c].base = table[c].base)
    end;

cover "an acknowledge waits for a lookup"
  pending_count > 0 & exists l: Lookup do pending[0].holders[l] end;

cover "two updates of one chunk wait to swap"
  update_count = 2 & updates[0].chunk = updates[1].chunk;

cover "the pool is empty while swaps are outstanding"
  mode = READY & swap_count > 0 & forall b: Block do !pool[b] end;

cover "recovery runs while a lookup holds a leaked block"
  mode = READY & recovering
  & exists l: Lookup do
      lookups[l].busy & forall c: Chunk do !Names(table[c], lookups[l].block) end
    end;

liveness "the engine can drain and be ready"
  mode = READY & !recovering & update_count = 0 & swap_count = 0 & pending_count = 0;
