// Rebuild engine testbench

`timescale 1ns / 1ps

interface rebuild_engine_pins;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [63:0] upd_data = '0;
  logic swap_ack = 1'b0;
  logic [9:0] swap_ack_chunk = '0;
  logic status_busy;
  logic status_error;
  logic tw_valid;
  logic tw_ready = 1'b0;
  logic [1:0] tw_kind;
  logic [1:0] tw_mask;
  logic [15:0] tw_addr;
  logic [255:0] tw_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Clocks
  //
  // Generate the clocks here rather than in the bench class. When the source
  // of a gated clock is written from a class through a virtual interface, the
  // simulator gives the registers behind the clock gate no edge.
  real core_low_ns = 0.455;
  real core_high_ns = 0.454;
  real cfg_half_ns = 2.5;
  real cfg_phase_ns = 0.0;
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    fork
      forever begin
        #(core_low_ns);
        clk_core = 1'b1;
        #(core_high_ns);
        clk_core = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_half_ns);
          clk_cfg = ~clk_cfg;
        end
      end
    join
  end

  // Outputs as the design drives them
  logic upd_ready_pin;
  logic status_busy_pin;
  logic status_error_pin;
  logic tw_valid_pin;
  logic [1:0] tw_kind_pin;
  logic [1:0] tw_mask_pin;
  logic [15:0] tw_addr_pin;
  logic [255:0] tw_data_pin;
  logic cfg_ack_pin;
  logic [31:0] cfg_rdata_pin;

  // Sample the outputs between rising edges, so that a check made at a rising
  // edge sees the value that this edge samples and never races the update
  always @(negedge clk_core) begin
    upd_ready = upd_ready_pin;
    status_busy = status_busy_pin;
    status_error = status_error_pin;
    tw_valid = tw_valid_pin;
    tw_kind = tw_kind_pin;
    tw_mask = tw_mask_pin;
    tw_addr = tw_addr_pin;
    tw_data = tw_data_pin;
  end

  always @(negedge clk_cfg) begin
    cfg_ack = cfg_ack_pin;
    cfg_rdata = cfg_rdata_pin;
  end
endinterface

import rebuild_model_pkg::*;

class rebuild_bench;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERROR = 16'h000C;
  localparam logic [15:0] REG_RUN_BASE = 16'h0010;
  localparam logic [15:0] REG_BITMAP_BASE = 16'h0014;
  localparam logic [15:0] REG_POINTER_BASE = 16'h0018;
  localparam logic [15:0] REG_POOL_BLOCKS = 16'h001C;
  localparam logic [15:0] REG_ACK_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_ACK_QUIET = 16'h0024;
  localparam logic [15:0] REG_COUNTERS = 16'h0040;
  localparam logic [15:0] REG_LINK_ACCESSES = 16'h005C;
  localparam logic [15:0] REG_FREE_WORDS = 16'h0060;

  localparam logic [31:0] ID_VALUE = 32'h5242_0001;

  localparam int STATUS_READY = 0;
  localparam int STATUS_INIT_ACTIVE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_RECOVERY = 3;

  localparam int ERROR_BAD_COMMAND = 0;
  localparam int ERROR_POOL_EXHAUSTED = 1;
  localparam int ERROR_ACK_TIMEOUT = 2;
  localparam int ERROR_ACK_MISMATCH = 3;
  localparam int ERROR_ACK_EXTRA = 4;
  localparam int ERROR_INIT_REJECTED = 5;

  // Counters from 0x0040, one word apart
  localparam int COUNT_UPDATES = 0;
  localparam int COUNT_SWAPS = 1;
  localparam int COUNT_ACKS = 2;
  localparam int COUNT_BAD = 3;
  localparam int COUNT_EXHAUSTED = 4;
  localparam int COUNT_ACK_ERRORS = 5;
  localparam int COUNT_LEAKED = 6;
  localparam int COUNTERS = 7;

  localparam real RESET_NS = 20.0;
  localparam int CORE_RESET_EDGES = 4;
  localparam int CFG_RESET_EDGES = 3;
  localparam int SWAP_LIMIT = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  virtual rebuild_engine_pins vif;

  function new(virtual rebuild_engine_pins pins);
    vif = pins;
  endfunction

  // Run settings
  string test_name = "";
  int seed = 1;
  int max_errors = 5;
  bit debug = 0;
  int error_count = 0;
  real core_period_ns = 0.909;
  real cfg_period_ns = 4.97;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Reporting
  string case_name = "";
  string case_first_failure = "";

  function automatic string run_label();
    return (case_name == "") ? test_name : {test_name, "/", case_name};
  endfunction

  function automatic void note(string message);
    $display("[%10.3f ns] %s: %s", $realtime, run_label(), message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (case_first_failure == "")
      case_first_failure = message;
    $display("[%10.3f ns] BENCH FAIL %s: %s", $realtime, run_label(), message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  // Random source (xorshift, seeded from +seed and the test name)
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    if (high <= low)
      return low;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Bench state

  longint cycle = 0;
  longint cfg_cycle = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit core_alive = 0;
  bit cfg_alive = 0;

  // Engine state as the bench predicts it
  typedef enum int {ENGINE_DISABLED, ENGINE_INITIALIZING, ENGINE_READY} engine_state_t;
  engine_state_t engine_state = ENGINE_DISABLED;
  bit init_expected = 0;
  int init_next_chunk = 0;
  longint ready_cycle = 0;
  longint error_cycle = -1;
  longint recovery_start = -1;
  longint recovery_end = -1;
  int pool_words = 0;

  // Register values that the bench expects
  logic [15:0] run_base = '0;
  logic [15:0] bitmap_base = '0;
  logic [15:0] pointer_base = '0;
  int pool_blocks_register = 32;

  // Base register written while busy, by beat kind. The bench sees the
  // write reach the core only somewhere between its request and its
  // acknowledge, so a beat may take either value while the cycle whose base
  // it used lies in that window.
  typedef enum int {BASE_RUN, BASE_BITMAP, BASE_POINTER} base_kind_t;
  logic [15:0] base_before [3];
  logic [15:0] base_older [3];
  longint base_older_ack [3] = '{NEVER, NEVER, NEVER};
  longint base_change_start [3] = '{NEVER, NEVER, NEVER};
  longint base_change_end [3] = '{NEVER, NEVER, NEVER};
  longint base_change_ack [3] = '{NEVER, NEVER, NEVER};
  longint cfg_ack_core_cycle = 0;
  int base_write_kind = -1;
  bit base_new_seen [3];
  int base_beats_old [3];
  int base_beats_new [3];
  int ack_timeout = 16'h0400;
  int ack_quiet = 16'h0800;
  logic [31:0] expected_count [COUNTERS];
  logic [5:0] expected_error = '0;
  longint error_deadline = NEVER;
  longint error_clear_cycle = 0;
  bit error_write_open = 0;

  // Tables moved with the update stream stopped. Every image accepted
  // before the move must use the old value of all three bases, and every
  // image accepted after it the new ones.
  bit move_checking = 0;
  logic [15:0] move_old [3];
  logic [15:0] move_new [3];
  longint move_cycle = NEVER;
  bit [2:0] image_old_kinds = '0;
  bit [2:0] image_new_kinds = '0;
  longint swap_accepted_cycle = -1;
  int moved_images_old = 0;
  int moved_images_new = 0;

  // Lookup-side tables, addressed without their bases
  logic [15:0] shadow_pointer [CHUNKS];
  bitmap_t shadow_bitmap [POOL_WORDS];
  logic [127:0] shadow_pool [POOL_WORDS];
  int word_refs [POOL_WORDS];
  int leaked_words = 0;

  // Lookups held on a block by the lookup-side model
  logic [15:0] held_lookups [$];

  // Swaps, kept for the whole run
  typedef struct {
    int chunk;
    logic [15:0] old_lane;
    logic [15:0] new_lane;
    bit init;
    longint cycle;
    bit leaked;
    bit protected_old;
  } swap_record_t;
  swap_record_t swap_log [$];
  int engine_swaps [$];

  // Acknowledges of the lookup side
  typedef struct {
    int id;
    longint due;
  } ack_item_t;
  ack_item_t ack_queue [$];
  int ack_delay_min = 1;
  int ack_delay_max = 1;
  bit ack_hold = 0;
  int ack_allow = 0;
  int ack_drop_count = 0;
  bit ack_corrupt_next = 0;
  int ack_block_chunk = -1;
  bit extra_ack_request = 0;
  int extra_ack_chunk = 0;
  longint extra_ack_edge = NEVER;
  int ack_sent_id = -1;
  longint last_ack_due = 0;

  // Update driver
  typedef struct {
    logic [63:0] data;
    int gap;
  } update_item_t;
  update_item_t update_items [$];
  bit presenting = 0;
  logic [63:0] presented = '0;

  // Table-write bus driver and monitor
  int ready_percent = 100;
  longint ready_low_until = 0;
  bit stall_after_first_run = 0;
  longint stall_seen_cycle = -1;
  int ready_low_after_accept = 0;
  longint last_accept_cycle = 0;
  longint last_swap_cycle = 0;
  bit offer_open = 0;
  longint offer_start = 0;
  logic [1:0] offer_kind = '0;
  logic [1:0] offer_mask = '0;
  logic [15:0] offer_addr = '0;
  logic [255:0] offer_data = '0;
  int beats_seen = 0;
  bit sequence_active = 0;
  int sequence_base = 0;
  int sequence_next = 0;
  int sequence_words = 0;
  bit sequence_short = 0;
  bit sequence_bitmap = 0;
  longint last_update_beat_cycle = -1;
  longint previous_offer_start = -1;
  longint previous_take_cycle = -1;
  longint previous_swap_take_cycle = -1;
  logic [1:0] previous_take_kind = '0;
  longint last_bitmap_start = -1;
  int held_swap_allowances = 0;
  int early_base_samples = 0;
  int window_old_after_ack = 0;
  logic [15:0] image_run_base = '0;
  longint image_first_start = 0;

  // Beat stepping: every offered beat is let through alone, except one swap
  // beat of a chosen chunk, which is held until a chosen edge
  bit ready_stepping = 0;
  int hold_swap_chunk = -1;
  int hold_swap_skip = 0;
  bit hold_bitmap_next = 0;
  longint hold_seen_cycle = -1;
  longint hold_release_edge = NEVER;
  longint step_start = 0;

  // Acknowledges sent on a chosen edge
  int timed_ack_ids [$];
  longint timed_ack_edges [$];

  // A CONTROL.INIT write whose outcome the bench learns from the ports
  bit init_optional = 0;
  longint init_write_start = NEVER;

  // Scoreboard
  typedef struct {
    command_t command;
    longint accepted;
  } pending_t;
  pending_t pending_updates [$];
  bit drops_allowed = 0;
  route_model committed;
  route_model predicted;
  int swaps_checked = 0;
  int rebuilds_seen = 0;
  int previous_update_swap = -1;
  bit previous_pool_short = 0;
  longint busy_low_cycle = 0;
  int updates_dropped = 0;
  longint latency_max = 0;
  bit record_acceptances = 0;
  longint acceptance_cycles [$];
  real acceptance_times [$];

  // Control port host
  bit cfg_open = 0;
  logic cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_before = '0;

  // Live blocks of the lookup side

  function automatic int lane_size(logic [15:0] lane);
    return 1 << int'(lane[14:12]);
  endfunction

  function automatic void reference_block(logic [15:0] lane, int delta);
    int base;
    if (!lane[15] || lane[14:12] > 3'(MAX_ORDER))
      return;
    base = int'(lane[9:0]);
    for (int w = base; w < base + lane_size(lane) && w < POOL_WORDS; w++)
      word_refs[w] += delta;
  endfunction

  function automatic void release_old_block(int id);
    if (swap_log[id].protected_old) begin
      reference_block(swap_log[id].old_lane, -1);
      swap_log[id].protected_old = 0;
    end
  endfunction

  // Drop every leak protection, because a new pool is built
  function automatic void release_leaks();
    for (int id = 0; id < swap_log.size(); id++)
      release_old_block(id);
    leaked_words = 0;
  endfunction

  // A lookup that has read a chunk's pointer and will read its block later
  function automatic int hold_lookup(int chunk);
    held_lookups.push_back(shadow_pointer[chunk]);
    reference_block(shadow_pointer[chunk], 1);
    note($sformatf("lookup holds chunk %0d's block (lane %h)", chunk, shadow_pointer[chunk]));
    return held_lookups.size() - 1;
  endfunction

  function automatic void end_lookup(int id);
    reference_block(held_lookups[id], -1);
    held_lookups[id] = '0;
  endfunction

  function automatic int expected_free_words();
    int held;
    held = leaked_words;
    for (int c = 0; c < CHUNKS; c++)
      if (shadow_pointer[c][15])
        held += lane_size(shadow_pointer[c]);
    return pool_words - held;
  endfunction

  // Old blocks of outstanding swaps stay out of FREE_WORDS until their acknowledge
  function automatic int free_words_with_swaps();
    int held;
    held = 0;
    foreach (engine_swaps[i])
      if (!swap_log[engine_swaps[i]].init && swap_log[engine_swaps[i]].old_lane[15])
        held += lane_size(swap_log[engine_swaps[i]].old_lane);
    return expected_free_words() - held;
  endfunction

  // Chunk checks

  function automatic image_t gather_runs(int base, int run_count);
    image_t runs;
    runs = '0;
    for (int i = 0; i < run_count; i++)
      runs[i] = shadow_pool[(base + i / 8) % POOL_WORDS][16 * (i % 8) +: 16];
    return runs;
  endfunction

  function automatic void compare_image(int chunk, image_t expected_image, logic [15:0] lane, string when);
    int base;
    int run_count;
    bitmap_t bitmap;
    image_t runs;
    image_t seen;
    encoding_t encoding;
    int mismatches;
    string detail;
    base = int'(lane[9:0]);
    bitmap = shadow_bitmap[base];
    run_count = $countones(bitmap);
    runs = gather_runs(base, run_count);
    seen = decode(bitmap, runs);
    encoding = encode(expected_image);
    mismatches = 0;
    detail = "";
    if (!bitmap[0])
      fail($sformatf("%s chunk %0d: bitmap bit 0 is clear at base %0d", when, chunk, base));
    for (int s = 0; s < SLOTS; s++) begin
      if (seen[s] !== expected_image[s]) begin
        if (mismatches < 4)
          detail = {detail, $sformatf(" slot %0d read %04h expected %04h;", s, seen[s], expected_image[s])};
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s chunk %0d: %0d slots differ from the model (%0d runs seen, %0d expected):%s",
                     when, chunk, mismatches, run_count, encoding.run_count, detail));
    else if (bitmap !== encoding.bitmap)
      fail($sformatf("%s chunk %0d: image is not canonical (%0d runs seen, %0d expected)",
                     when, chunk, run_count, encoding.run_count));
  endfunction

  // Decode every chunk from the lookup-side tables
  function automatic void verify_all_chunks();
    for (int c = 0; c < CHUNKS; c++) begin
      if (committed.valid[c] != shadow_pointer[c][15])
        fail($sformatf("chunk %0d: pointer valid is %0d, model says %0d", c, shadow_pointer[c][15], committed.valid[c]));
      else if (committed.valid[c])
        compare_image(c, committed.image[c], shadow_pointer[c], "idle check");
    end
  endfunction

  // Engine view of acknowledges and errors

  function automatic bit recovering();
    return recovery_start >= 0 && cycle <= recovery_end;
  endfunction

  // Acknowledge and INIT errors are timed by the bench, command errors only at idle
  function automatic void set_error(int index, string why, bit timed = 1);
    if (timed && cycle + SETTLE_CYCLES < error_deadline)
      error_deadline = cycle + SETTLE_CYCLES;
    expected_error[index] = 1'b1;
    if (why != "")
      note(why);
  endfunction

  // The error cycle is that of the acknowledge that raises it, or T +
  // ACK_TIMEOUT for a timeout. Recovery starts in the next cycle, the first
  // whose acknowledge falls into it, and lasts ACK_QUIET cycles more.
  function automatic void acknowledge_error(int index, string why, longint error_at);
    int leaked;
    set_error(index, why);
    expected_count[COUNT_ACK_ERRORS]++;
    leaked = 0;
    foreach (engine_swaps[i]) begin
      int id = engine_swaps[i];
      swap_log[id].leaked = 1;
      if (!swap_log[id].init && swap_log[id].old_lane[15]) begin
        expected_count[COUNT_LEAKED]++;
        leaked_words += lane_size(swap_log[id].old_lane);
        leaked++;
      end
    end
    engine_swaps.delete();
    error_cycle = error_at;
    recovery_start = error_at + 1;
    recovery_end = recovery_start + ack_quiet;
    note($sformatf("recovery expected from cycle %0d to %0d, %0d blocks leaked", recovery_start, recovery_end, leaked));
  endfunction

  function automatic void engine_acknowledge(logic [9:0] chunk);
    int id;
    if (engine_state == ENGINE_DISABLED || recovering())
      return;

    // Initialization ignores acknowledges until its first swap, after ACK_QUIET cycles
    if (init_expected && init_next_chunk == 0)
      return;
    if (engine_swaps.size() == 0) begin
      acknowledge_error(ERROR_ACK_EXTRA, $sformatf("acknowledge of chunk %0d with no swap outstanding", chunk), cycle);
      return;
    end
    id = engine_swaps[0];
    if (swap_log[id].chunk != int'(chunk)) begin
      acknowledge_error(ERROR_ACK_MISMATCH, $sformatf("acknowledge of chunk %0d for a swap of chunk %0d",
                                                      chunk, swap_log[id].chunk), cycle);
      return;
    end
    void'(engine_swaps.pop_front());
    if (!swap_log[id].init)
      expected_count[COUNT_ACKS]++;
  endfunction

  // A swap that has waited ACK_TIMEOUT + 1 cycles times out even when its
  // acknowledge comes on that edge, because it has then waited more than
  // ACK_TIMEOUT cycles
  function automatic void check_timeout();
    int id;
    if (engine_state == ENGINE_DISABLED || recovering() || ack_timeout == 0 || engine_swaps.size() == 0)
      return;
    id = engine_swaps[0];
    if (ack_overdue(cycle - swap_log[id].cycle, ack_timeout))
      acknowledge_error(ERROR_ACK_TIMEOUT, $sformatf("swap of chunk %0d from cycle %0d timed out",
                                                     swap_log[id].chunk, swap_log[id].cycle), cycle - 1);
  endfunction

  function automatic void schedule_ack(int id);
    ack_item_t item;
    item.id = id;
    item.due = cycle + random_range(ack_delay_min, ack_delay_max);
    if (item.due <= last_ack_due)
      item.due = last_ack_due + 1;
    last_ack_due = item.due;
    ack_queue.push_back(item);
  endfunction

  function automatic int record_swap(int chunk, logic [15:0] lane, bit init);
    swap_record_t record;
    record.chunk = chunk;
    record.old_lane = shadow_pointer[chunk];
    record.new_lane = lane;
    record.init = init;
    record.cycle = cycle;
    record.leaked = 0;
    record.protected_old = shadow_pointer[chunk][15];
    swap_log.push_back(record);
    shadow_pointer[chunk] = lane;
    reference_block(lane, 1);

    // Retire a swap beat taken in the cycle of an acknowledge error or during
    // recovery at once, and leak its old block. Recovery then lasts at least
    // ACK_QUIET + 1 cycles past the transfer, so that the acknowledge of that
    // beat falls inside it and is ignored. A beat first shown in recovery is
    // a fault, and is kept outstanding to follow the engine after it.
    if (recovery_start >= 0 && offer_start >= recovery_start && cycle > recovery_start + 2 && cycle < recovery_end - 2)
      fail($sformatf("swap beat of chunk %0d during recovery (cycles %0d to %0d)", chunk, recovery_start, recovery_end));
    else if (recovery_start >= 0 && cycle >= error_cycle && cycle <= recovery_end) begin
      swap_log[$].leaked = 1;
      if (!init && record.old_lane[15]) begin
        expected_count[COUNT_LEAKED]++;
        leaked_words += lane_size(record.old_lane);
      end
      if (cycle + longint'(ack_quiet) + 1 > recovery_end)
        recovery_end = cycle + longint'(ack_quiet) + 1;
      note($sformatf("swap beat of chunk %0d shown at cycle %0d and taken at cycle %0d in recovery is retired, recovery lasts to cycle %0d",
                     chunk, offer_start, cycle, recovery_end));
      return swap_log.size() - 1;
    end

    engine_swaps.push_back(swap_log.size() - 1);
    if (engine_swaps.size() > SWAP_LIMIT)
      fail($sformatf("%0d swaps outstanding, the limit is %0d", engine_swaps.size(), SWAP_LIMIT));
    schedule_ack(swap_log.size() - 1);
    return swap_log.size() - 1;
  endfunction

  // Table-write beats

  function automatic void write_run_word(int word, logic [127:0] data);
    if (word >= pool_words) begin
      fail($sformatf("run word %0d lies outside the pool of %0d words", word, pool_words));
      return;
    end
    if (word_refs[word] > 0)
      fail($sformatf("run word %0d written while its block is live", word));
    shadow_pool[word] = data;
    sequence_words++;
  endfunction

  function automatic string base_name(base_kind_t kind);
    case (kind)
      BASE_RUN: return "RUN_BASE";
      BASE_BITMAP: return "BITMAP_BASE";
      default: return "POINTER_BASE";
    endcase
  endfunction

  function automatic logic [15:0] current_base(base_kind_t kind);
    case (kind)
      BASE_RUN: return run_base;
      BASE_BITMAP: return bitmap_base;
      default: return pointer_base;
    endcase
  endfunction

  // Earliest cycle whose base a bitmap beat or the first run beat of an
  // image may use. A beat shown right after the one before it was taken may
  // have waited behind it in the output buffer, and then took its base while
  // that beat was shown. One cycle of margin.
  bit held_swap_allowance = 0;

  function automatic longint earliest_base_cycle();
    held_swap_allowance = 0;
    if (offer_start != previous_take_cycle + 1)
      return offer_start - 3;

    // A beat behind a swap that recovery held in the buffer was chosen
    // while the swap waited, up to ACK_QUIET cycles before it is shown
    if (previous_take_kind == 2'd2 && recovery_start >= 0
        && previous_offer_start >= recovery_end - 2 && previous_offer_start <= recovery_end + 8) begin
      held_swap_allowance = 1;
      held_swap_allowances++;
      return offer_start - 3 - longint'(ack_quiet);
    end
    return previous_offer_start - 3;
  endfunction

  // Whether a beat's address was formed from the new base. The two values
  // differ in bit 15, so only one of them names an index within the limit.
  function automatic bit uses_new_base(base_kind_t kind, int limit);
    if (base_change_start[kind] == NEVER)
      return 1;
    return !(int'(16'(vif.tw_addr - base_before[kind])) < limit && int'(16'(vif.tw_addr - current_base(kind))) >= limit);
  endfunction

  function automatic logic [15:0] base_value(base_kind_t kind, bit new_value);
    return (new_value || base_change_start[kind] == NEVER) ? current_base(kind) : base_before[kind];
  endfunction

  // Judge the base that a beat used against the write. A beat may use the
  // old value only while the earliest cycle whose base it may have taken
  // lies before the write's acknowledge.
  function automatic void judge_base(base_kind_t kind, bit new_value, longint earliest, string late_reason);
    if (base_change_start[kind] == NEVER)
      return;
    if (!new_value) begin
      if (base_new_seen[kind])
        fail($sformatf("beat at cycle %0d went back to the old %s after the new one", offer_start, base_name(kind)));
      else if (earliest > base_change_ack[kind])
        fail($sformatf("beat of kind %0d first presented at cycle %0d uses the old %s, although the write was acknowledged at cycle %0d%s",
                       vif.tw_kind, offer_start, base_name(kind), base_change_ack[kind], late_reason));
      base_beats_old[kind]++;
      return;
    end
    if (base_change_start[kind] >= NEVER - 16)
      fail($sformatf("beat first presented at cycle %0d uses the new %s before cfg_req rose", offer_start, base_name(kind)));
    else if (offer_start <= base_change_start[kind])
      fail($sformatf("beat first presented at cycle %0d uses the %s written from cycle %0d",
                     offer_start, base_name(kind), base_change_start[kind]));
    base_new_seen[kind] = 1;
    base_beats_new[kind]++;
  endfunction

  // A beat whose address names no index from the values around the write
  // can only use the value that the write before replaced
  function automatic bit outdated_base(base_kind_t kind, int limit, longint earliest);
    if (base_change_start[kind] == NEVER || int'(16'(vif.tw_addr - base_before[kind])) < limit
        || int'(16'(vif.tw_addr - current_base(kind))) < limit)
      return 0;
    if (base_older_ack[kind] != NEVER && int'(16'(vif.tw_addr - base_older[kind])) < limit && earliest > base_older_ack[kind])
      fail($sformatf("beat of kind %0d first presented at cycle %0d uses %s %h, which the write acknowledged at cycle %0d replaced, and may use no value from before cycle %0d",
                     vif.tw_kind, offer_start, base_name(kind), base_older[kind], base_older_ack[kind], earliest));
    else if (base_older_ack[kind] != NEVER && int'(16'(vif.tw_addr - base_older[kind])) < limit)
      fail($sformatf("setup: beat first presented at cycle %0d uses %s %h from before the previous write, which the bench cannot judge",
                     offer_start, base_name(kind), base_older[kind]));
    else
      fail($sformatf("beat of kind %0d first presented at cycle %0d has address %h, which names no index from %s %h or %h",
                     vif.tw_kind, offer_start, vif.tw_addr, base_name(kind), base_before[kind], current_base(kind)));
    return 1;
  endfunction

  // Index that a bitmap beat's or first run beat's address names
  function automatic int beat_index(base_kind_t kind, int limit);
    bit new_value;
    longint earliest;
    earliest = earliest_base_cycle();
    if (outdated_base(kind, limit, earliest))
      return int'(16'(vif.tw_addr - base_older[kind]));
    new_value = uses_new_base(kind, limit);
    judge_base(kind, new_value, earliest, "");
    if (held_swap_allowance && !new_value && base_change_start[kind] != NEVER && offer_start - 3 > base_change_ack[kind]) begin
      early_base_samples++;
      note($sformatf("beat first presented at cycle %0d behind the swap held in recovery uses the old %s, written by cycle %0d",
                     offer_start, base_name(kind), base_change_ack[kind]));
    end
    return int'(16'(vif.tw_addr - base_value(kind, new_value)));
  endfunction

  // A later run beat of an image must keep the RUN_BASE of the image's
  // first run beat, and is judged against that beat rather than the write.
  // Report each split of an image once.
  function automatic int later_run_index();
    bit new_value;
    new_value = uses_new_base(BASE_RUN, pool_words);
    if (base_change_start[BASE_RUN] != NEVER && base_value(BASE_RUN, new_value) != image_run_base) begin
      fail($sformatf("run beat first presented at cycle %0d uses RUN_BASE %h, the first run beat of its image at cycle %0d used %h",
                     offer_start, base_value(BASE_RUN, new_value), image_first_start, image_run_base));
      image_run_base = base_value(BASE_RUN, new_value);
    end
    judge_base(BASE_RUN, new_value, -1, "");
    return int'(16'(vif.tw_addr - base_value(BASE_RUN, new_value)));
  endfunction

  // A swap beat takes its base when the swap is offered, which comes after
  // the previous swap beat was taken and may lie long before the beat is shown
  function automatic int swap_index();
    bit new_value;
    string late_reason;
    late_reason = $sformatf(" and the swap beat before it was transferred at cycle %0d", previous_swap_take_cycle);
    if (outdated_base(BASE_POINTER, CHUNKS, previous_swap_take_cycle - 2))
      return int'(16'(vif.tw_addr - base_older[BASE_POINTER]));
    new_value = uses_new_base(BASE_POINTER, CHUNKS);
    judge_base(BASE_POINTER, new_value, previous_swap_take_cycle - 2, late_reason);
    if (!new_value && base_change_start[BASE_POINTER] != NEVER && offer_start > base_change_ack[BASE_POINTER])
      window_old_after_ack++;
    return int'(16'(vif.tw_addr - base_value(BASE_POINTER, new_value)));
  endfunction

  function automatic void run_beat();
    int word;
    if (sequence_active) begin
      word = later_run_index();
    end else begin
      word = beat_index(BASE_RUN, pool_words);
      image_run_base = base_value(BASE_RUN, uses_new_base(BASE_RUN, pool_words));
      image_first_start = offer_start;
      if (stall_after_first_run) begin
        stall_after_first_run = 0;
        stall_seen_cycle = cycle;
        ready_low_until = NEVER;
      end
    end
    if (engine_state != ENGINE_READY)
      fail("run beat while the engine is not ready");
    if (!sequence_active) begin
      sequence_active = 1;
      sequence_base = word;
      sequence_next = word;
      sequence_words = 0;
      sequence_short = 0;
      sequence_bitmap = 0;
    end
    if (sequence_bitmap)
      fail("run beat after the bitmap beat of its update");
    if (sequence_short)
      fail("run beat after a beat with one word");
    if (word != sequence_next)
      fail($sformatf("run beat at word %0d, expected word %0d", word, sequence_next));
    if (vif.tw_mask != 2'b11 && vif.tw_mask != 2'b01)
      fail($sformatf("run beat with tw_mask %b", vif.tw_mask));
    last_update_beat_cycle = cycle;
    write_run_word(word, vif.tw_data[127:0]);
    if (vif.tw_mask[1])
      write_run_word(word + 1, vif.tw_data[255:128]);
    else
      sequence_short = 1;
    sequence_next = word + 2;
  endfunction

  function automatic void bitmap_beat();
    int word;
    word = beat_index(BASE_BITMAP, pool_words);
    if (!sequence_active || sequence_bitmap)
      fail("bitmap beat without run beats before it");
    else if (word != sequence_base)
      fail($sformatf("bitmap beat for base %0d after run words from %0d", word, sequence_base));
    if (vif.tw_mask != 2'b00)
      fail($sformatf("bitmap beat with tw_mask %b", vif.tw_mask));
    if (word >= pool_words) begin
      fail($sformatf("bitmap base %0d lies outside the pool", word));
      return;
    end
    if (word_refs[word] > 0)
      fail($sformatf("bitmap written at base %0d while that word is live", word));
    shadow_bitmap[word] = vif.tw_data;
    sequence_bitmap = 1;
    last_bitmap_start = offer_start;
    last_update_beat_cycle = cycle;
  endfunction

  function automatic void initialization_swap(int chunk, logic [15:0] lane);
    if (!init_expected && init_optional)
      begin_optional_init();
    if (!init_expected) begin
      fail($sformatf("swap with an invalid lane for chunk %0d outside initialization", chunk));
      return;
    end
    if (sequence_active)
      fail("initialization swap inside an update's beats");
    if (lane != 16'h0000)
      fail($sformatf("initialization lane %h is not zero", lane));
    if (chunk != init_next_chunk)
      fail($sformatf("initialization swap of chunk %0d, expected chunk %0d", chunk, init_next_chunk));
    init_next_chunk = chunk + 1;
    previous_update_swap = -1;
    if (engine_state != ENGINE_INITIALIZING) begin
      engine_state = ENGINE_INITIALIZING;
      note("first initialization swap");
    end
    void'(record_swap(chunk, 16'h0000, 1));
  endfunction

  function automatic void update_swap(int chunk, logic [15:0] lane);
    int base;
    int order;
    int size;
    int run_count;
    bitmap_t bitmap;
    image_t runs;
    image_t expected_image;
    pending_t item;
    base = int'(lane[9:0]);
    order = int'(lane[14:12]);
    last_update_beat_cycle = cycle;
    if (engine_state != ENGINE_READY)
      fail($sformatf("swap of chunk %0d while the engine is not ready", chunk));
    if (!sequence_active || !sequence_bitmap) begin
      fail($sformatf("swap of chunk %0d without its run and bitmap beats", chunk));
      return;
    end
    if (lane[11:10] != 2'b00)
      fail($sformatf("swap lane %h has bits 11:10 set", lane));
    if (order > MAX_ORDER) begin
      fail($sformatf("swap lane %h has order %0d", lane, order));
      return;
    end
    size = 1 << order;
    if (base != sequence_base)
      fail($sformatf("swap names base %0d, run words started at %0d", base, sequence_base));
    if (base % size != 0)
      fail($sformatf("block at %0d of order %0d is not aligned", base, order));
    if (base + size > pool_words)
      fail($sformatf("block at %0d of order %0d runs past the pool of %0d words", base, order, pool_words));
    for (int w = base; w < base + size && w < POOL_WORDS; w++)
      if (word_refs[w] > 0) begin
        fail($sformatf("new block at %0d of order %0d overlaps live word %0d", base, order, w));
        break;
      end

    // Check the block's structure
    bitmap = shadow_bitmap[base];
    run_count = $countones(bitmap);
    runs = gather_runs(base, run_count);
    if (order != order_of_runs(run_count))
      fail($sformatf("chunk %0d: order %0d in the swap for %0d runs, exact order is %0d",
                     chunk, order, run_count, order_of_runs(run_count)));
    if (sequence_words != words_of_runs(run_count))
      fail($sformatf("chunk %0d: %0d run words written for %0d runs", chunk, sequence_words, run_count));
    if (run_count % 8 != 0)
      for (int i = run_count % 8; i < 8; i++)
        if (shadow_pool[(base + run_count / 8) % POOL_WORDS][16 * i +: 16] !== 16'h0000)
          fail($sformatf("chunk %0d: entry %0d of the last run word reads %h, not zero", chunk, i,
                         shadow_pool[(base + run_count / 8) % POOL_WORDS][16 * i +: 16]));

    // Take the rebuild that follows a reserve use, else match the oldest accepted update
    swap_accepted_cycle = -1;
    if (takes_rebuild(chunk, lane)) begin
      rebuild_swap(chunk, lane);
    end else begin
      while (pending_updates.size() > 0 && int'(pending_updates[0].command.chunk) != chunk) begin
        if (!drops_allowed) begin
          fail($sformatf("swap of chunk %0d, the oldest update in progress is on chunk %0d (accepted at cycle %0d)",
                         chunk, pending_updates[0].command.chunk, pending_updates[0].accepted));
          break;
        end
        record_drop(pending_updates.pop_front());
      end
      if (pending_updates.size() == 0 || int'(pending_updates[0].command.chunk) != chunk)
        fail($sformatf("swap of chunk %0d with no accepted update on it", chunk));
      else begin
        item = pending_updates.pop_front();
        swap_accepted_cycle = item.accepted;
        expected_image = committed.expected(item.command);
        compare_image(chunk, expected_image, lane, $sformatf("swap at cycle %0d", cycle));
        committed.commit(item.command);
        if (cycle - item.accepted > latency_max)
          latency_max = cycle - item.accepted;
      end
      previous_update_swap = swap_log.size();
      previous_pool_short = !free_region_outside(int'(lane[9:5]));
    end

    // Publish
    last_swap_cycle = cycle;
    void'(record_swap(chunk, lane, 0));
    expected_count[COUNT_SWAPS]++;
    swaps_checked++;
    sequence_active = 0;
  endfunction

  // Whether the block named by a lane holds exactly the canonical image given
  function automatic bit block_holds(logic [15:0] lane, image_t image);
    bitmap_t bitmap;
    image_t seen;
    bitmap = shadow_bitmap[int'(lane[9:0])];
    seen = decode(bitmap, gather_runs(int'(lane[9:0]), $countones(bitmap)));
    return bitmap == encode(image).bitmap && seen == image;
  endfunction

  // Whether a whole region of 32 words other than the one given is free
  function automatic bit free_region_outside(int region);
    bit free;
    for (int r = 0; r < pool_words / 32; r++) begin
      free = r != region;
      for (int w = 32 * r; w < 32 * r + 32 && free; w++)
        free = word_refs[w] == 0;
      if (free)
        return 1;
    end
    return 0;
  endfunction

  // A rebuild is the next swap after that of a reserve user on the same
  // chunk. The bench does not know which region is the reserve, but the
  // reserve is taken only when no other block serves, so a user leaves no
  // whole free region beside its own. An update on that chunk that leaves
  // the image unchanged still looks the same, and then the block tells them
  // apart: a rebuild always leaves the user's region.
  function automatic bit takes_rebuild(int chunk, logic [15:0] lane);
    swap_record_t user;
    bit chunk_pending;
    if (previous_update_swap < 0 || !previous_pool_short)
      return 0;
    user = swap_log[previous_update_swap];
    if (user.chunk != chunk || !rebuild_may_follow(user.old_lane))
      return 0;
    chunk_pending = 0;
    foreach (pending_updates[i])
      chunk_pending |= int'(pending_updates[i].command.chunk) == chunk;
    if (!chunk_pending)
      return 1;
    if (!block_holds(lane, committed.image[chunk]))
      return 0;
    if (int'(pending_updates[0].command.chunk) != chunk)
      return 1;
    if (committed.expected(pending_updates[0].command) != committed.image[chunk])
      return 1;
    return lane[9:5] != user.new_lane[9:5];
  endfunction

  function automatic void rebuild_swap(int chunk, logic [15:0] lane);
    swap_record_t user;
    user = swap_log[previous_update_swap];
    note($sformatf("rebuild of chunk %0d from lane %h to lane %h", chunk, user.new_lane, lane));
    compare_image(chunk, committed.image[chunk], lane, $sformatf("rebuild swap at cycle %0d", cycle));
    if (lane[9:5] == user.new_lane[9:5])
      fail($sformatf("rebuild of chunk %0d stays in the reserve region at word %0d", chunk, 32 * int'(user.new_lane[9:5])));
    if (busy_low_cycle >= user.cycle)
      fail($sformatf("status_busy was low at cycle %0d, between the reserve use of chunk %0d and its rebuild",
                     busy_low_cycle, chunk));
    rebuilds_seen++;
    previous_update_swap = -1;
  endfunction

  function automatic void swap_beat();
    int chunk;
    chunk = swap_index();
    if (vif.tw_mask != 2'b00)
      fail($sformatf("swap beat with tw_mask %b", vif.tw_mask));
    if (vif.tw_data[255:16] != '0)
      fail("swap beat with data above bit 15");
    if (chunk >= CHUNKS) begin
      fail($sformatf("swap address names chunk %0d", chunk));
      return;
    end
    if (vif.tw_data[15])
      update_swap(chunk, vif.tw_data[15:0]);
    else
      initialization_swap(chunk, vif.tw_data[15:0]);
  endfunction

  // Which of the two values around a table move a beat's address used
  function automatic void classify_moved_beat(base_kind_t kind, int limit);
    if (int'(16'(vif.tw_addr - move_old[kind])) < limit)
      image_old_kinds[kind] = 1'b1;
    else if (int'(16'(vif.tw_addr - move_new[kind])) < limit)
      image_new_kinds[kind] = 1'b1;
  endfunction

  function automatic string moved_kinds(bit [2:0] kinds);
    string names;
    names = "";
    for (int kind = 0; kind < 3; kind++)
      if (kinds[kind])
        names = {names, (names == "") ? "" : " ", base_name(base_kind_t'(kind))};
    return (names == "") ? "none" : names;
  endfunction

  function automatic void check_moved_image(int chunk);
    bit after;
    string side;
    if (swap_accepted_cycle < 0)
      return;
    after = swap_accepted_cycle > move_cycle;
    side = "before";
    if (after)
      side = "after";
    if (after ? (image_new_kinds != 3'b111 || image_old_kinds != 3'b000)
              : (image_old_kinds != 3'b111 || image_new_kinds != 3'b000))
      fail($sformatf("image of chunk %0d accepted at cycle %0d, %s the table move at cycle %0d, used old %s and new %s",
                     chunk, swap_accepted_cycle, side, move_cycle,
                     moved_kinds(image_old_kinds), moved_kinds(image_new_kinds)));
    else if (after)
      moved_images_new++;
    else
      moved_images_old++;
  endfunction

  function automatic void take_beat();
    beats_seen++;
    if (debug)
      note($sformatf("cycle %0d beat kind %0d mask %b addr %h data %h", cycle, vif.tw_kind, vif.tw_mask, vif.tw_addr, vif.tw_data));

    // Classify the image's bases around a table move
    if (move_checking) begin
      if (vif.tw_kind == 2'd0 && !sequence_active) begin
        image_old_kinds = '0;
        image_new_kinds = '0;
      end
      case (vif.tw_kind)
        2'd0: classify_moved_beat(BASE_RUN, pool_words);
        2'd1: classify_moved_beat(BASE_BITMAP, pool_words);
        2'd2: classify_moved_beat(BASE_POINTER, CHUNKS);
        default: ;
      endcase
    end

    case (vif.tw_kind)
      2'd0: run_beat();
      2'd1: bitmap_beat();
      2'd2: swap_beat();
      default: fail("tw_kind 3 on the table-write bus");
    endcase
    if (move_checking && vif.tw_kind == 2'd2 && vif.tw_data[15])
      check_moved_image(int'(16'(vif.tw_addr - base_value(BASE_POINTER, uses_new_base(BASE_POINTER, CHUNKS)))));
  endfunction

  // The first invalidation swap shows that a CONTROL.INIT write was carried
  // out. No beat of an update may lie between the write and that swap.
  function automatic void begin_optional_init();
    note($sformatf("initialization started by the CONTROL write from cycle %0d", init_write_start));
    if (last_update_beat_cycle >= init_write_start)
      fail($sformatf("INIT was carried out, but an update beat was transferred at cycle %0d, after the write began at cycle %0d",
                     last_update_beat_cycle, init_write_start));
    if (sequence_active)
      fail("INIT was carried out inside an update's beats");
    start_initialization(pool_blocks_register);
  endfunction

  // Updates

  function automatic void record_drop(pending_t item);
    updates_dropped++;
    expected_count[COUNT_EXHAUSTED]++;
    set_error(ERROR_POOL_EXHAUSTED, $sformatf("update on chunk %0d accepted at cycle %0d was dropped",
                                              item.command.chunk, item.accepted), 0);
  endfunction

  function automatic void take_update(logic [63:0] data);
    command_t command;
    pending_t item;
    command = command_t'(data);
    last_accept_cycle = cycle;
    end_idle_stretch();
    if (ready_low_after_accept > 0) begin
      ready_low_until = cycle + ready_low_after_accept;
      ready_low_after_accept = 0;
    end
    if (engine_state != ENGINE_READY || cycle <= ready_cycle)
      fail($sformatf("update on chunk %0d accepted while the engine is not ready", command.chunk));
    if (record_acceptances) begin
      acceptance_cycles.push_back(cycle);
      acceptance_times.push_back($realtime);
    end
    if (command_rejected(command)) begin
      expected_count[COUNT_BAD]++;
      set_error(ERROR_BAD_COMMAND, "", 0);
      return;
    end
    expected_count[COUNT_UPDATES]++;
    item.command = command;
    item.accepted = cycle;
    pending_updates.push_back(item);
  endfunction

  // Core reset bookkeeping

  function automatic void reset_register_expectations();
    run_base = '0;
    bitmap_base = '0;
    pointer_base = '0;
    for (int kind = 0; kind < 3; kind++) begin
      base_change_start[kind] = NEVER;
      base_change_end[kind] = NEVER;
      base_change_ack[kind] = NEVER;
      base_older_ack[kind] = NEVER;
    end
    pool_blocks_register = 32;
    ack_timeout = 16'h0400;
    ack_quiet = 16'h0800;
    for (int i = 0; i < COUNTERS; i++)
      expected_count[i] = '0;
    expected_error = '0;
    error_clear_cycle = cycle;
    error_deadline = NEVER;
  endfunction

  // The core reset has acted: the engine forgets every update and swap
  function automatic void forget_engine();
    end_idle_stretch();
    if (pending_updates.size() > 0)
      note($sformatf("%0d accepted updates lost in the core reset", pending_updates.size()));
    pending_updates.delete();
    engine_swaps.delete();
    sequence_active = 0;
    previous_update_swap = -1;
    offer_open = 0;
    engine_state = ENGINE_DISABLED;
    init_expected = 0;
    error_cycle = -1;
    recovery_start = -1;
    recovery_end = -1;
    reset_register_expectations();
  endfunction

  // Core-domain agent

  bit status_error_flagged = 0;
  bit busy_low_flagged = 0;

  // Interface's idle bound of status_busy after the last acknowledge
  localparam int BUSY_IDLE_BOUND = 1375;

  // Idle stretches, each from the acknowledge of the last outstanding swap
  // until new work arrives
  int busy_bound = BUSY_IDLE_BOUND;
  longint idle_ack_cycle = -1;
  int idle_ack_chunk = 0;
  longint idle_busy_max = 0;
  longint idle_busy_max_ack = -1;
  longint idle_case_max = 0;
  int idle_stretches = 0;
  int idle_stretches_past_bound = 0;
  int idle_stretches_skipped = 0;

  // A reserve user's rebuild may still be to come
  function automatic bit rebuild_pending();
    return previous_update_swap >= 0 && previous_pool_short
           && rebuild_may_follow(swap_log[previous_update_swap].old_lane);
  endfunction

  function automatic void begin_idle_stretch(logic [9:0] chunk);
    if (engine_state != ENGINE_READY || init_expected || recovering() || pending_updates.size() > 0)
      return;

    // Leave the stretch unmeasured, because the rebuild keeps status_busy
    // high until its own acknowledge, which starts a stretch of its own
    if (rebuild_pending()) begin
      idle_stretches_skipped++;
      return;
    end
    idle_ack_cycle = cycle;
    idle_ack_chunk = int'(chunk);
    idle_stretches++;
  endfunction

  function automatic void end_idle_stretch();
    if (idle_ack_cycle >= 0 && cycle - idle_ack_cycle >= busy_bound)
      idle_stretches_past_bound++;
    idle_ack_cycle = -1;
  endfunction

  // Judge this cycle's status_busy before the cycle's own events
  function automatic void check_busy_idle();
    longint elapsed;
    if (idle_ack_cycle < 0)
      return;
    elapsed = cycle - idle_ack_cycle;
    if (vif.status_busy) begin
      if (elapsed > idle_busy_max) begin
        idle_busy_max = elapsed;
        idle_busy_max_ack = idle_ack_cycle;
      end
      if (elapsed > idle_case_max)
        idle_case_max = elapsed;

      // Fail a high in the bound's own cycle too, because status_busy must
      // be low from that cycle on
      if (elapsed >= busy_bound) begin
        fail($sformatf("status_busy high %0d cycles after the acknowledge of the last swap (chunk %0d at cycle %0d), with no new work since, the bound is %0d",
                       elapsed, idle_ack_chunk, idle_ack_cycle, busy_bound));
        end_idle_stretch();
        return;
      end
    end

    // End the stretch on a beat or an INIT request
    if (vif.tw_valid || (vif.cfg_req && vif.cfg_we && vif.cfg_addr == REG_CONTROL && vif.cfg_wdata[0]))
      end_idle_stretch();
  endfunction

  function automatic string idle_summary();
    return $sformatf("status_busy high up to %0d cycles after the last acknowledge (at cycle %0d), bound %0d, %0d stretches, %0d past the bound, %0d skipped for a rebuild",
                     idle_busy_max, idle_busy_max_ack, busy_bound, idle_stretches, idle_stretches_past_bound,
                     idle_stretches_skipped);
  endfunction

  function automatic void check_status_outputs();
    bit checkable;
    bit wrong;
    string why;
    checkable = !error_write_open && !(cfg_open && vif.cfg_we);
    wrong = 0;
    if (checkable && expected_error == 0 && vif.status_error && !drops_allowed && cycle > error_clear_cycle + 4) begin
      wrong = 1;
      if (!status_error_flagged)
        fail("status_error is high with no ERROR bit expected");
    end
    if (checkable && expected_error != 0 && !vif.status_error && cycle > error_deadline) begin
      wrong = 1;
      if (!status_error_flagged)
        fail($sformatf("status_error is low with ERROR %b expected", expected_error));
    end
    status_error_flagged = wrong;

    // Report a wrong status_busy once for each stretch in which it stays low
    if (vif.status_busy)
      busy_low_flagged = 0;
    else begin
      busy_low_cycle = cycle;
      why = "";
      if (engine_swaps.size() > 0 && cycle > swap_log[engine_swaps[0]].cycle + 3)
        why = "status_busy is low while a swap is outstanding";
      else if (!drops_allowed && pending_updates.size() > 0 && cycle > pending_updates[0].accepted + 3)
        why = "status_busy is low while an update is in progress";
      else if (recovering() && cycle > recovery_start + 3 && cycle < recovery_end - 3)
        why = "status_busy is low during recovery";
      else if (engine_state == ENGINE_INITIALIZING && init_next_chunk > 0)
        why = "status_busy is low during initialization";
      if (why != "" && !busy_low_flagged) begin
        fail($sformatf("%s (cycle %0d)", why, cycle));
        busy_low_flagged = 1;
      end
    end
    if (engine_state == ENGINE_DISABLED && !init_expected) begin
      if (vif.upd_ready)
        fail("upd_ready is high while the engine is disabled");
      if (vif.tw_valid)
        fail("tw_valid is high while the engine is disabled");
      if (vif.status_busy)
        fail("status_busy is high while the engine is disabled");
    end
    if (engine_state == ENGINE_INITIALIZING && vif.upd_ready)
      fail("upd_ready is high during initialization");
  endfunction

  function automatic void check_outputs_in_reset();
    if (vif.upd_ready || vif.tw_valid || vif.status_busy || vif.status_error)
      fail($sformatf("core in reset: upd_ready %b tw_valid %b status_busy %b status_error %b",
                     vif.upd_ready, vif.tw_valid, vif.status_busy, vif.status_error));
  endfunction

  function automatic void observe_bus();
    // A core reset withdraws an offered beat
    if (offer_open && core_reset_edges == 0) begin
      if (!vif.tw_valid)
        fail("tw_valid dropped before its beat was transferred");
      else if (vif.tw_kind != offer_kind || vif.tw_mask != offer_mask || vif.tw_addr != offer_addr || vif.tw_data != offer_data)
        fail("beat changed before it was transferred");
    end
    if (vif.tw_valid && !offer_open) begin
      offer_start = cycle;
      if (vif.tw_kind == 2'd2 && recovery_start >= 0 && cycle > recovery_start + 2 && cycle < recovery_end - 2)
        fail($sformatf("swap beat shown at cycle %0d during recovery (cycles %0d to %0d)", cycle, recovery_start, recovery_end));
    end
    offer_open = vif.tw_valid && !vif.tw_ready;
    offer_kind = vif.tw_kind;
    offer_mask = vif.tw_mask;
    offer_addr = vif.tw_addr;
    offer_data = vif.tw_data;
    if (vif.tw_valid && vif.tw_ready) begin
      take_beat();
      previous_offer_start = offer_start;
      previous_take_cycle = cycle;
      previous_take_kind = vif.tw_kind;
      if (vif.tw_kind == 2'd2)
        previous_swap_take_cycle = cycle;
    end
  endfunction

  function automatic void observe_ack();
    int outstanding;
    logic [31:0] errors;
    if (!vif.swap_ack)
      return;
    if (debug)
      note($sformatf("cycle %0d acknowledge of chunk %0d", cycle, vif.swap_ack_chunk));

    // Start an idle stretch when the last outstanding swap retires cleanly
    end_idle_stretch();
    outstanding = engine_swaps.size();
    errors = expected_count[COUNT_ACK_ERRORS];
    engine_acknowledge(vif.swap_ack_chunk);
    if (outstanding == 1 && engine_swaps.size() == 0 && expected_count[COUNT_ACK_ERRORS] == errors)
      begin_idle_stretch(vif.swap_ack_chunk);
    if (ack_sent_id >= 0 && !swap_log[ack_sent_id].leaked)
      release_old_block(ack_sent_id);
  endfunction

  function automatic void check_initialization_done();
    if (engine_state == ENGINE_INITIALIZING && init_next_chunk == CHUNKS && engine_swaps.size() == 0
        && (recovery_start < 0 || cycle > recovery_end - 3)) begin
      engine_state = ENGINE_READY;
      ready_cycle = cycle;
      init_expected = 0;
      note("every initialization swap acknowledged");
    end
  endfunction

  function automatic void drive_update();
    if (!presenting && update_items.size() > 0) begin
      if (update_items[0].gap > 0)
        update_items[0].gap = update_items[0].gap - 1;
      else begin
        presented = update_items[0].data;
        void'(update_items.pop_front());
        presenting = 1;
      end
    end
    vif.upd_valid <= presenting;
    vif.upd_data <= presenting ? presented : {random_word(), random_word()};
  endfunction

  function automatic void drive_ack();
    ack_item_t item;
    int chunk;
    ack_sent_id = -1;
    vif.swap_ack <= 1'b0;
    vif.swap_ack_chunk <= 10'(random_word());
    foreach (timed_ack_edges[i]) begin
      if (timed_ack_edges[i] == cycle + 1) begin
        ack_sent_id = timed_ack_ids[i];
        vif.swap_ack <= 1'b1;
        vif.swap_ack_chunk <= 10'(swap_log[ack_sent_id].chunk);
        timed_ack_ids.delete(i);
        timed_ack_edges.delete(i);
        return;
      end
    end
    if (extra_ack_request || extra_ack_edge == cycle + 1) begin
      extra_ack_request = 0;
      extra_ack_edge = NEVER;
      vif.swap_ack <= 1'b1;
      vif.swap_ack_chunk <= 10'(extra_ack_chunk);
    end else if ((!ack_hold || ack_allow > 0) && ack_queue.size() > 0 && ack_queue[0].due <= cycle + 1
                 && swap_log[ack_queue[0].id].chunk != ack_block_chunk) begin
      item = ack_queue.pop_front();
      if (ack_hold)
        ack_allow--;
      if (ack_drop_count > 0) begin
        ack_drop_count--;
        note($sformatf("acknowledge of chunk %0d dropped", swap_log[item.id].chunk));
      end else begin
        chunk = swap_log[item.id].chunk;
        if (ack_corrupt_next) begin
          ack_corrupt_next = 0;
          chunk = chunk ^ 1;
          note($sformatf("acknowledge of chunk %0d sent as chunk %0d", swap_log[item.id].chunk, chunk));
        end
        vif.swap_ack <= 1'b1;
        vif.swap_ack_chunk <= 10'(chunk);
        ack_sent_id = item.id;
      end
    end
  endfunction

  // Step the bus one beat at a time. A transferred beat is followed by a
  // cycle with tw_ready low, so that the next beat is seen before it is taken.
  function automatic void step_ready();
    bit transferred;
    bit target;
    transferred = vif.tw_valid && vif.tw_ready;
    target = vif.tw_valid && vif.tw_kind == 2'd2 && int'(16'(vif.tw_addr - pointer_base)) == hold_swap_chunk;
    if (hold_bitmap_next && vif.tw_valid && vif.tw_kind == 2'd1) begin
      if (transferred)
        hold_bitmap_next = 0;
      else
        target = 1;
    end
    if (transferred && target) begin
      if (hold_swap_skip > 0)
        hold_swap_skip--;
      else
        hold_swap_chunk = -1;
      target = 0;
    end
    if (cycle + 1 < step_start)
      vif.tw_ready <= 1'b0;
    else if (cycle + 1 == hold_release_edge)
      vif.tw_ready <= 1'b1;
    else if (transferred || !vif.tw_valid)
      vif.tw_ready <= 1'b0;
    else if (target && hold_swap_skip == 0) begin
      if (hold_seen_cycle < 0)
        hold_seen_cycle = cycle;
      vif.tw_ready <= 1'b0;
    end else
      vif.tw_ready <= 1'b1;
  endfunction

  function automatic void drive_ready();
    if (ready_stepping)
      step_ready();
    else if (cycle < ready_low_until)
      vif.tw_ready <= 1'b0;
    else if (ready_percent >= 100)
      vif.tw_ready <= 1'b1;
    else
      vif.tw_ready <= random_chance(ready_percent);
  endfunction

  task automatic core_agent();
    forever begin
      @(posedge vif.clk_core);
      cycle++;
      if (!vif.rst_core_n)
        core_reset_edges++;
      else
        core_reset_edges = 0;

      // Judge outputs only once the reset has acted
      if (core_alive && core_reset_edges > CORE_RESET_EDGES)
        check_outputs_in_reset();
      else if (core_alive) begin
        if (core_reset_edges == 0) begin
          check_status_outputs();
          check_busy_idle();
        end else
          end_idle_stretch();
        check_timeout();
        observe_ack();
        if (vif.upd_valid && vif.upd_ready) begin
          take_update(vif.upd_data);
          presenting = 0;
        end
        observe_bus();
        check_initialization_done();
      end
      if (core_reset_edges == CORE_RESET_EDGES) begin
        if (core_alive)
          forget_engine();
        core_alive = 1;
      end

      drive_update();
      drive_ready();
      drive_ack();
    end
  endtask

  // Control port host and monitor

  task automatic cfg_monitor();
    forever begin
      @(posedge vif.clk_cfg);
      cfg_cycle++;
      if (!vif.rst_cfg_n)
        cfg_reset_edges++;
      else
        cfg_reset_edges = 0;
      if (cfg_alive && cfg_reset_edges > CFG_RESET_EDGES) begin
        if (vif.cfg_ack || vif.cfg_rdata != '0)
          fail($sformatf("control port in reset: cfg_ack %b cfg_rdata %h", vif.cfg_ack, vif.cfg_rdata));
      end else if (cfg_alive && cfg_reset_edges == 0) begin
        if (!vif.cfg_ack && vif.cfg_rdata != '0)
          fail($sformatf("cfg_rdata %h while cfg_ack is low", vif.cfg_rdata));
        if (vif.cfg_ack && !cfg_open)
          fail("cfg_ack high with no transfer open");
        if (vif.cfg_ack && vif.cfg_we && vif.cfg_rdata != '0)
          fail($sformatf("cfg_rdata %h for a write", vif.cfg_rdata));
        if (vif.cfg_ack && cfg_ack_before && vif.cfg_rdata != cfg_rdata_before)
          fail("cfg_rdata changed while cfg_ack was high");
      end
      if (cfg_reset_edges == CFG_RESET_EDGES)
        cfg_alive = 1;
      cfg_ack_before = vif.cfg_ack;
      cfg_rdata_before = vif.cfg_rdata;
    end
  endtask

  // One four-phase transfer; completed is 0 when a control reset abandoned it
  task automatic cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    int waited;
    longint edge_cycle;
    completed = 0;
    read_data = '0;
    @(posedge vif.clk_cfg);
    vif.cfg_we <= write;
    vif.cfg_addr <= address;
    vif.cfg_wdata <= data;
    vif.cfg_req <= 1'b1;
    cfg_open = 1;
    if (base_write_kind >= 0)
      base_change_start[base_write_kind] = cycle;

    // Wait for the acknowledge, which the bench sees one clk_cfg edge after it rises
    waited = 0;
    do begin
      edge_cycle = cycle;
      @(posedge vif.clk_cfg);
      waited++;
      if (!vif.rst_cfg_n) begin
        vif.cfg_req <= 1'b0;
        cfg_open = 0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        vif.cfg_req <= 1'b0;
        cfg_open = 0;
        return;
      end
    end while (!vif.cfg_ack);
    cfg_ack_core_cycle = edge_cycle;
    read_data = vif.cfg_rdata;
    completed = 1;
    if (debug)
      note($sformatf("%s %h data %h", write ? "write" : "read", address, write ? data : read_data));
    vif.cfg_req <= 1'b0;

    // Wait for the acknowledge to drop
    waited = 0;
    do begin
      @(posedge vif.clk_cfg);
      waited++;
      if (!vif.rst_cfg_n)
        break;
      if (waited > 400) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        break;
      end
    end while (vif.cfg_ack);
    cfg_open = 0;
    vif.cfg_we <= random_word() % 2;
    vif.cfg_addr <= 16'(random_word());
    vif.cfg_wdata <= random_word();
  endtask

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    case (address)
      REG_ERROR: begin
        expected_error &= ~data[5:0];
        error_clear_cycle = cycle;
        if (expected_error == 0)
          error_deadline = NEVER;
      end
      REG_RUN_BASE: run_base = data[15:0];
      REG_BITMAP_BASE: bitmap_base = data[15:0];
      REG_POINTER_BASE: pointer_base = data[15:0];
      REG_POOL_BLOCKS: pool_blocks_register = int'(data[5:0]);
      REG_ACK_TIMEOUT: ack_timeout = int'(data[15:0]);
      REG_ACK_QUIET: ack_quiet = int'(data[15:0]);
      default:
        if (address >= REG_COUNTERS && address < REG_COUNTERS + 4 * COUNTERS && address[1:0] == 2'b00)
          expected_count[(address - REG_COUNTERS) / 4] = '0;
    endcase
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    error_write_open = (address == REG_ERROR) || (address == REG_CONTROL);
    cfg_transfer(1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write of %h to %h not completed", data, address));
    register_written(address, data);
    error_write_open = 0;
  endtask

  // Write a base register while beats may be on the bus. The write takes
  // effect between the rise of cfg_req and the rise of cfg_ack, and until
  // cfg_req rises no beat may use the new value.
  task automatic write_base(base_kind_t kind, logic [15:0] value);
    logic [15:0] address;
    base_older[kind] = base_before[kind];
    base_older_ack[kind] = (base_change_start[kind] == NEVER) ? NEVER : base_change_ack[kind];
    base_before[kind] = current_base(kind);
    base_new_seen[kind] = 0;
    base_beats_old[kind] = 0;
    base_beats_new[kind] = 0;
    base_change_end[kind] = NEVER - 8;
    base_change_ack[kind] = NEVER - 8;
    base_change_start[kind] = NEVER - 16;
    base_write_kind = int'(kind);
    case (kind)
      BASE_RUN: begin
        address = REG_RUN_BASE;
        run_base = value;
      end
      BASE_BITMAP: begin
        address = REG_BITMAP_BASE;
        bitmap_base = value;
      end
      default: begin
        address = REG_POINTER_BASE;
        pointer_base = value;
      end
    endcase
    write_register(address, 32'(value));
    base_write_kind = -1;
    base_change_ack[kind] = cfg_ack_core_cycle;
    base_change_end[kind] = cycle;
    note($sformatf("%s written from %h to %h between cycles %0d and %0d", base_name(kind), base_before[kind], value,
                   base_change_start[kind], base_change_end[kind]));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit completed;
    cfg_transfer(0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  function automatic string counter_name(int index);
    case (index)
      COUNT_UPDATES: return "UPDATES_ACCEPTED";
      COUNT_SWAPS: return "SWAPS_DONE";
      COUNT_ACKS: return "ACKS_DONE";
      COUNT_BAD: return "BAD_COMMANDS";
      COUNT_EXHAUSTED: return "POOL_EXHAUSTED_COUNT";
      COUNT_ACK_ERRORS: return "ACK_ERRORS";
      default: return "LEAKED_BLOCKS";
    endcase
  endfunction

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      expect_register(REG_COUNTERS + 16'(4 * i), expected_count[i], counter_name(i));
  endtask

  task automatic check_error_register();
    expect_register(REG_ERROR, {26'd0, expected_error}, "ERROR");
  endtask

  task automatic check_free_words();
    if (engine_state == ENGINE_READY)
      expect_register(REG_FREE_WORDS, 32'(expected_free_words()), "FREE_WORDS");
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR, 32'h3F);
  endtask

  task automatic check_reset_values(string when);
    note($sformatf("reset values %s", when));
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_ERROR, 0, "ERROR");
    expect_register(REG_RUN_BASE, 0, "RUN_BASE");
    expect_register(REG_BITMAP_BASE, 0, "BITMAP_BASE");
    expect_register(REG_POINTER_BASE, 0, "POINTER_BASE");
    expect_register(REG_POOL_BLOCKS, 32, "POOL_BLOCKS");
    expect_register(REG_ACK_TIMEOUT, 32'h0400, "ACK_TIMEOUT");
    expect_register(REG_ACK_QUIET, 32'h0800, "ACK_QUIET");
    for (int i = 0; i < COUNTERS; i++)
      expect_register(REG_COUNTERS + 16'(4 * i), 0, counter_name(i));
    expect_register(REG_LINK_ACCESSES, 0, "LINK_ACCESSES");
    expect_register(REG_FREE_WORDS, 0, "FREE_WORDS");
  endtask

  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vif.clk_core);
  endtask

  task automatic wait_acks_drained();
    longint start;
    start = cycle;
    while (ack_queue.size() > 0) begin
      @(posedge vif.clk_core);
      if (cycle - start > 20000) begin
        fail("acknowledges not drained");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_swaps(int count, int limit = 5000);
    longint start;
    int target;
    start = cycle;
    target = swaps_checked + count;
    while (swaps_checked < target) begin
      @(posedge vif.clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d swaps expected within %0d cycles, %0d seen", count, limit, count - (target - swaps_checked)));
        return;
      end
    end
  endtask

  // Wait until nothing is queued, offered, outstanding or busy
  task automatic wait_idle(int limit = 30000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < SETTLE_CYCLES) begin
      @(posedge vif.clk_core);
      if (update_items.size() == 0 && !presenting && ack_queue.size() == 0 && engine_swaps.size() == 0
          && !vif.status_busy && !vif.tw_valid && !recovering())
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("engine not idle after %0d cycles (%0d updates in progress, %0d swaps outstanding, status_busy %b)",
                       limit, pending_updates.size(), engine_swaps.size(), vif.status_busy));
        return;
      end
    end
    while (pending_updates.size() > 0) begin
      if (drops_allowed)
        record_drop(pending_updates.pop_front());
      else begin
        fail($sformatf("update on chunk %0d accepted at cycle %0d was never swapped",
                       pending_updates[0].command.chunk, pending_updates[0].accepted));
        void'(pending_updates.pop_front());
      end
    end
    if (sequence_active)
      fail("engine idle inside an update's beats");
    if (expected_error != 0 && error_deadline > cycle + SETTLE_CYCLES)
      error_deadline = cycle + SETTLE_CYCLES;
  endtask

  task automatic checkpoint(string label);
    wait_idle();
    note($sformatf("checkpoint %s: %0d swaps checked", label, swaps_checked));
    verify_all_chunks();
    predicted.copy_from(committed);
    check_free_words();
    check_counters();
    check_error_register();
    expect_register(REG_STATUS, (engine_state == ENGINE_READY) ? 32'h1 : 32'h0, "STATUS");
  endtask

  function automatic void queue_command(command_t command, int gap = 0);
    update_item_t item;
    item.data = command;
    item.gap = gap;
    update_items.push_back(item);
    if (!command_rejected(command))
      predicted.commit(command);
  endfunction

  task automatic wait_queue_empty();
    while (update_items.size() > 0 || presenting)
      @(posedge vif.clk_core);
  endtask

  // Start initialization and wait for READY
  task automatic initialize(int blocks, bit random_bases = 1, int quiet = 128);
    logic [31:0] status;
    int polls;
    wait_acks_drained();
    write_register(REG_ACK_QUIET, quiet);
    if (random_bases) begin
      write_register(REG_RUN_BASE, random_chance(30) ? 32'(16'hFF00 + random_range(0, 255)) : 32'(random_word() & 32'hFFFF));
      write_register(REG_BITMAP_BASE, random_word() & 32'hFFFF);
      write_register(REG_POINTER_BASE, random_chance(30) ? 32'(16'hFE00 + random_range(0, 511)) : 32'(random_word() & 32'hFFFF));
    end
    write_register(REG_POOL_BLOCKS, blocks);
    note($sformatf("initialize: %0d blocks, bases run %h bitmap %h pointer %h", blocks, run_base, bitmap_base, pointer_base));
    start_initialization(blocks);
    write_register(REG_CONTROL, 1);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_READY] && (!status[STATUS_INIT_ACTIVE] || !status[STATUS_BUSY]))
        fail($sformatf("STATUS %h during initialization", status));
      polls++;
      if (polls > 200) begin
        fail("initialization did not complete");
        return;
      end
    end while (!status[STATUS_READY]);
    if (engine_state != ENGINE_READY)
      fail($sformatf("READY with %0d of %0d initialization swaps seen", init_next_chunk, CHUNKS));

    // Updates left waiting through a reset may start at once
    if (update_items.size() == 0 && !presenting) begin
      if (status != 32'h1)
        fail($sformatf("STATUS %h after initialization", status));
      check_free_words();
    end else if (status[STATUS_INIT_ACTIVE] || status[STATUS_RECOVERY])
      fail($sformatf("STATUS %h after initialization", status));
  endtask

  function automatic void start_initialization(int blocks);
    release_leaks();
    init_expected = 1;
    init_next_chunk = 0;
    pool_words = 32 * blocks;
    committed.clear();
    predicted.clear();
  endfunction

  // Stimulus

  function automatic int random_next_hop();
    return int'(random_word() & 32'hFFF);
  endfunction

  function automatic command_t random_command(int chunk, int max_span, int delete_percent);
    int first;
    int count;
    int depth;
    first = random_range(0, SLOTS - 1);
    count = random_range(1, minimum(max_span, SLOTS - first));
    depth = random_range(0, MAX_DEPTH);
    if (random_chance(delete_percent))
      return make_delete(chunk, first, count, depth, random_range(0, depth), random_next_hop());
    return make_add(chunk, first, count, depth, random_next_hop(), random_range(0, depth), random_next_hop());
  endfunction

  // An update that leaves the chunk's slots as they are
  function automatic command_t unchanged_command(int chunk);
    int slot;
    entry_t entry;
    slot = random_range(0, SLOTS - 1);
    if (!predicted.valid[chunk])
      return make_add(chunk, slot, 1, 0, 7, 0, 7);
    entry = predicted.image[chunk][slot];
    return make_add(chunk, slot, 1, int'(entry[15:12]), int'(entry[11:0]), 0, 0);
  endfunction

  function automatic command_t limited_command(int chunk, int max_runs, int max_span, int delete_percent = 25);
    command_t command;
    for (int attempt = 0; attempt < 12; attempt++) begin
      command = random_command(chunk, max_span, delete_percent);
      if (count_runs(predicted.expected(command)) <= max_runs)
        return command;
    end
    return unchanged_command(chunk);
  endfunction

  // A short, deep add that splits a run
  function automatic command_t split_command(int chunk, int max_runs);
    command_t command;
    int runs;
    int first;
    runs = predicted.runs(chunk);
    for (int attempt = 0; attempt < 12; attempt++) begin
      first = random_range(0, SLOTS - 1);
      command = make_add(chunk, first, random_range(1, minimum(3, SLOTS - first)), MAX_DEPTH,
                         random_next_hop(), random_range(0, 3), random_next_hop());
      if (count_runs(predicted.expected(command)) > runs && count_runs(predicted.expected(command)) <= max_runs)
        return command;
    end
    return unchanged_command(chunk);
  endfunction

  function automatic command_t bad_command(int chunk);
    command_t command;
    command = random_command(chunk, 16, 30);
    case (random_range(0, 5))
      0: command.operation = 2'd2;
      1: command.operation = 2'd3;
      2: begin
        command.first = 8'(random_range(1, 255));
        command.count_minus_one = 8'(random_range(256 - int'(command.first), 255));
      end
      3: command.depth = 4'(random_range(9, 15));
      4: command.cover_depth = 4'(random_range(9, 15));
      default: command.reserved = 4'(random_range(1, 15));
    endcase
    return command;
  endfunction

  // Distinct chunks, the first four sharing one pointer row
  function automatic void pick_chunks(int count, ref int chunks[$]);
    int row;
    int chunk;
    bit used [CHUNKS];
    chunks.delete();
    for (int c = 0; c < CHUNKS; c++)
      used[c] = 0;
    row = random_range(0, CHUNKS / 4 - 1);
    for (int i = 0; i < minimum(4, count); i++) begin
      chunks.push_back(4 * row + i);
      used[4 * row + i] = 1;
    end
    while (chunks.size() < count) begin
      chunk = random_range(0, CHUNKS - 1);
      if (!used[chunk]) begin
        used[chunk] = 1;
        chunks.push_back(chunk);
      end
    end
  endfunction

  // Grow chunks by splits until each holds its target run count
  task automatic grow_chunks(int chunks[$], int low, int high);
    int target [$];
    bit growing;
    foreach (chunks[i])
      target.push_back(random_range(low, high));
    do begin
      growing = 0;
      foreach (chunks[i]) begin
        if (predicted.runs(chunks[i]) < target[i]) begin
          queue_command(split_command(chunks[i], target[i]));
          growing = 1;
        end
      end
      wait_queue_empty();
    end while (growing);
  endtask

  // Updates left out of a steady-state figure while the pipeline fills
  localparam int FILL_UPDATES = 20;

  // Mean spacing of the recorded acceptances
  function automatic real mean_interval();
    if (acceptance_cycles.size() < 2)
      return 0.0;
    return real'(acceptance_cycles[acceptance_cycles.size() - 1] - acceptance_cycles[0])
         / real'(acceptance_cycles.size() - 1);
  endfunction

  // Spacing of the recorded acceptances once the pipeline has filled. The
  // first skip acceptances are left out, and the span after them is judged
  // against limit cycles per update, so that a loss is not hidden by the
  // quick acceptances of the fill.
  function automatic void judge_steady(string name, int skip, int limit);
    int last;
    longint span;
    longint excess;
    longint worst;
    longint running;
    last = acceptance_cycles.size() - 1;
    if (last - skip < 20) begin
      fail($sformatf("setup: %0d acceptances recorded for %s, too few after skipping %0d", last + 1, name, skip));
      return;
    end
    span = acceptance_cycles[last] - acceptance_cycles[skip];
    excess = span - longint'(limit) * longint'(last - skip);

    // Find the window of acceptances with the most cycles over the limit
    worst = 0;
    running = 0;
    for (int i = skip + 1; i <= last; i++) begin
      running += acceptance_cycles[i] - acceptance_cycles[i - 1] - longint'(limit);
      if (running < 0)
        running = 0;
      if (running > worst)
        worst = running;
    end
    $display("FIGURE %s %0.3f", name, real'(span) / real'(last - skip));
    note($sformatf("%s: %0d intervals after the first %0d updates take %0d cycles, %0d over %0d per update, at most %0d over it in any window",
                   name, last - skip, skip, span, excess, limit, worst));
    if (excess > 0)
      fail($sformatf("%s: %0d cycles over %0d per update in %0d intervals after the first %0d updates (%0.4f cycles per update)",
                     name, excess, limit, last - skip, skip, real'(span) / real'(last - skip)));
  endfunction

  function automatic void report_figure(string name, real value, real limit);
    $display("FIGURE %s %0.2f", name, value);
    if (value > limit)
      $display("NOTE: %s %0.2f misses the requirement of at most %0.0f", name, value, limit);
    else
      note($sformatf("%s %0.2f meets the requirement of at most %0.0f", name, value, limit));
  endfunction

  // Hold tw_ready low in random stretches while a flag stays set
  bit ready_shaping = 0;

  int shaper_generation = 0;

  task automatic shape_ready(int gap_low, int gap_high, int low_min, int low_max);
    int generation;
    ready_shaping = 1;
    shaper_generation++;
    generation = shaper_generation;
    fork
      begin
        while (ready_shaping && generation == shaper_generation) begin
          wait_cycles(random_range(gap_low, gap_high));
          if (ready_shaping && generation == shaper_generation)
            ready_low_until = cycle + random_range(low_min, low_max);
        end
      end
    join_none
  endtask

  // Reset pulses at the minimum length, started away from a clock edge
  task automatic pulse_resets(bit core, bit control, real length_ns = RESET_NS);
    if (core)
      vif.rst_core_n = 1'b0;
    if (control)
      vif.rst_cfg_n = 1'b0;
    note($sformatf("reset %s%s for %0.1f ns", core ? "core " : "", control ? "control" : "", length_ns));
    #(length_ns);
    if (core)
      vif.rst_core_n = 1'b1;
    if (control)
      vif.rst_cfg_n = 1'b1;
  endtask

  task automatic off_edge_delay();
    #(core_period_ns * (0.15 + 0.6 * real'(random_range(0, 1000)) / 1000.0));
  endtask

  // Runs

  // Sustained traffic on chunks of up to 64 runs
  task automatic test_workload();
    int chunks [$];
    int count;
    int chunk;
    int other;
    logic [31:0] link_accesses;
    real interval;
    ack_delay_min = 2;
    ack_delay_max = 2;
    initialize(32);
    pick_chunks(24, chunks);
    note("grow 24 chunks to 24..60 runs");
    grow_chunks(chunks, 24, 60);
    checkpoint("grown");
    write_register(REG_LINK_ACCESSES, 0);

    // Mix distinct chunks, same-chunk bursts and two-chunk alternations
    note("measured window of 400 updates");
    count = 0;
    while (count < 400) begin
      chunk = chunks[random_range(0, chunks.size() - 1)];
      case (random_range(0, 3))
        0: for (int i = 0; i < random_range(2, 4); i++) begin
          queue_command(limited_command(chunk, 64, 24));
          count++;
        end
        1: begin
          other = chunks[random_range(0, chunks.size() - 1)];
          while (other == chunk)
            other = chunks[random_range(0, chunks.size() - 1)];
          for (int i = 0; i < random_range(4, 6); i++) begin
            queue_command(limited_command((i % 2 == 0) ? chunk : other, 64, 24));
            count++;
          end
        end
        default: begin
          queue_command(limited_command(chunk, 64, 24));
          count++;
        end
      endcase
    end
    acceptance_cycles.delete();
    acceptance_times.delete();
    record_acceptances = 1;
    wait_idle();
    record_acceptances = 0;
    read_register(REG_LINK_ACCESSES, link_accesses);
    interval = mean_interval();
    $display("FIGURE measure_start_ns %0.1f", acceptance_times[0]);
    $display("FIGURE measure_end_ns %0.1f", acceptance_times[acceptance_times.size() - 1]);
    report_figure("interval_cycles", interval, 10.0);
    judge_steady("steady_interval_cycles", FILL_UPDATES, 10);
    $display("FIGURE link_accesses_per_update %0.2f", real'(link_accesses) / real'(acceptance_cycles.size()));
    if (real'(link_accesses) / real'(acceptance_cycles.size()) > 8.0)
      $display("NOTE: link_accesses_per_update misses the budget of 8");
    checkpoint("workload");
  endtask

  // Cycle through two or three chunks of up to 64 runs. With two, every
  // update follows the job before the previous one. With three, every update
  // finds the job before it on its chunk still in flight and waits for that
  // job's image. The run fails on a miss, so it is kept out of the workload
  // run, whose figures a failed run would lose.
  task automatic measured_rotation(int width, string figure, string steady_figure);
    int chunks [$];
    real interval;
    ack_delay_min = 2;
    ack_delay_max = 2;
    ready_percent = 100;
    pick_chunks(width, chunks);
    grow_chunks(chunks, 24, 60);
    checkpoint($sformatf("%0d chunks grown", width));
    note($sformatf("measured rotation of %0d chunks from chunk %0d, 120 updates", width, chunks[0]));
    for (int i = 0; i < 120; i++)
      queue_command(limited_command(chunks[i % width], 64, 24));
    acceptance_cycles.delete();
    acceptance_times.delete();
    record_acceptances = 1;
    wait_idle();
    record_acceptances = 0;
    interval = mean_interval();
    $display("FIGURE %s %0.2f", figure, interval);
    if (interval > 10.0)
      fail($sformatf("interval %0.2f cycles over %0d chunks is above 10", interval, width));
    judge_steady(steady_figure, FILL_UPDATES, 10);
    checkpoint($sformatf("rotation of %0d chunks", width));
  endtask

  // Sustained full chunks
  task automatic test_full();
    int chunks [$];
    int order [$];
    int last;
    int slot;
    entry_t left;
    entry_t right;
    int next_hop;
    ack_delay_min = 2;
    ack_delay_max = 2;
    initialize(32);
    pick_chunks(8, chunks);
    chunks = chunks[4:7];
    note($sformatf("grow chunks %0d %0d %0d %0d to 256 runs", chunks[0], chunks[1], chunks[2], chunks[3]));
    for (int k = 0; k < SLOTS / 2; k++)
      foreach (chunks[i])
        queue_command(make_add(chunks[i], 2 * k + 1, 1, MAX_DEPTH, random_next_hop(), 0, 12'h100 + i));
    checkpoint("full chunks built");
    foreach (chunks[i])
      if (committed.runs(chunks[i]) != SLOTS)
        fail($sformatf("chunk %0d holds %0d runs after the build", chunks[i], committed.runs(chunks[i])));

    // Replace one slot with an entry unlike both neighbours
    note("measured window of 160 updates on full chunks");
    last = -1;
    for (int round = 0; round < 40; round++) begin
      order = chunks;
      order.shuffle();
      if (order[0] == last) begin
        order[0] = order[3];
        order[3] = last;
      end
      last = order[3];
      foreach (order[i]) begin
        slot = random_range(0, SLOTS - 1);
        left = (slot > 0) ? predicted.image[order[i]][slot - 1] : 16'hFFFF;
        right = (slot < SLOTS - 1) ? predicted.image[order[i]][slot + 1] : 16'hFFFF;
        do
          next_hop = random_next_hop();
        while (make_entry(MAX_DEPTH, next_hop) == left || make_entry(MAX_DEPTH, next_hop) == right);
        queue_command(make_add(order[i], slot, 1, MAX_DEPTH, next_hop, 0, 0));
      end
    end
    acceptance_cycles.delete();
    record_acceptances = 1;
    wait_idle();
    record_acceptances = 0;
    foreach (chunks[i])
      if (committed.runs(chunks[i]) != SLOTS)
        fail($sformatf("chunk %0d fell to %0d runs in the measured window", chunks[i], committed.runs(chunks[i])));
    report_figure("full_interval_cycles", mean_interval(), 18.0);
    judge_steady("full_steady_interval_cycles", FILL_UPDATES, 18);
    checkpoint("full");
  endtask

  // Isolated updates on chunks of up to 64 runs
  task automatic test_latency();
    int chunks [$];
    int grown [$];
    int chunk;
    ack_delay_min = 1;
    ack_delay_max = 3;
    initialize(32);
    pick_chunks(8, chunks);
    grown = chunks[0:3];
    note("grow four chunks to 48..64 runs");
    grow_chunks(grown, 48, 64);
    checkpoint("grown");
    latency_max = 0;
    note("40 isolated updates");
    for (int i = 0; i < 40; i++) begin
      chunk = chunks[random_range(0, chunks.size() - 1)];
      queue_command(limited_command(chunk, 64, 32), random_range(0, 3));
      wait_idle();
    end
    report_figure("latency_cycles", real'(latency_max), 40.0);
    checkpoint("latency");
  endtask

  // Random commands, backpressure and acknowledge delays
  // One pass for each seed from +seed on, +seeds in all
  task automatic test_random();
    int seeds;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    for (int pass = 0; pass < seeds; pass++) begin
      if (pass > 0) begin
        random_state = hash_name(test_name) ^ (64'(seed + pass) * 64'h9E37_79B9_7F4A_7C15) ^ 64'h1;
        for (int i = 0; i < 8; i++)
          void'(random_word());
        note($sformatf("pass with seed %0d", seed + pass));
      end
      random_pass();
    end
  endtask

  task automatic random_pass();
    int chunks [$];
    int chunk;
    ack_delay_min = 1;
    ack_delay_max = random_range(8, 40);
    ready_percent = random_range(50, 90);
    initialize(32);
    pick_chunks(8, chunks);
    note($sformatf("tw_ready high %0d%% of cycles, acknowledges after 1..%0d cycles", ready_percent, ack_delay_max));
    shape_ready(100, 400, 20, 150);
    for (int batch = 0; batch < 4; batch++) begin
      for (int i = 0; i < 90; i++) begin
        chunk = chunks[random_range(0, chunks.size() - 1)];
        if (random_chance(8))
          queue_command(bad_command(chunk), random_chance(60) ? 0 : random_range(1, 6));
        else
          queue_command(random_command(chunk, random_chance(50) ? 16 : 256, 30),
                        random_chance(60) ? 0 : random_range(1, 6));
      end
      checkpoint($sformatf("batch %0d", batch));
    end
    ready_shaping = 0;
  endtask

  // Directed hazards of the pipeline
  task automatic test_hazard();
    int chunks [$];
    int chunk;
    int other;
    int row [$];
    int single [$];
    int first_swaps;
    command_t first_command;
    ack_delay_min = 1;
    ack_delay_max = 4;
    initialize(32);
    pick_chunks(32, chunks);
    row = chunks[0:3];

    // Runs that start inside the previous beat, followed directly and later
    note("runs across beat boundaries");
    for (int beat = 1; beat < 8; beat++) begin
      chunk = chunks[3 + beat];
      queue_command(make_add(chunk, 32 * beat - 27, SLOTS - 32 * beat + 27, 3, 12'h0B0 + beat, 0, 12'h0A0));
      queue_command(make_add(chunk, 32 * beat, 1, MAX_DEPTH, 12'h0C0 + beat, 0, 12'h0A0));
      chunk = chunks[10 + beat];
      queue_command(make_add(chunk, 32 * beat - 27, SLOTS - 32 * beat + 27, 3, 12'h0B0 + beat, 0, 12'h0A0));
      queue_command(make_add(chunk, 32 * beat - 2, 8, 4, 12'h0D0 + beat, 0, 12'h0A0), 40);
      queue_command(make_add(chunk, 16 * beat, 1, MAX_DEPTH, 12'h0E0 + beat, 0, 12'h0A0), 20);
    end
    checkpoint("beat boundaries");

    // One-run chunks and their followers
    note("one-run chunks and followers");
    chunk = chunks[18];
    queue_command(make_add(chunk, 0, SLOTS, 0, 12'h011, 0, 12'h011));
    queue_command(make_add(chunk, 0, SLOTS, 2, 12'h022, 0, 12'h011));
    queue_command(make_delete(chunk, 0, SLOTS, 2, 1, 12'h033));
    queue_command(make_add(chunk, 100, 1, MAX_DEPTH, 12'h044, 0, 0));
    queue_command(make_delete(chunk, 100, 1, MAX_DEPTH, 1, 12'h033));
    queue_command(make_add(chunk, 0, 1, 0, 12'h055, 0, 0));
    queue_command(make_add(chunk, 255, 1, 1, 12'h066, 0, 0), 5);
    checkpoint("one-run chunks");

    // Same-chunk followers at every spacing
    note("same-chunk followers at gaps 0..30");
    chunk = chunks[19];
    other = chunks[20];
    single.delete();
    single.push_back(chunk);
    grow_chunks(single, 40, 60);
    single[0] = other;
    grow_chunks(single, 90, 110);
    checkpoint("followers grown");
    for (int i = 0; i < 6; i++)
      queue_command(limited_command(chunk, 64, 16));
    for (int gap = 0; gap <= 30; gap++) begin
      queue_command(limited_command(chunk, 64, 16), 40);
      queue_command(limited_command(chunk, 64, 16), gap);
    end
    for (int gap = 0; gap <= 30; gap += 3) begin
      queue_command(random_command(other, 8, 20), 60);
      queue_command(random_command(other, 8, 20), gap);
    end
    checkpoint("followers");

    // X-Y-X with long stretches of tw_ready low
    note("X-Y-X patterns with tw_ready held low");
    chunk = chunks[21];
    other = chunks[22];
    shape_ready(5, 60, 30, 200);
    for (int i = 0; i < 12; i++) begin
      queue_command(limited_command(chunk, 64, 16));
      queue_command(limited_command(other, 64, 16));
      queue_command(limited_command(chunk, 64, 16));
      queue_command(limited_command(other, 64, 16), random_range(0, 20));
    end
    wait_queue_empty();
    ready_shaping = 0;
    checkpoint("X-Y-X");

    // Four chunks of one pointer row
    note($sformatf("chunks %0d..%0d share a pointer row", row[0], row[3]));
    for (int round = 0; round < 6; round++) begin
      row.shuffle();
      foreach (row[i])
        queue_command(limited_command(row[i], 64, 32));
      queue_command(limited_command(row[0], 64, 32));
      queue_command(limited_command(row[1], 64, 32));
    end
    checkpoint("pointer row");

    // Sixteen outstanding swaps hold back the seventeenth
    note("swap limit with acknowledges held");
    ack_hold = 1;
    first_swaps = swaps_checked;
    for (int i = 0; i < 20; i++)
      queue_command(limited_command(chunks[i], 64, 16));
    wait_cycles(600);
    if (swaps_checked - first_swaps != SWAP_LIMIT)
      fail($sformatf("%0d swaps sent with every acknowledge held, expected %0d", swaps_checked - first_swaps, SWAP_LIMIT));
    ack_hold = 0;
    checkpoint("swap limit");

    // Exact order across every order boundary, growing and shrinking
    note("order boundaries");
    chunk = chunks[23];
    for (int runs = 1; runs < 70; ) begin
      first_command = split_command(chunk, runs + 2);
      queue_command(first_command);
      runs = predicted.runs(chunk);
      if (runs == 8 || runs == 9 || runs == 16 || runs == 17 || runs == 32 || runs == 33 || runs == 64 || runs == 65)
        queue_command(unchanged_command(chunk), 30);
    end
    queue_command(make_add(chunk, 0, SLOTS, MAX_DEPTH, 12'h077, 0, 0));
    queue_command(make_add(chunk, 7, 1, MAX_DEPTH, 12'h078, 0, 0), 30);
    checkpoint("order boundaries");

    same_chunk_waits();
    followers_with_ready_low();
    measured_rotation(2, "alternation_interval_cycles", "alternation_steady_interval_cycles");
    measured_rotation(3, "rotation_interval_cycles", "rotation_steady_interval_cycles");
  endtask

  // Same-chunk updates that must wait for the grant of the update before
  task automatic same_chunk_waits();
    int chunks [$];
    int x;
    int y;
    int z;
    pick_chunks(8, chunks);
    x = chunks[4];
    y = chunks[5];
    z = chunks[6];

    // The first add reads the RAMs and the second is looked up while the
    // first is still counted
    note("adds back to back on a chunk that no recent grant names");
    queue_command(make_add(x, 0, 128, 2, 12'h1A0, 0, 12'h1A1));
    checkpoint("stored image");
    for (int gap = 0; gap < 4; gap++) begin
      queue_command(limited_command(y, 64, 32));
      queue_command(limited_command(z, 64, 32));
      wait_idle();
      queue_command(make_add(x, 8 * gap + 10, 20, 3, 12'h1A2 + gap, 0, 0));
      queue_command(make_add(x, 8 * gap + 90, 50, 3, 12'h1A6 + gap, 0, 0), gap);
      wait_idle();
    end
    checkpoint("adds back to back");

    // The second update waits in the allocation section for an in-flight
    // slot while the first image is written, and the third is looked up
    // during that wait
    x = chunks[7];
    note("third update while the second waits for an in-flight slot");
    for (int round = 0; round < 2; round++) begin
      ready_low_after_accept = 300;
      queue_command(make_add(x, 20 * round + 5, 10, 5, 12'h1B0 + round, 0, 0));
      for (int i = 0; i < 3; i++)
        queue_command(limited_command(chunks[i], 64, 32));
      queue_command(make_add(x, 20 * round + 30, 10, 5, 12'h1B2 + round, 0, 0));
      queue_command(make_add(x, 20 * round + 60, 10, 5, 12'h1B4 + round, 0, 0));
      checkpoint($sformatf("in-flight table full, round %0d", round));
    end
  endtask

  // Later and direct followers while tw_ready is held low from the first
  // update's acceptance
  task automatic followers_with_ready_low();
    int chunks [$];
    int x;
    int y;
    int z;
    pick_chunks(8, chunks);
    x = chunks[4];
    y = chunks[5];
    z = chunks[6];

    note("X, Y, Z, X with tw_ready low for 200 cycles");
    for (int round = 0; round < 3; round++) begin
      ready_low_after_accept = 200;
      queue_command(limited_command(x, 64, 24));
      queue_command(limited_command(y, 64, 24));
      queue_command(limited_command(z, 64, 24));
      queue_command(limited_command(x, 64, 24));
      checkpoint($sformatf("later follower, round %0d", round));
    end

    note("X, Y, Z, X with Y on a full chunk and tw_ready low");
    for (int k = 0; k < SLOTS / 2; k++)
      queue_command(make_add(y, 2 * k + 1, 1, MAX_DEPTH, random_next_hop(), 0, 12'h1D0));
    checkpoint("full chunk");
    for (int round = 0; round < 2; round++) begin
      ready_low_after_accept = 200;
      queue_command(make_add(x, 16 * round + 100, 40, 6, 12'h1D1 + round, 0, 0));
      queue_command(make_add(y, 64 + round, 1, MAX_DEPTH, 12'h1D3 + round, 0, 0));
      queue_command(limited_command(z, 64, 24));
      queue_command(make_add(x, 16 * round + 120, 40, 7, 12'h1D5 + round, 0, 0));
      checkpoint($sformatf("later follower behind a full chunk, round %0d", round));
    end

    note("X, Y, X with tw_ready low for 200 cycles");
    for (int round = 0; round < 3; round++) begin
      ready_low_after_accept = 200;
      queue_command(limited_command(x, 64, 24));
      queue_command(limited_command(z, 64, 24));
      queue_command(limited_command(x, 64, 24));
      checkpoint($sformatf("follower at distance 2, round %0d", round));
    end
  endtask

  // Small pool driven to exhaustion
  task automatic test_pool();
    int chunks [$];
    int bad_before;
    int beats_before;
    int rebuilds_before;
    logic [31:0] data;
    ack_delay_min = 1;
    ack_delay_max = 2;
    initialize(2);
    pick_chunks(80, chunks);

    // Fill the ordinary block: one chunk of 8 runs, one of 9 runs in two
    // words and 29 of 3 runs
    note("fill the ordinary block with 30 one-word chunks and one two-word chunk");
    queue_command(make_add(chunks[0], 10, 1, MAX_DEPTH, 1, 0, 12'h100));
    queue_command(make_add(chunks[0], 20, 1, MAX_DEPTH, 2, 0, 12'h100));
    queue_command(make_add(chunks[0], 30, 1, MAX_DEPTH, 3, 0, 12'h100));
    queue_command(make_add(chunks[0], 250, 6, MAX_DEPTH, 4, 0, 12'h100));
    for (int k = 0; k < 4; k++) begin
      wait_idle();
      queue_command(make_add(chunks[30], 2 * k + 1, 1, MAX_DEPTH, 12'h180 + k, 0, 12'h100));
    end
    for (int i = 1; i < 30; i++) begin
      wait_idle();
      queue_command(make_add(chunks[i], 5, 1, MAX_DEPTH, i, 0, 12'h100 + i));
    end
    checkpoint("ordinary block full");
    if (committed.runs(chunks[0]) != 8)
      fail("the first chunk does not hold 8 runs");
    if (committed.runs(chunks[30]) != 9)
      fail("the two-word chunk does not hold 9 runs");

    // A chunk that grows past its order finds no block
    note("growing update with no free block is dropped");
    drops_allowed = 1;
    queue_command(make_add(chunks[0], 60, 1, MAX_DEPTH, 5, 0, 0));
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != 1)
      fail($sformatf("%0d updates dropped, expected 1", updates_dropped));
    checkpoint("first drop");
    clear_errors();

    // A delete that keeps its order takes the reserve, and the rebuild moves
    // the chunk back to its old word
    note("delete proceeds from the reserve");
    rebuilds_before = rebuilds_seen;
    queue_command(make_delete(chunks[1], 5, 1, MAX_DEPTH, 0, 12'h101));
    checkpoint("delete from the reserve");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after a one-word chunk used the reserve, expected 1", rebuilds_seen - rebuilds_before));

    // Keep the two-word chunk at 9 runs through the reserve, then update it
    // again once its rebuild is the last grant. That update follows the
    // rebuild directly with a bound of 11 runs, within the order of the block
    // that the rebuild was given, so it takes the reserve at once.
    note("follower of a rebuild takes the reserve");
    rebuilds_before = rebuilds_seen;
    queue_command(make_add(chunks[30], 1, 1, MAX_DEPTH, 12'h184, 0, 0));
    checkpoint("two-word chunk rebuilt");
    queue_command(make_add(chunks[30], 3, 1, MAX_DEPTH, 12'h185, 0, 0));
    checkpoint("follower of the rebuild");
    if (committed.runs(chunks[30]) != 9)
      fail($sformatf("the two-word chunk holds %0d runs, expected 9", committed.runs(chunks[30])));
    if (rebuilds_seen != rebuilds_before + 2)
      fail($sformatf("%0d rebuilds after two reserve uses on the two-word chunk, expected 2", rebuilds_seen - rebuilds_before));

    // Collapse the two-word chunk through the reserve. Its rebuild takes one
    // word of the old block and leaves the other free.
    note("collapse the two-word chunk through the reserve");
    rebuilds_before = rebuilds_seen;
    queue_command(make_delete(chunks[30], 0, SLOTS, MAX_DEPTH, 0, 12'h100));
    checkpoint("one word free");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after the two-word chunk used the reserve, expected 1", rebuilds_seen - rebuilds_before));
    if (shadow_pointer[chunks[30]][14:12] != 3'd0)
      fail("the collapsed chunk does not lie in one word");
    read_register(REG_FREE_WORDS, data);
    if (data != 33)
      fail($sformatf("FREE_WORDS reads %0d with one word and the reserve free, expected 33", data));

    // The last word goes to an update whose acknowledge is held
    note("stall while an acknowledge is pending");
    ack_hold = 1;
    queue_command(make_add(chunks[2], 100, 1, MAX_DEPTH, 6, 0, 0));
    wait_swaps(1);
    beats_before = beats_seen;
    queue_command(make_add(chunks[3], 100, 1, MAX_DEPTH, 7, 0, 0));
    wait_cycles(200);
    if (beats_seen != beats_before)
      fail("beats sent with no free block while an acknowledge was pending");
    if (pending_updates.size() + (presenting ? 1 : 0) != 1)
      fail("the waiting update was dropped");
    if (!vif.status_busy)
      fail("status_busy low while an update waits for a block");
    read_register(REG_ERROR, data);
    if (data[ERROR_POOL_EXHAUSTED])
      fail("POOL_EXHAUSTED set while an acknowledge was pending");
    read_register(REG_STATUS, data);
    if (!data[STATUS_BUSY])
      fail("STATUS.BUSY clear while an update waits for a block");
    ack_hold = 0;
    wait_swaps(1);
    checkpoint("stall released");

    // Every rejected kind, counted with no beat
    note("rejected commands of every kind");
    for (int kind = 0; kind < 6; kind++) begin
      command_t command;
      command = make_add(chunks[4], 9, 2, 3, 8, 0, 0);
      case (kind)
        0: command.operation = 2'd2;
        1: command.operation = 2'd3;
        2: command.count_minus_one = 8'd247;
        3: command.depth = 4'd9;
        4: command.cover_depth = 4'd15;
        default: command.reserved = 4'd8;
      endcase
      bad_before = int'(expected_count[COUNT_BAD]);
      beats_before = beats_seen;
      queue_command(command);
      wait_idle();
      if (beats_seen != beats_before)
        fail($sformatf("rejected command of kind %0d caused a beat", kind));
      if (int'(expected_count[COUNT_BAD]) != bad_before + 1)
        fail($sformatf("rejected command of kind %0d not recognized by the bench", kind));
      expect_register(REG_COUNTERS + 16'(4 * COUNT_BAD), expected_count[COUNT_BAD], "BAD_COMMANDS");
    end
    checkpoint("rejected commands");

    // The last free word serves one new chunk, the next ones are dropped
    note("new chunks until the pool is used up");
    for (int i = 63; i < 66; i++) begin
      int dropped_before;
      dropped_before = updates_dropped;
      drops_allowed = 1;
      queue_command(make_add(chunks[i], 5, 1, MAX_DEPTH, i, 0, 12'h100 + i));
      wait_idle();
      drops_allowed = 0;
      if (i == 63 && updates_dropped != dropped_before)
        fail("a new chunk was dropped while a word was free");
      if (i > 63 && updates_dropped != dropped_before + 1)
        fail("a new chunk was not dropped on a used-up pool");
    end
    checkpoint("pool used up");

    // Initialization returns every block
    clear_errors();
    initialize(3, 0);

    // In a fresh pool of three blocks these moves list a block of two words,
    // hand out its base word and then free the word above it while the base
    // is live. The two words must not merge, or one of the new chunks after
    // them is written over the base.
    note("free the buddy of a live word that was the base of a listed block");
    for (int i = 0; i < 4; i++)
      queue_command(make_add(chunks[66 + i], 5, 1, MAX_DEPTH, 12'h500 + i, 0, 12'h100));
    checkpoint("four one-word chunks");
    held_moves('{chunks[67], chunks[69]}, 12'h600);
    held_moves('{chunks[66]}, 12'h610);
    held_moves('{chunks[66]}, 12'h620);
    for (int i = 4; i < 8; i++)
      queue_command(make_add(chunks[66 + i], 5, 1, MAX_DEPTH, 12'h500 + i, 0, 12'h100));
    checkpoint("listed block handed out");
    held_moves('{chunks[73]}, 12'h630);
    for (int i = 8; i < 11; i++)
      queue_command(make_add(chunks[66 + i], 5, 1, MAX_DEPTH, 12'h500 + i, 0, 12'h100));
    checkpoint("buddy of a live base freed");

    for (int i = 0; i < 12; i++)
      queue_command(limited_command(chunks[i], 40, 32));
    checkpoint("three blocks");

    pool_whole_churn();
    pool_reserve_after_small_use();
  endtask

  // Move one-word chunks with their acknowledges held, so that the old
  // words are freed together after the new ones are allocated
  task automatic held_moves(int moved[$], int next_hop);
    ack_hold = 1;
    foreach (moved[i])
      queue_command(make_add(moved[i], 5, 1, MAX_DEPTH, next_hop + i, 0, 0));
    wait_swaps(moved.size());
    ack_hold = 0;
    checkpoint($sformatf("%0d chunks moved", moved.size()));
  endtask

  // Build a chunk of 2 * count + 1 runs, one split at a time
  function automatic void queue_odd_slots(int chunk, int count, int next_hop);
    for (int k = 0; k < count; k++)
      queue_command(make_add(chunk, 2 * k + 1, 1, MAX_DEPTH, next_hop + k, 0, 12'h100));
  endfunction

  // New one-word chunks from the first one given
  function automatic void queue_new_chunks(int first, int count);
    for (int c = first; c < first + count; c++)
      queue_command(make_add(c, 5, 1, MAX_DEPTH, 12'h400 + c % 256, 0, 12'h100));
  endfunction

  // Whole pool: reserve refills, bursts of frees, blocks moved across the pool
  task automatic pool_whole_churn();
    int big [$];
    int recent [$];
    int chunk;
    int partial;
    int filled;
    int slack;
    int dropped_before;
    int rebuilds_before;
    logic [31:0] free_words;
    initialize(32, 0);
    big = '{CHUNKS - 3, CHUNKS - 2, CHUNKS - 1};
    partial = CHUNKS - 4;

    // Three chunks of 131 runs and one of 21 runs
    note("build three chunks of 131 runs and one of 21 runs");
    for (int k = 0; k < 65; k++)
      foreach (big[i])
        queue_command(make_add(big[i], 2 * k + 1, 1, MAX_DEPTH, 12'h200 + 4 * k + i, 0, 12'h100));
    queue_odd_slots(partial, 10, 12'h300);
    checkpoint("large chunks built");

    // Fill every word beside the reserve with one-word chunks
    read_register(REG_FREE_WORDS, free_words);
    filled = int'(free_words) - 32;
    note($sformatf("fill the pool with %0d one-word chunks", filled));
    queue_new_chunks(0, filled);
    checkpoint("pool full");

    // Each collapse takes the reserve, frees the upper part of the new block at
    // once and refills the reserve from its old block after the acknowledge
    note("collapse the large chunks back to back");
    foreach (big[i])
      queue_command(make_add(big[i], 0, SLOTS, MAX_DEPTH, 12'h380 + i, 0, 0));
    checkpoint("collapsed");

    // Every update moves its chunk to another word. Keep the same chunk at
    // least four updates apart, because a follower's bound can reach order 1
    // and the free words may all be single words by then.
    note("move one-word chunks across the pool");
    for (int i = 0; i < 600; i++) begin
      do
        chunk = random_range(0, filled - 1);
      while (recent.size() > 0 && chunk inside {recent});
      recent.push_back(chunk);
      if (recent.size() > 4)
        void'(recent.pop_front());
      queue_command(limited_command(chunk, 6, 16), random_chance(80) ? 0 : random_range(1, 3));
      last_moved = chunk;
    end
    checkpoint("moves");

    // Free one word of each buddy pair while the other word stays live. The
    // listing group is the one tested before, so that each group is tested
    // as the fill left it.
    note("free one word of every buddy pair, group by group");
    for (int group = 0; group < POOL_WORDS / 32; group++)
      for (int parity = 0; parity < 2; parity++)
        for (int half = 0; half < 2; half++)
          move_pair_halves((group + POOL_WORDS / 32 - 1) % (POOL_WORDS / 32), group, parity, half);
    checkpoint("pair halves");

    // The same for order-1 and order-3 blocks, whose words merge before the
    // test, with 16 moves or fewer in each burst
    note("free every other order-1 block, group by group");
    for (int group = 0; group < POOL_WORDS / 64; group++)
      for (int parity = 0; parity < 2; parity++)
        for (int first = 0; first < 16; first += 4)
          move_blocks(1, group, parity, first, 4);
    checkpoint("order-1 blocks");
    note("free every other order-3 block, group by group");
    for (int group = 0; group < POOL_WORDS / 256; group++)
      for (int parity = 0; parity < 2; parity++)
        for (int first = 0; first < 16; first += 2)
          move_blocks(3, group, parity, first, 2);
    checkpoint("order-3 blocks");

    // Use the words that the collapses freed
    read_register(REG_FREE_WORDS, free_words);
    slack = int'(free_words) - 32;
    note($sformatf("use the last %0d words beside the reserve", slack));
    queue_new_chunks(filled, slack);
    checkpoint("pool full again");

    // An update that keeps an order-2 chunk within 32 runs may take the reserve
    note("update of the 21-run chunk takes the reserve");
    rebuilds_before = rebuilds_seen;
    dropped_before = updates_dropped;
    drops_allowed = 1;
    queue_command(make_delete(partial, 3, 1, MAX_DEPTH, 0, 12'h100));
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before)
      fail($sformatf("update of chunk %0d within its order was dropped with the reserve free", partial));
    checkpoint("order-2 update from the reserve");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after the 21-run chunk used the reserve, expected 1", rebuilds_seen - rebuilds_before));
  endtask

  // Chunk on each word of a group, -1 where the word holds no one-word chunk
  function automatic void map_group(int group, ref int word_chunk[32]);
    int base;
    for (int i = 0; i < 32; i++)
      word_chunk[i] = -1;
    for (int c = 0; c < CHUNKS; c++) begin
      base = int'(shadow_pointer[c][9:0]);
      if (shadow_pointer[c][15] && shadow_pointer[c][14:12] == 3'd0 && base / 32 == group)
        word_chunk[base % 32] = c;
    end
  endfunction

  // A direct follower's bound is its leader's plus two, which can reach
  // order 1, so the chunk moved last is not moved first in the next burst
  int last_moved = -1;

  // Free words of one parity in half a listing group, then the buddy
  // positions in the test group from the top down, each while its buddy word
  // is live. The acknowledges are held, so the frees come together after
  // every allocation.
  task automatic move_pair_halves(int list_group, int test_group, int parity, int half);
    int list_chunk [32];
    int test_chunk [32];
    int count;
    int position;
    map_group(list_group, list_chunk);
    map_group(test_group, test_chunk);
    ack_hold = 1;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      position = 16 * half + 2 * i + parity;
      if (list_chunk[position] >= 0 && list_chunk[position ^ 1] >= 0 && list_chunk[position] != last_moved) begin
        queue_command(limited_command(list_chunk[position], 6, 16));
        count++;
      end
    end
    for (int i = 7; i >= 0; i--) begin
      position = 16 * half + 2 * i + parity;
      if (test_chunk[position ^ 1] >= 0 && test_chunk[position] >= 0) begin
        queue_command(limited_command(test_chunk[position ^ 1], 6, 16));
        last_moved = test_chunk[position ^ 1];
        count++;
      end
    end
    wait_swaps(count);
    ack_hold = 0;
    wait_idle();
  endtask

  // Free every word of blocks of one order and parity, from the top of a
  // group of 32 such blocks down, while each buddy block is live
  task automatic move_blocks(int order, int group, int parity, int first, int count);
    int size;
    int base;
    int word_chunk [];
    int part [32];
    int victim;
    int freed;
    bit usable;
    int moves;
    size = 1 << order;
    base = 32 * size * group;
    word_chunk = new[32 * size];
    for (int g = 0; g < size; g++) begin
      map_group(base / 32 + g, part);
      for (int i = 0; i < 32; i++)
        word_chunk[32 * g + i] = part[i];
    end
    ack_hold = 1;
    moves = 0;
    for (int i = first + count - 1; i >= first; i--) begin
      victim = 2 * i + parity;
      freed = victim ^ 1;
      usable = word_chunk[size * freed] != last_moved;
      for (int w = 0; w < size; w++)
        usable &= word_refs[base + size * victim + w] > 0 && word_chunk[size * freed + w] >= 0;
      if (usable) begin
        for (int w = 0; w < size; w++)
          queue_command(limited_command(word_chunk[size * freed + w], 6, 16));
        last_moved = word_chunk[size * freed + size - 1];
        moves += size;
      end
    end
    wait_swaps(moves);
    ack_hold = 0;
    wait_idle();
  endtask

  // Full pool: a one-word chunk takes the reserve, then a full chunk is deleted
  task automatic pool_reserve_after_small_use();
    int full;
    int single;
    int dropped_before;
    int rebuilds_before;
    logic [31:0] free_words;
    initialize(3, 0);
    full = CHUNKS - 1;
    single = 0;

    note("fill a pool of three blocks: one full chunk, 32 one-word chunks, the reserve");
    queue_odd_slots(full, 65, 12'h200);
    checkpoint("full chunk built");
    read_register(REG_FREE_WORDS, free_words);
    if (free_words != 64)
      fail($sformatf("FREE_WORDS reads %0d with one full chunk in three blocks", free_words));
    queue_new_chunks(single, 32);
    checkpoint("ordinary blocks full");

    note("delete on a one-word chunk builds its image in the reserve");
    rebuilds_before = rebuilds_seen;
    queue_command(make_delete(single, 5, 1, MAX_DEPTH, 0, 12'h100));
    checkpoint("one-word chunk rebuilt out of the reserve");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after the one-word chunk used the reserve, expected 1", rebuilds_seen - rebuilds_before));
    read_register(REG_FREE_WORDS, free_words);
    if (free_words != 32)
      fail($sformatf("FREE_WORDS reads %0d after the rebuild, expected the 32 words of the reserve", free_words));

    // Deletes must still proceed in a full pool, including one on a full chunk
    note("delete on the full chunk");
    dropped_before = updates_dropped;
    drops_allowed = 1;
    queue_command(make_delete(full, 1, 1, MAX_DEPTH, 0, 12'h100));
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before)
      fail($sformatf("delete on full chunk %0d was dropped after a one-word chunk used the reserve", full));
    checkpoint("delete on a full chunk");

    // The full chunk's old block becomes the reserve, so no rebuild follows
    if (rebuilds_seen != rebuilds_before + 1)
      fail("a rebuild followed the delete on the full chunk");
  endtask

  // Dropped, extra and mismatched acknowledges
  task automatic test_acks();
    int chunks [$];
    logic [31:0] data;
    ack_delay_min = 2;
    ack_delay_max = 6;
    initialize(4);
    write_register(REG_ACK_TIMEOUT, 80);
    write_register(REG_ACK_QUIET, 300);
    pick_chunks(6, chunks);
    for (int round = 0; round < 3; round++)
      foreach (chunks[i])
        queue_command(limited_command(chunks[i], 20, 16));
    checkpoint("chunks built");

    // Dropped acknowledge, found by the timeout
    note("dropped acknowledge");
    ack_drop_count = 1;
    queue_command(limited_command(chunks[0], 20, 16));
    wait_swaps(1);
    ack_hold = 1;
    queue_command(limited_command(chunks[1], 20, 16));
    queue_command(limited_command(chunks[2], 20, 16));
    wait_swaps(2);
    wait (recovery_start >= 0);
    wait_cycles(10);
    ack_hold = 0;
    queue_command(limited_command(chunks[3], 20, 16));
    wait_cycles(20);
    read_register(REG_STATUS, data);
    if (!data[STATUS_RECOVERY] || !data[STATUS_BUSY])
      fail($sformatf("STATUS %h during recovery", data));
    checkpoint("timeout");
    clear_errors();

    // Extra acknowledge while nothing is outstanding
    note("extra acknowledge");
    recovery_start = -1;
    extra_ack_chunk = chunks[4];
    extra_ack_request = 1;
    wait (recovery_start >= 0);
    queue_command(limited_command(chunks[4], 20, 16));
    wait_cycles(60);
    extra_ack_chunk = chunks[5];
    extra_ack_request = 1;
    checkpoint("extra");
    clear_errors();

    // Mismatched acknowledge with three swaps outstanding
    note("mismatched acknowledge");
    recovery_start = -1;
    ack_hold = 1;
    queue_command(limited_command(chunks[5], 20, 16));
    queue_command(limited_command(chunks[0], 20, 16));
    queue_command(limited_command(chunks[1], 20, 16));
    wait_swaps(3);
    ack_corrupt_next = 1;
    ack_hold = 0;
    wait (recovery_start >= 0);
    checkpoint("mismatch");
    clear_errors();

    // A zero timeout never fires
    note("ACK_TIMEOUT 0 disables the timeout");
    recovery_start = -1;
    write_register(REG_ACK_TIMEOUT, 0);
    ack_hold = 1;
    queue_command(limited_command(chunks[2], 20, 16));
    wait_swaps(1);
    wait_cycles(400);
    ack_hold = 0;
    checkpoint("no timeout");
    write_register(REG_ACK_TIMEOUT, 80);

    // Cycle blocks through the small pool around the leaked ones
    note("traffic around leaked blocks");
    ack_delay_max = 30;
    for (int i = 0; i < 60; i++)
      queue_command(limited_command(chunks[random_range(0, 5)], 24, 32), random_range(0, 3));
    checkpoint("after leaks");

    // Initialization returns the leaked blocks
    initialize(4, 0, 300);
    queue_command(limited_command(chunks[0], 24, 32));
    checkpoint("re-initialized");
  endtask

  // Traffic that keeps the engine busy for a while
  task automatic queue_traffic(int chunks[$], int count);
    for (int i = 0; i < count; i++)
      queue_command(random_command(chunks[random_range(0, chunks.size() - 1)], random_chance(50) ? 16 : 256, 25),
                    random_chance(70) ? 0 : random_range(1, 4));
  endtask

  // Core reset in mid-traffic, then initialization and traffic
  task automatic test_core_reset();
    int chunks [$];
    ack_delay_min = 1;
    ack_delay_max = 20;
    ready_percent = 70;
    initialize(32);
    pick_chunks(10, chunks);
    queue_traffic(chunks, 80);
    checkpoint("before the reset");

    // Reset with a beat held on the bus
    note("core reset with a beat held");
    queue_traffic(chunks, 150);
    wait_cycles(random_range(300, 600));
    ready_low_until = cycle + 40;
    wait_cycles(10);
    off_edge_delay();
    pulse_resets(1, 0);
    if (!presenting)
      fail("no update offered as the core reset ended");
    wait_cycles(20);
    if (swaps_checked == 0)
      fail("no swap before the reset");
    check_reset_values("after the core reset");
    initialize(32);
    checkpoint("traffic after the reset");

    // Reset during initialization
    note("core reset during initialization");
    wait_acks_drained();
    write_register(REG_POOL_BLOCKS, 32);
    start_initialization(32);
    write_register(REG_CONTROL, 1);
    wait (init_next_chunk > 300);
    off_edge_delay();
    pulse_resets(1, 0);
    wait_cycles(20);
    initialize(32);
    queue_traffic(chunks, 60);
    checkpoint("after the second reset");

    // Reset with prompt traffic and tw_ready high
    note("core reset with tw_ready high");
    ready_percent = 100;
    queue_traffic(chunks, 100);
    wait_cycles(random_range(200, 400));
    off_edge_delay();
    pulse_resets(1, 0);
    if (!presenting)
      fail("no update offered as the core reset ended");
    wait_cycles(20);
    initialize(32);
    checkpoint("after the third reset");

    forgotten_grants();
    followers_after_reset();
  endtask

  // Same-chunk followers among the first grants after a core reset, sent
  // back to back so that each is counted before the image it follows has
  // closed. The chunk grows by two runs an update (3, 5, 7 and 9), so the
  // last one needs a block of two words.
  task automatic followers_after_reset();
    int chunks [$];
    int x;
    int y;
    pick_chunks(2, chunks);
    x = chunks[0];
    y = chunks[1];
    note($sformatf("core reset, then chunk %0d, chunk %0d and three followers on chunk %0d", x, y, x));
    off_edge_delay();
    pulse_resets(1, 0);
    wait_cycles(20);
    initialize(32);
    queue_command(make_add(x, 10, 20, 4, 12'h1E1, 0, 12'h1E0));
    queue_command(make_add(y, 10, 20, 4, 12'h1E2, 0, 12'h1E0));
    for (int i = 0; i < 3; i++)
      queue_command(make_add(x, 40 + 30 * i, 20, 4, 12'h1E3 + i, 0, 0));
    checkpoint("followers after the reset");
    if (committed.runs(x) != 9)
      fail($sformatf("chunk %0d holds %0d runs, expected 9", x, committed.runs(x)));
  endtask

  // The first update after an initialization, with or without a core reset,
  // on a chunk that one of the last two grants named. It must start from
  // the empty chunk, so it covers only part of the chunk and any image
  // forwarded from before shows in the other slots.
  task automatic forgotten_grants();
    int chunks [$];
    int x;
    int y;
    ack_delay_min = 1;
    ack_delay_max = 4;
    ready_percent = 100;
    pick_chunks(2, chunks);
    x = chunks[0];
    y = chunks[1];

    note($sformatf("INIT with chunk %0d granted last", x));
    queue_command(make_add(x, 0, SLOTS, 3, 12'h1C1, 0, 12'h1C0));
    checkpoint("last grant before INIT");
    initialize(32);
    queue_command(make_add(x, 10, 20, 4, 12'h1C2, 0, 12'h1C0));
    checkpoint("first update after INIT");

    note($sformatf("INIT with chunk %0d granted before the last", x));
    queue_command(make_add(x, 0, SLOTS, 3, 12'h1C3, 0, 12'h1C0));
    queue_command(make_add(y, 0, SLOTS, 3, 12'h1C4, 0, 12'h1C0));
    checkpoint("two grants before INIT");
    initialize(32);
    queue_command(make_add(x, 40, 20, 4, 12'h1C5, 0, 12'h1C0));
    checkpoint("first update after INIT at distance 2");

    note($sformatf("core reset with chunk %0d granted last", x));
    queue_command(make_add(x, 0, SLOTS, 3, 12'h1C6, 0, 12'h1C0));
    checkpoint("last grant before the reset");
    off_edge_delay();
    pulse_resets(1, 0);
    wait_cycles(20);
    initialize(32);
    queue_command(make_add(x, 70, 20, 4, 12'h1C7, 0, 12'h1C0));
    checkpoint("first update after the core reset");
  endtask

  // Register behavior
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [$];
    logic [15:0] read_write [$];
    int rejected_sizes [$];
    int chunks [$];
    check_reset_values("after power-up");
    read_write = '{REG_RUN_BASE, REG_BITMAP_BASE, REG_POINTER_BASE, REG_ACK_TIMEOUT, REG_ACK_QUIET};
    rejected_sizes = '{0, 1, 33, 63};

    // Read and write masks
    note("read/write registers");
    foreach (read_write[i]) begin
      write_register(read_write[i], 32'hFFFF_FFFF);
      expect_register(read_write[i], 32'h0000_FFFF, "RW register");
      write_register(read_write[i], 32'h5A5A_1230 + 32'(i));
      expect_register(read_write[i], 32'h0000_1230 + 32'(i), "RW register");
    end
    write_register(REG_ACK_TIMEOUT, 32'h0400);
    write_register(REG_ACK_QUIET, 32'h0800);
    write_register(REG_POOL_BLOCKS, 32'hFFFF_FFFF);
    expect_register(REG_POOL_BLOCKS, 32'h3F, "POOL_BLOCKS");
    write_register(REG_POOL_BLOCKS, 32'h0000_0105);
    expect_register(REG_POOL_BLOCKS, 32'h05, "POOL_BLOCKS");

    // Read-only registers ignore writes
    write_register(REG_ID, 0);
    write_register(REG_STATUS, 32'hF);
    write_register(REG_FREE_WORDS, 32'h7FF);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_FREE_WORDS, 0, "FREE_WORDS");

    // Unmapped and unaligned addresses
    note("unmapped addresses");
    unmapped = '{16'h0028, 16'h002C, 16'h0030, 16'h0038, 16'h003C, 16'h0064, 16'h0080, 16'h0100,
                 16'h1010, 16'h4040, 16'h8008, 16'hFFFC, 16'h0001, 16'h0012, 16'h0043, 16'h001E};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address");
    end
    expect_register(REG_RUN_BASE, 32'h1230, "RUN_BASE after unmapped writes");
    expect_register(REG_POOL_BLOCKS, 32'h05, "POOL_BLOCKS after unmapped writes");
    expect_register(REG_ERROR, 0, "ERROR after unmapped writes");

    // Initialization rejected for a pool size out of range
    note("INIT rejection");
    foreach (rejected_sizes[i]) begin
      write_register(REG_POOL_BLOCKS, rejected_sizes[i]);
      write_register(REG_CONTROL, 1);
      set_error(ERROR_INIT_REJECTED, "");
      wait_cycles(100);
      expect_register(REG_STATUS, 0, "STATUS after a rejected INIT");
      expect_register(REG_ERROR, 32'h20, "ERROR after a rejected INIT");
    end
    if (beats_seen != 0)
      fail("a rejected INIT sent beats");
    write_register(REG_ERROR, 32'h1F);
    expect_register(REG_ERROR, 32'h20, "ERROR after clearing other bits");
    clear_errors();
    expect_register(REG_ERROR, 0, "ERROR after clearing");

    // Accesses during initialization, with slow acknowledges
    note("accesses during initialization");
    ack_delay_min = 30;
    ack_delay_max = 30;
    write_register(REG_ACK_QUIET, 128);
    write_register(REG_RUN_BASE, 16'hFFF0);
    write_register(REG_BITMAP_BASE, 16'h0400);
    write_register(REG_POINTER_BASE, 16'hFC00);
    write_register(REG_POOL_BLOCKS, 5);
    start_initialization(5);
    write_register(REG_CONTROL, 1);
    read_register(REG_STATUS, data);
    if (data != 32'h6)
      fail($sformatf("STATUS %h during initialization, expected INIT_ACTIVE and BUSY", data));
    write_register(REG_POOL_BLOCKS, 7);
    write_register(REG_CONTROL, 1);
    set_error(ERROR_INIT_REJECTED, "");
    expect_register(REG_ERROR, 32'h20, "ERROR after INIT during initialization");
    wait (engine_state == ENGINE_READY);
    wait_cycles(40);
    expect_register(REG_STATUS, 1, "STATUS after initialization");
    expect_register(REG_FREE_WORDS, 160, "FREE_WORDS of five blocks");
    expect_register(REG_POOL_BLOCKS, 7, "POOL_BLOCKS written during initialization");
    clear_errors();

    // Counters and error bits from traffic
    note("counters");
    ack_delay_min = 1;
    ack_delay_max = 4;
    pick_chunks(6, chunks);
    for (int i = 0; i < 30; i++)
      queue_command(limited_command(chunks[i % 6], 40, 32));
    queue_command(bad_command(chunks[0]));
    queue_command(bad_command(chunks[1]));
    checkpoint("traffic");
    read_register(REG_LINK_ACCESSES, data);
    note($sformatf("LINK_ACCESSES %0d after 30 updates", data));
    for (int i = 0; i < COUNTERS; i++)
      write_register(REG_COUNTERS + 16'(4 * i), random_word());
    write_register(REG_LINK_ACCESSES, 32'hFFFF_FFFF);
    check_counters();
    expect_register(REG_LINK_ACCESSES, 0, "LINK_ACCESSES after a write");
    write_register(REG_ERROR, 32'h2);
    check_error_register();
    clear_errors();

    // Bases change between updates
    note("base registers changed while idle");
    write_register(REG_RUN_BASE, 16'h0123);
    write_register(REG_POINTER_BASE, 16'hFFFF);
    queue_command(limited_command(chunks[2], 40, 32));
    checkpoint("new bases");

    // Busy while a swap is outstanding, INIT rejected then
    note("INIT while busy");
    ack_hold = 1;
    queue_command(limited_command(chunks[3], 40, 32));
    wait_swaps(1);
    read_register(REG_STATUS, data);
    if (data != 32'h5)
      fail($sformatf("STATUS %h with a swap outstanding, expected READY and BUSY", data));
    if (!vif.status_busy)
      fail("status_busy low with a swap outstanding");
    write_register(REG_CONTROL, 1);
    set_error(ERROR_INIT_REJECTED, "");
    ack_hold = 0;
    checkpoint("INIT while busy");
    clear_errors();

    // Base registers written while beats are on the bus. Each new value
    // differs in bit 15, so only one of the two bases puts a beat inside the
    // pool or the pointer table, and the bench can tell which one it used.
    note("base registers written while busy");
    for (int i = 0; i < 60; i++)
      queue_command(limited_command(chunks[i % 6], 40, 32));
    wait_cycles(40);
    for (int kind = 0; kind < 3; kind++) begin
      write_base(base_kind_t'(kind), current_base(base_kind_t'(kind)) ^ 16'h8000);
      if (update_items.size() == 0 && !presenting)
        fail("traffic ended before a base write while busy was done");
    end
    checkpoint("bases written while busy");
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("beats addressed by %s after its write began: %0d on the old value, %0d on the new",
                     base_name(base_kind_t'(kind)), base_beats_old[kind], base_beats_new[kind]));
      if (base_beats_new[kind] == 0)
        fail($sformatf("no beat used the new %s", base_name(base_kind_t'(kind))));
    end

    // FREE_WORDS keeps an outstanding swap's old block until the free, and
    // has counted the free by the time status_busy falls
    note("FREE_WORDS around an acknowledged swap");
    ack_hold = 1;
    queue_command(limited_command(chunks[4], 40, 32));
    wait_swaps(1);
    wait_cycles(20);
    if (free_words_with_swaps() == expected_free_words())
      fail("the held swap has no old block to free");
    expect_register(REG_FREE_WORDS, free_words_with_swaps(), "FREE_WORDS with a swap outstanding");
    ack_hold = 0;
    wait (ack_queue.size() == 0);
    wait (!vif.status_busy);
    expect_register(REG_FREE_WORDS, expected_free_words(), "FREE_WORDS as status_busy falls");
    checkpoint("free counted");

    // Initialization while ready invalidates every chunk and holds updates back
    note("INIT while ready");
    wait_acks_drained();
    write_register(REG_POOL_BLOCKS, 4);
    start_initialization(4);
    write_register(REG_CONTROL, 1);
    wait (init_next_chunk > 0);
    foreach (chunks[i])
      queue_command(limited_command(chunks[i], 40, 32));
    wait (engine_state == ENGINE_READY);
    checkpoint("after the second initialization");
  endtask

  // Resets alone, together and across a control transfer
  task automatic test_resets();
    int chunks [$];
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    ack_delay_min = 1;
    ack_delay_max = 10;
    ready_percent = 80;
    initialize(32);
    pick_chunks(8, chunks);

    // Control reset alone in mid-traffic, with a transfer abandoned
    note("control reset in mid-traffic");
    queue_traffic(chunks, 120);
    wait_cycles(random_range(100, 300));
    fork
      begin
        cfg_transfer(1, REG_ACK_QUIET, 32'h0900, data, completed);
      end
      begin
        repeat (random_range(1, 6)) @(posedge vif.clk_cfg);
        off_edge_delay();
        pulse_resets(0, 1);
      end
    join
    if (!vif.rst_cfg_n)
      @(posedge vif.rst_cfg_n);
    cfg_transfer(0, REG_ID, 0, data, completed);
    if (!completed || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the control reset returned %h", data));
    read_register(REG_ACK_QUIET, value);
    if (value != 32'h0800 && value != 32'h0900)
      fail($sformatf("ACK_QUIET reads %h after an abandoned write of 0900", value));
    ack_quiet = int'(value);
    checkpoint("control reset");

    // Core reset alone in mid-traffic, with an access right after it
    note("core reset in mid-traffic");
    queue_traffic(chunks, 120);
    wait_cycles(random_range(100, 300));
    off_edge_delay();
    fork
      pulse_resets(1, 0);
      begin
        @(posedge vif.rst_core_n);
        cfg_transfer(0, REG_ID, 0, data, completed);
        if (!completed || data != ID_VALUE)
          fail($sformatf("ID read in the first cycle after the core reset returned %h", data));
      end
    join
    expect_register(REG_STATUS, 0, "STATUS after the core reset");
    initialize(32);
    queue_traffic(chunks, 60);
    checkpoint("core reset");

    // Both resets together from a random state
    note("both resets from a random state");
    queue_traffic(chunks, 100);
    write_register(REG_ACK_TIMEOUT, 16'h0200 + random_range(0, 255));
    wait_cycles(random_range(50, 400));
    fork
      begin
        cfg_transfer(random_range(0, 1), REG_ACK_QUIET, 32'h0A00, data, completed);
      end
      begin
        repeat (random_range(0, 8)) @(posedge vif.clk_cfg);
        off_edge_delay();
        pulse_resets(1, 1);
        cfg_transfer(0, REG_ID, 0, data, completed);
        if (!completed || data != ID_VALUE)
          fail($sformatf("ID read in the first cycle after both resets returned %h", data));
      end
    join
    check_reset_values("after both resets");
    initialize(32);
    queue_traffic(chunks, 40);
    checkpoint("both resets");

    // A reset in each cycle of a control transfer
    sweep_transfer_resets();
  endtask

  task automatic sweep_transfer_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit completed;
    bit acked_before_reset;
    bit transfer_finished;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("sweep a %s reset over a write transfer", kind == 0 ? "core" : kind == 1 ? "control" : "combined"));
      for (int offset = (kind == 0) ? -1 : 0; offset <= ((kind == 2) ? 6 : 10); offset++) begin
        old_value = 16'h1000 + 16'(offset + 4);
        new_value = 16'h2000 + 16'(random_range(0, 255));
        write_register(REG_RUN_BASE, old_value);
        transfer_finished = 0;
        acked_before_reset = 0;
        fork
          begin
            if (offset < 0)
              wait (!vif.rst_core_n);
            cfg_transfer(1, REG_RUN_BASE, new_value, data, completed);
            transfer_finished = 1;
          end
          begin
            if (offset < 0) begin
              @(posedge vif.clk_cfg);
              #(cfg_period_ns * 0.3);
            end else begin
              wait (vif.cfg_req);
              repeat (offset) @(posedge vif.clk_cfg);
              #(cfg_period_ns * (0.1 + 0.8 * real'(random_range(0, 100)) / 100.0));
            end
            acked_before_reset = transfer_finished || (cfg_open && !vif.cfg_req);
            pulse_resets(kind != 1, kind != 0);
          end
        join
        wait_cycles(40);
        read_register(REG_RUN_BASE, value);
        case (kind)
          0: begin
            if (value != 32'(new_value) && value != 0)
              fail($sformatf("core reset at transfer cycle %0d: RUN_BASE %h, expected %h or 0", offset, value, new_value));
            if (offset < 0 && value != 32'(new_value))
              fail($sformatf("write raised during the core reset left RUN_BASE %h", value));
            if (acked_before_reset && value != 0)
              fail($sformatf("write acknowledged before the core reset survived it (RUN_BASE %h)", value));
            if (!completed)
              fail($sformatf("write not completed across a core reset at transfer cycle %0d", offset));
          end
          1: begin
            if (value != 32'(new_value) && value != 32'(old_value))
              fail($sformatf("control reset at transfer cycle %0d: RUN_BASE %h, expected %h or %h",
                             offset, value, old_value, new_value));
            if ((completed || acked_before_reset) && value != 32'(new_value))
              fail($sformatf("acknowledged write lost by a control reset at transfer cycle %0d", offset));
          end
          default:
            if (value != 0)
              fail($sformatf("both resets at transfer cycle %0d: RUN_BASE %h, expected 0", offset, value));
        endcase
        run_base = value[15:0];
        if (kind == 0) begin
          cfg_transfer(0, REG_ID, 0, data, completed);
          if (data != ID_VALUE)
            fail($sformatf("ID reads %h after the sweep step", data));
        end
      end
    end

    // Reads across a core reset return either a value from before or after it
    note("sweep a core reset over a read transfer");
    for (int offset = 0; offset <= 10; offset += 2) begin
      fork
        begin
          cfg_transfer(0, REG_ID, 0, data, completed);
        end
        begin
          wait (vif.cfg_req);
          repeat (offset) @(posedge vif.clk_cfg);
          #(cfg_period_ns * 0.45);
          pulse_resets(1, 0);
        end
      join
      if (!completed || data != ID_VALUE)
        fail($sformatf("ID read across a core reset at transfer cycle %0d returned %h", offset, data));
    end
    wait_cycles(40);
    check_reset_values("after the sweeps");
  endtask

  // Counterexamples of the protocol models, one case each
  task automatic test_replay();
    ack_delay_min = 1;
    ack_delay_max = 4;
    initialize(8, 1, 512);
    write_register(REG_ACK_TIMEOUT, 64);
    replay_late_acknowledge();
    replay_three_updates();
    replay_later_follower();
    replay_swap_before_written();
    replay_shrunk_block();
    replay_follower_distances();
    replay_distance_two_bound();
    replay_init_overdue_acknowledge();
    replay_init_waits_for_acknowledges();
    replay_acknowledges_before_reset();
    replay_same_chunk_after_wait();
  endtask

  // Late acknowledge after a timeout
  task automatic replay_late_acknowledge();
    int chunk;
    int lookup;
    longint first_swap;
    note("case: late acknowledge after a timeout");
    chunk = random_range(0, CHUNKS - 1);
    recovery_start = -1;
    ack_hold = 1;
    queue_command(make_add(chunk, 10, 20, 4, 12'h0A1, 0, 12'h0A0));
    wait_swaps(1);
    first_swap = last_swap_cycle;
    lookup = hold_lookup(chunk);
    wait (recovery_start >= 0);

    // The second update's swap waits for the end of recovery
    queue_command(make_add(chunk, 40, 20, 4, 12'h0A2, 0, 12'h0A0));
    wait (cycle >= first_swap + 200);
    ack_allow = 1;
    wait_swaps(1);
    if (last_swap_cycle < recovery_end - 2)
      fail("second swap sent during recovery");
    wait_cycles(30);
    end_lookup(lookup);
    ack_hold = 0;
    checkpoint("late acknowledge");
    clear_errors();
  endtask

  // Three updates on one chunk, the last two back to back
  task automatic replay_three_updates();
    int chunk;
    note("case: three updates on one chunk");
    chunk = random_range(0, CHUNKS - 1);
    queue_command(make_add(chunk, 3, 5, 2, 12'h0B1, 0, 12'h0B0));
    wait_idle();
    queue_command(make_add(chunk, 100, 5, 2, 12'h0B2, 0, 0));
    queue_command(make_add(chunk, 200, 5, 2, 12'h0B3, 0, 0));
    checkpoint("three updates");
  endtask

  // Later follower while the first image is still on its way to the RAMs
  task automatic replay_later_follower();
    int first;
    int other;
    note("case: later follower before the first image is written");
    first = random_range(0, CHUNKS / 2 - 1);
    other = first + CHUNKS / 2;
    ready_low_after_accept = 40;
    queue_command(make_add(first, 7, 30, 3, 12'h0C1, 0, 12'h0C0));
    queue_command(make_add(other, 9, 30, 3, 12'h0C2, 0, 12'h0C0));
    queue_command(make_add(first, 20, 30, 5, 12'h0C3, 0, 0));
    checkpoint("later follower");

    // Again with the middle update on a full chunk
    note("grow a full chunk for the second run of the case");
    for (int k = 0; k < SLOTS / 2; k++)
      queue_command(make_add(other, 2 * k + 1, 1, MAX_DEPTH, random_next_hop(), 0, 12'h0C4));
    checkpoint("full chunk");
    ready_low_after_accept = 40;
    queue_command(make_add(first, 60, 30, 6, 12'h0C5, 0, 0));
    queue_command(make_add(other, 64, 1, MAX_DEPTH, 12'h0C6, 0, 0));
    queue_command(make_add(first, 70, 30, 7, 12'h0C7, 0, 0));
    checkpoint("later follower behind a full chunk");
  endtask

  // A follower offered in each cycle of a window that ends with the first swap beat
  task automatic replay_swap_before_written();
    int first;
    int other;
    longint accepted;
    int latency;
    int spacing;
    note("case: swap beat before the RAM writes");
    first = random_range(0, CHUNKS / 2 - 1);
    other = first + CHUNKS / 2;
    queue_command(make_add(first, 5, 10, 3, 12'h0D0, 0, 12'h0D0));
    wait_queue_empty();
    accepted = last_accept_cycle;
    queue_command(make_add(other, 5, 10, 3, 12'h0D1, 0, 12'h0D0));
    wait_queue_empty();
    spacing = int'(last_accept_cycle - accepted);
    wait_swaps(1);
    latency = int'(last_swap_cycle - accepted);
    wait_idle();
    for (int offset = 0; offset < 8; offset++) begin
      queue_command(make_add(first, 30 + offset, 4, 4, 12'h0D2 + offset, 0, 0));
      queue_command(make_add(other, 30 + offset, 4, 4, 12'h0D2 + offset, 0, 0));
      queue_command(make_add(first, 60 + offset, 4, 5, 12'h0DA + offset, 0, 0),
                    maximum(0, latency - offset - spacing - 1));
      wait_idle();
    end
    checkpoint("swap before written");
  endtask

  // Follower of an update whose block shrank to its exact order
  task automatic replay_shrunk_block();
    int chunk;
    int other;
    int dropped_before;
    int fill;
    logic [31:0] free_words;
    note("case: follower of an update whose block shrank");
    initialize(2, 0, 512);
    chunk = random_range(0, CHUNKS / 2 - 1);
    other = chunk + CHUNKS / 2;
    queue_command(make_add(chunk, 10, 1, MAX_DEPTH, 12'h0E1, 0, 12'h0E0));
    queue_command(make_add(chunk, 20, 21, MAX_DEPTH, 12'h0E2, 0, 12'h0E0));
    queue_command(make_add(chunk, 50, 1, MAX_DEPTH, 12'h0E3, 0, 12'h0E0));
    queue_command(make_add(chunk, 250, 6, MAX_DEPTH, 12'h0E4, 0, 12'h0E0));
    checkpoint("eight runs");
    if (committed.runs(chunk) != 8)
      fail($sformatf("chunk %0d holds %0d runs, expected 8", chunk, committed.runs(chunk)));

    // Inside the fourth run with its own entry: bound 10 runs, exact 8
    queue_command(make_add(chunk, 25, 6, MAX_DEPTH, 12'h0E2, 0, 0));
    queue_command(make_add(other, 1, 1, MAX_DEPTH, 12'h0E5, 0, 12'h0E0));
    queue_command(make_add(chunk, 100, 1, MAX_DEPTH, 12'h0E6, 0, 0));
    checkpoint("shrunk block and follower");
    read_register(REG_FREE_WORDS, free_words);

    // Use every free word, one new chunk at a time
    fill = int'(free_words) - 32;
    for (int i = 0; i < fill; i++) begin
      queue_command(make_add((other + 1 + i) % CHUNKS, 1, 1, MAX_DEPTH, 12'h0E7, 0, 12'h0E0));
      wait_idle();
    end
    checkpoint("pool filled");
    initialize(8, 0, 512);
    write_register(REG_ACK_TIMEOUT, 64);
  endtask

  // Followers at distance 1 and 2 on an empty chunk
  task automatic replay_follower_distances();
    int chunk;
    int other;
    note("case: follower at distance 1 and 2");
    chunk = random_range(0, CHUNKS / 4 - 1);
    other = chunk + CHUNKS / 4;
    queue_command(make_add(chunk, 10, 30, 3, 12'h141, 0, 12'h140));
    queue_command(make_add(chunk, 20, 30, 4, 12'h142, 0, 12'h140));
    queue_command(make_add(chunk, 30, 30, 5, 12'h143, 0, 12'h140));
    queue_command(make_add(other, 40, 30, 3, 12'h144, 0, 12'h140));
    queue_command(make_add(chunk, 40, 30, 6, 12'h145, 0, 12'h140));
    checkpoint("followers at distance 1 and 2");
  endtask

  // A follower at distance 2 takes the bound of the job that it follows
  task automatic replay_distance_two_bound();
    int chunk;
    int other;
    note("case: bound of a follower at distance 2");
    chunk = random_range(CHUNKS / 2, 3 * CHUNKS / 4 - 1);
    other = chunk + CHUNKS / 4;
    queue_command(make_add(chunk, 10, 1, MAX_DEPTH, 12'h151, 0, 12'h150));
    queue_command(make_add(chunk, 20, 21, MAX_DEPTH, 12'h152, 0, 12'h150));
    queue_command(make_add(chunk, 50, 1, MAX_DEPTH, 12'h153, 0, 12'h150));
    queue_command(make_add(chunk, 250, 6, MAX_DEPTH, 12'h154, 0, 12'h150));
    checkpoint("eight runs");
    if (committed.runs(chunk) != 8)
      fail($sformatf("chunk %0d holds %0d runs, expected 8", chunk, committed.runs(chunk)));

    // Bound 8 on run boundaries, bound 1 on the empty chunk, then a split
    // that needs 10 runs
    queue_command(make_add(chunk, 20, 21, MAX_DEPTH, 12'h155, 0, 0));
    queue_command(make_add(other, 0, SLOTS, 2, 12'h156, 0, 12'h150));
    queue_command(make_add(chunk, 100, 2, MAX_DEPTH, 12'h157, 0, 0));
    checkpoint("follower at distance 2 grows to 10 runs");
    if (committed.runs(chunk) != 10)
      fail($sformatf("chunk %0d holds %0d runs, expected 10", chunk, committed.runs(chunk)));
  endtask

  // Overdue acknowledge of the last invalidation swap
  task automatic replay_init_overdue_acknowledge();
    int lookup;
    int chunks [$];
    note("case: overdue acknowledge at the end of initialization");
    pick_chunks(6, chunks);
    chunks.push_back(CHUNKS - 1);
    foreach (chunks[i])
      queue_command(make_add(chunks[i], 1, 3, 2, 12'h0F0 + i, 0, 12'h0F0));
    checkpoint("pointers to invalidate");
    recovery_start = -1;
    wait_acks_drained();
    start_initialization(8);
    write_register(REG_CONTROL, 1);
    wait (init_next_chunk >= CHUNKS - 8);
    ack_block_chunk = CHUNKS - 1;
    lookup = hold_lookup(CHUNKS - 1);
    queue_command(make_add(chunks[0], 200, 3, 2, 12'h0F8, 0, 12'h0F0));
    wait (init_next_chunk == CHUNKS);
    wait_cycles(200);
    end_lookup(lookup);
    ack_block_chunk = -1;
    if (recovery_start < 0)
      fail("no timeout for the overdue invalidation acknowledge");
    wait (engine_state == ENGINE_READY);
    checkpoint("initialization after the overdue acknowledge");
    clear_errors();
  endtask

  // Pool build waits for every invalidation acknowledge
  task automatic replay_init_waits_for_acknowledges();
    int lookup;
    note("case: pool build waits for the invalidation acknowledges");
    queue_command(make_add(1, 0, 4, 1, 12'h111, 0, 12'h110));
    checkpoint("chunk 1 valid");
    write_register(REG_ACK_TIMEOUT, 0);
    wait_acks_drained();
    start_initialization(8);
    write_register(REG_CONTROL, 1);
    wait (init_next_chunk == 1);
    ack_block_chunk = 1;
    lookup = hold_lookup(1);
    queue_command(make_add(1, 100, 4, 1, 12'h112, 0, 12'h110));
    wait_cycles(200);
    if (engine_state == ENGINE_READY)
      fail("initialization completed with an invalidation unacknowledged");
    end_lookup(lookup);
    ack_block_chunk = -1;
    wait (engine_state == ENGINE_READY);
    checkpoint("initialization waited");
    write_register(REG_ACK_TIMEOUT, 64);
  endtask

  // Acknowledges of swaps sent before a core reset arrive during the initial quiet
  task automatic replay_acknowledges_before_reset();
    int lookup;
    note("case: acknowledges of swaps sent before a core reset");
    ack_hold = 1;
    queue_command(make_add(0, 5, 5, 3, 12'h121, 0, 12'h120));
    queue_command(make_add(1, 5, 5, 3, 12'h122, 0, 12'h120));
    wait_swaps(2);
    off_edge_delay();
    pulse_resets(1, 0);
    wait_cycles(10);
    write_register(REG_ACK_QUIET, 512);
    write_register(REG_RUN_BASE, 16'h3000);
    write_register(REG_BITMAP_BASE, 16'h5000);
    write_register(REG_POINTER_BASE, 16'h7000);
    write_register(REG_POOL_BLOCKS, 8);
    start_initialization(8);
    write_register(REG_CONTROL, 1);
    lookup = hold_lookup(1);
    wait_cycles(100);
    if (init_next_chunk != 0)
      fail("invalidation swaps sent during the initial quiet");
    ack_hold = 0;
    wait (init_next_chunk > 2);
    end_lookup(lookup);
    wait (engine_state == ENGINE_READY);
    checkpoint("acknowledges before the reset");
    write_register(REG_ACK_TIMEOUT, 64);
  endtask

  // An update that finds no block waits while an earlier one is in progress
  task automatic replay_same_chunk_after_wait();
    int chunk;
    int other;
    int rebuilds_before;
    logic [31:0] free_words;
    note("case: same chunk after an update that waited for a block");
    initialize(2, 0, 512);
    chunk = random_range(0, CHUNKS / 2 - 1);
    other = chunk + CHUNKS / 2;
    queue_command(make_add(chunk, 1, 1, 2, 12'h131, 0, 12'h130));
    checkpoint("first update");
    read_register(REG_FREE_WORDS, free_words);
    for (int i = 0; i < int'(free_words) - 33; i++) begin
      queue_command(make_add((other + 1 + i) % CHUNKS, 1, 1, 2, 12'h132, 0, 12'h130));
      wait_idle();
    end
    checkpoint("one block left besides the reserve");

    // The waiting update must start from its own chunk's image
    ready_low_after_accept = 200;
    queue_command(make_add(chunk, 1, 1, 2, 12'h133, 0, 0));
    queue_command(make_add(other, 7, 3, 4, 12'h134, 0, 12'h135));
    wait_cycles(220);

    // The last update finds only the reserve, so its chunk is rebuilt
    rebuilds_before = rebuilds_seen;
    queue_command(make_add(other, 9, 3, 5, 12'h136, 0, 12'h137));
    checkpoint("same chunk after a wait");
    if (updates_dropped != 0)
      fail("an update was dropped while an earlier update was in progress");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after an update took the reserve, expected 1", rebuilds_seen - rebuilds_before));
  endtask

  // Review of the changed architecture
  //
  // Each sub-case starts from a core reset and reports PASS or FAIL on its
  // own. A sub-case made of steps resets the engine again after a failed
  // step, so that every step is judged from a known state.

  string case_filter = "";
  string case_results [$];
  string case_failed_steps [$];
  int step_errors_before = 0;
  int review_hop = 0;
  localparam int CASE_ERROR_LIMIT = 150;
  localparam longint CASE_CYCLE_LIMIT = 400000;

  function automatic int next_review_hop();
    review_hop = (review_hop + 1) % 1024;
    return 12'h400 + review_hop;
  endfunction

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge vif.clk_core);
  endtask

  task automatic wait_queue_drained(int limit);
    longint start;
    start = cycle;
    while (update_items.size() > 0 || presenting) begin
      @(posedge vif.clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("queued updates not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Swap of a chunk logged at or after a mark, the nth one counted from 0
  function automatic int swap_since(int mark, int chunk, int nth = 0);
    for (int id = mark; id < swap_log.size(); id++) begin
      if (swap_log[id].chunk == chunk && !swap_log[id].init) begin
        if (nth == 0)
          return id;
        nth--;
      end
    end
    return -1;
  endfunction

  function automatic void withhold_ack(int id);
    for (int i = ack_queue.size() - 1; i >= 0; i--)
      if (ack_queue[i].id == id)
        ack_queue.delete(i);
  endfunction

  function automatic void ack_on_edge(int id, longint target);
    if (target <= cycle)
      fail($sformatf("setup: acknowledge of swap %0d asked for edge %0d at cycle %0d", id, target, cycle));
    withhold_ack(id);
    timed_ack_ids.push_back(id);
    timed_ack_edges.push_back(target);
  endfunction

  // Free words of the regions that hold a live word, in word order
  function automatic void ordinary_free_words(ref int words[$]);
    bit used;
    words.delete();
    for (int r = 0; r < pool_words / 32; r++) begin
      used = 0;
      for (int w = 32 * r; w < 32 * r + 32; w++)
        used |= word_refs[w] > 0;
      if (used)
        for (int w = 32 * r; w < 32 * r + 32; w++)
          if (word_refs[w] == 0)
            words.push_back(w);
    end
  endfunction

  function automatic int whole_free_regions();
    int count;
    bit free;
    count = 0;
    for (int r = 0; r < pool_words / 32; r++) begin
      free = 1;
      for (int w = 32 * r; w < 32 * r + 32; w++)
        free &= word_refs[w] == 0;
      count += free;
    end
    return count;
  endfunction

  // Whether the free words outside whole free regions form one block of the order given
  function automatic bit single_free_block(int order, output int base);
    int words [$];
    int size;
    size = 1 << order;
    ordinary_free_words(words);
    base = (words.size() > 0) ? words[0] : -1;
    if (words.size() != size || base % size != 0)
      return 0;
    return words[size - 1] == base + size - 1;
  endfunction

  function automatic void check_live_blocks();
    int owner [POOL_WORDS];
    int base;
    for (int w = 0; w < POOL_WORDS; w++)
      owner[w] = -1;
    for (int c = 0; c < CHUNKS; c++) begin
      if (!shadow_pointer[c][15])
        continue;
      base = int'(shadow_pointer[c][9:0]);
      for (int w = base; w < base + lane_size(shadow_pointer[c]) && w < POOL_WORDS; w++) begin
        if (owner[w] >= 0)
          fail($sformatf("chunks %0d and %0d both hold word %0d", owner[w], c, w));
        owner[w] = c;
      end
    end
  endfunction

  task automatic light_checkpoint(string label, int limit = 30000);
    wait_idle(limit);
    note($sformatf("check %s: %0d swaps checked", label, swaps_checked));
    verify_all_chunks();
    predicted.copy_from(committed);
    check_live_blocks();
    check_free_words();
    check_error_register();
  endtask

  // Core reset and a clean bench, from any state
  task automatic review_restart();
    ready_stepping = 0;
    hold_swap_chunk = -1;
    hold_bitmap_next = 0;
    hold_release_edge = NEVER;
    step_start = 0;
    timed_ack_ids.delete();
    timed_ack_edges.delete();
    ack_hold = 0;
    ack_allow = 0;
    ack_drop_count = 0;
    ack_block_chunk = -1;
    drops_allowed = 0;
    init_optional = 0;
    init_write_start = NEVER;
    ready_shaping = 0;
    ready_low_until = 0;
    ready_low_after_accept = 0;
    stall_after_first_run = 0;
    move_checking = 0;
    ready_percent = 100;
    ack_delay_min = 1;
    ack_delay_max = 4;
    update_items.delete();
    presenting = 0;
    off_edge_delay();
    pulse_resets(1, 0);
    wait_cycles(20);
  endtask

  function automatic void step_begin(string label);
    step_errors_before = error_count;
    note($sformatf("step: %s", label));
  endfunction

  function automatic bit step_end(string label);
    if (error_count == step_errors_before) begin
      note($sformatf("step passes: %s", label));
      return 1;
    end
    case_failed_steps.push_back(label);
    note($sformatf("step FAILS with %0d errors: %s", error_count - step_errors_before, label));
    return 0;
  endfunction

  task automatic review_case(string name);
    int errors_before;
    longint deadline;
    bit aborted;
    string line;
    if (case_filter != "" && case_filter != name)
      return;
    case_name = name;
    case_first_failure = "";
    case_failed_steps.delete();
    errors_before = error_count;
    deadline = cycle + CASE_CYCLE_LIMIT;
    aborted = 0;
    idle_case_max = 0;
    note("start");

    // Run the body beside a guard that stops it after too many errors or cycles
    fork
      begin
        fork
          begin
            review_restart();
            case (name)
              "row_writeback": review_row_writeback();
              "follower_bound": review_follower_bound();
              "follower_reserve_order": review_follower_reserve_order();
              "ack_timeout_edge": review_ack_timeout_edge();
              "init_meets_update": review_init_meets_update();
              "empty_chunk_reserve": review_empty_chunk_reserve();
              "rebuild_in_flight": review_rebuild_in_flight();
              "swap_in_recovery": review_swap_in_recovery();
              "base_write_beats": review_base_write_beats();
              "table_move": review_table_move();
              "base_behind_held_swap": review_base_behind_held_swap();
              "swap_base_window": review_swap_base_window();
              "init_pointer_base": review_init_pointer_base();
              "run_base_carry": review_run_base_carry();
              "swap_lane_upper_free": review_swap_lane_upper_free();
              "packer_padding": review_packer_padding();
              "swap_ack_after_recovery": review_swap_ack_after_recovery();
              "sustained_interval": review_sustained_interval();
              "alternation_near_64": review_alternation_near_64();
              "small_block_lists": review_small_block_lists();
              default: fail($sformatf("unknown sub-case %s", name));
            endcase
          end
          begin
            wait (error_count - errors_before >= CASE_ERROR_LIMIT || cycle > deadline);
            aborted = 1;
          end
        join_any
        disable fork;
      end
    join

    // Leave no transfer open behind a stopped body
    if (aborted) begin
      if (cycle > deadline)
        fail($sformatf("sub-case stopped after %0d cycles", CASE_CYCLE_LIMIT));
      note($sformatf("sub-case stopped with %0d errors", error_count - errors_before));
      vif.cfg_req <= 1'b0;
      cfg_open = 0;
      error_write_open = 0;
      base_write_kind = -1;
      pulse_resets(1, 1);
      wait_cycles(20);
    end

    foreach (case_failed_steps[i])
      note($sformatf("failed step: %s", case_failed_steps[i]));
    note($sformatf("status_busy high up to %0d cycles after the last acknowledge", idle_case_max));
    if (error_count == errors_before)
      line = $sformatf("review sub-case %s: PASS", name);
    else
      line = $sformatf("review sub-case %s: FAIL, %0d errors, %0d failed steps, first: %s", name,
                       error_count - errors_before, case_failed_steps.size(), case_first_failure);
    $display("[%10.3f ns] %s", $realtime, line);
    case_results.push_back(line);
    case_name = "";
    case_first_failure = "";
  endtask

  task automatic test_review();
    void'($value$plusargs("case=%s", case_filter));
    review_case("row_writeback");
    review_case("follower_bound");
    review_case("follower_reserve_order");
    review_case("ack_timeout_edge");
    review_case("init_meets_update");
    review_case("empty_chunk_reserve");
    review_case("rebuild_in_flight");
    review_case("swap_in_recovery");
    review_case("base_write_beats");
    review_case("table_move");
    review_case("base_behind_held_swap");
    review_case("swap_base_window");
    review_case("init_pointer_base");
    review_case("run_base_carry");
    review_case("swap_lane_upper_free");
    review_case("packer_padding");
    review_case("swap_ack_after_recovery");
    review_case("sustained_interval");
    review_case("alternation_near_64");
    review_case("small_block_lists");
    foreach (case_results[i])
      note(case_results[i]);
  endtask

  // Chunks of one pointer row swapped back to back

  localparam int ROW_OTHER_A = 100;
  localparam int ROW_OTHER_B = 205;

  // A range replaced with a new next hop, so the chunk keeps three runs
  function automatic command_t row_update(int chunk);
    return make_add(chunk, 40, 20, MAX_DEPTH, next_review_hop(), 0, 12'h2F0);
  endfunction

  task automatic row_build();
    for (int c = 8; c < 12; c++)
      queue_command(row_update(c));
    queue_command(row_update(ROW_OTHER_A));
    queue_command(row_update(ROW_OTHER_B));
    light_checkpoint("row built");
  endtask

  task automatic review_row_writeback();
    initialize(32, 1, 128);
    row_build();
    for (int gap = 0; gap <= 6; gap++) begin
      row_burst('{8, 9}, gap);
      row_burst('{9, 8}, gap);
    end
    for (int gap = 0; gap <= 2; gap += 2) begin
      row_burst('{8, 9, 10}, gap);
      row_burst('{10, 9, 8}, gap);
      row_burst('{8, 9, 10, 11}, gap);
    end
    row_burst('{11, 10, 9, 8}, 0);
    row_burst('{9, 11, 8, 10}, 1);
    checkpoint("pointer row");
  endtask

  // The burst's images reach the RAMs while tw_ready is low, and the swaps
  // then go out back to back. Two other chunks are updated next, so that the
  // row is no longer among the last two grants and each chunk's following
  // update reads its lane from the pointer RAM.
  task automatic row_burst(int chunks[$], int gap);
    string label;
    label = "chunks";
    foreach (chunks[i])
      label = $sformatf("%s %0d", label, chunks[i]);
    label = $sformatf("%s, gap %0d", label, gap);
    step_begin(label);
    ready_low_after_accept = 60 + 16 * chunks.size();
    foreach (chunks[i])
      queue_command(row_update(chunks[i]), (i == 0) ? 0 : gap);
    wait_queue_drained(2000);
    if (last_accept_cycle + 30 > ready_low_until)
      note($sformatf("last update of the burst accepted at cycle %0d, tw_ready rises at %0d", last_accept_cycle, ready_low_until));
    light_checkpoint($sformatf("burst %s", label));
    queue_command(row_update(ROW_OTHER_A));
    queue_command(row_update(ROW_OTHER_B));
    foreach (chunks[i])
      queue_command(row_update(chunks[i]));
    light_checkpoint($sformatf("updates after the burst %s", label));
    if (!step_end(label)) begin
      review_restart();
      initialize(32, 1, 128);
      row_build();
    end
  endtask

  // Direct follower's bound in a full pool

  // Build a chunk of an even number of runs: one-slot runs at slot 0 and
  // every second slot after it, in a covering run that reaches slot 255
  task automatic build_runs(int chunk, int runs, int cover_hop, int hop_base);
    queue_command(make_add(chunk, 0, 1, 1, hop_base, 0, cover_hop));
    for (int j = 1; j <= (runs - 2) / 2; j++)
      queue_command(make_add(chunk, 2 * j, 1, 1, hop_base + j, 0, cover_hop));
    light_checkpoint($sformatf("chunk %0d built", chunk));
    if (committed.runs(chunk) != runs)
      fail($sformatf("setup: chunk %0d holds %0d runs, expected %0d", chunk, committed.runs(chunk), runs));
  endtask

  task automatic review_follower_bound();
    int orders [$];
    orders = '{1, 0, 2, 3, 4};
    foreach (orders[i])
      follower_bound_pair(orders[i]);
  endtask

  // Chunk X holds two runs under the top of an order, and apart from the
  // reserve the pool has one free block Q of that order. A1 adds a prefix
  // inside X's last run and takes Q. A2 deletes the prefix at once. Counted
  // against A1's image, A2's bound is A1's run count, so it waits for X's
  // old block B, which A1's acknowledge frees.
  task automatic follower_bound_pair(int order);
    string label;
    int x;
    int runs;
    int size;
    int q_base;
    int first_id;
    int second_id;
    int mark;
    int dropped_before;
    int rebuilds_before;
    int first_bound;
    int second_bound;
    logic [15:0] b_lane;
    command_t first;
    command_t second;
    image_t after_first;
    logic [31:0] free_words;
    size = 1 << order;
    runs = 8 * size - 2;
    x = 7;
    label = $sformatf("X of %0d runs in a block of order %0d", runs, order);
    step_begin(label);
    initialize(2, 0, 128);
    build_runs(x, runs, 12'h2F0, 12'h500);
    read_register(REG_FREE_WORDS, free_words);
    note($sformatf("fill the pool with %0d one-word chunks", int'(free_words) - 32 - size));
    queue_new_chunks(200, int'(free_words) - 32 - size);
    light_checkpoint("pool filled");
    b_lane = shadow_pointer[x];
    if (!single_free_block(order, q_base) || whole_free_regions() != 1)
      fail($sformatf("setup: the free words beside the reserve are not one block of order %0d", order));
    if (int'(b_lane[14:12]) != order)
      fail($sformatf("setup: X's block has order %0d", b_lane[14:12]));

    first = make_add(x, 200, 10, 2, 12'h7A1, 0, 0);
    second = make_delete(x, 200, 10, 2, 0, 12'h2F0);
    first_bound = committed.bound(first);
    after_first = committed.expected(first);
    second_bound = follower_bound(after_first, second);
    note($sformatf("A1 bound %0d, image %0d runs; A2 bound %0d once A1's image is counted, %0d before",
                   first_bound, count_runs(after_first), second_bound, open_follower_bound(first_bound)));
    if (order_of_runs(first_bound) != order || order_of_runs(second_bound) != order
        || count_runs(after_first) != runs + 2)
      fail("setup: the bounds do not meet the case");

    dropped_before = updates_dropped;
    rebuilds_before = rebuilds_seen;
    mark = swap_log.size();
    drops_allowed = 1;
    queue_command(first);
    queue_command(second);
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before)
      fail($sformatf("A2, a direct follower with a bound of %0d runs (order %0d), was dropped with POOL_EXHAUSTED",
                     second_bound, order));
    if (rebuilds_seen != rebuilds_before)
      fail("a rebuild followed, so A1 or A2 took the reserve");
    first_id = swap_since(mark, x, 0);
    second_id = swap_since(mark, x, 1);
    if (first_id >= 0 && int'(swap_log[first_id].new_lane[9:0]) != q_base)
      fail($sformatf("A1 was written at word %0d, the free block was at word %0d", swap_log[first_id].new_lane[9:0], q_base));
    if (second_id >= 0 && swap_log[second_id].new_lane[9:0] != b_lane[9:0])
      fail($sformatf("A2 was written at word %0d, X's old block was at word %0d", swap_log[second_id].new_lane[9:0], b_lane[9:0]));
    if (updates_dropped == dropped_before && committed.runs(x) != runs)
      fail($sformatf("X holds %0d runs after A2, expected %0d", committed.runs(x), runs));
    light_checkpoint(label);
    if (expected_error != 0)
      clear_errors();
    if (!step_end(label))
      review_restart();
  endtask

  // The reserve's old order for a direct follower

  // Chunk of eight runs, the fourth of them slots 20 to 40
  function automatic void queue_eight_runs(int chunk, int hop_base);
    queue_command(make_add(chunk, 10, 1, MAX_DEPTH, hop_base + 1, 0, hop_base));
    queue_command(make_add(chunk, 20, 21, MAX_DEPTH, hop_base + 2, 0, hop_base));
    queue_command(make_add(chunk, 50, 1, MAX_DEPTH, hop_base + 3, 0, hop_base));
    queue_command(make_add(chunk, 250, 6, MAX_DEPTH, hop_base + 4, 0, hop_base));
  endfunction

  // A1 takes the last block of order 1 for an image that stays in one word.
  // A2 follows it with a split that needs order 1, above A1's exact order,
  // so it may not take the reserve and is dropped. A delete on a full chunk
  // then needs the reserve whole.
  task automatic review_follower_reserve_order();
    int full;
    int a;
    int pair_base;
    int dropped_before;
    int rebuilds_before;
    int mark;
    command_t first;
    command_t second;
    command_t remove;
    image_t after_first;
    logic [31:0] free_words;
    full = CHUNKS - 1;
    a = 12;
    initialize(3, 0, 128);
    note("build a chunk of 256 runs");
    queue_odd_slots(full, 128, 12'h200);
    light_checkpoint("full chunk built");
    if (committed.runs(full) != SLOTS)
      fail($sformatf("setup: chunk %0d holds %0d runs", full, committed.runs(full)));
    note("build chunk A of 8 runs in one word");
    queue_eight_runs(a, 12'h0E0);
    light_checkpoint("chunk A built");
    read_register(REG_FREE_WORDS, free_words);
    note($sformatf("fill the pool with %0d one-word chunks", int'(free_words) - 34));
    queue_new_chunks(300, int'(free_words) - 34);
    light_checkpoint("pool filled");
    if (!single_free_block(1, pair_base) || whole_free_regions() != 1)
      fail("setup: the free words beside the reserve are not one block of order 1");

    first = make_add(a, 25, 6, MAX_DEPTH, 12'h0E2, 0, 0);
    second = make_add(a, 100, 1, MAX_DEPTH, 12'h0E9, 0, 0);
    after_first = committed.expected(first);
    note($sformatf("A1 bound %0d, image %0d runs; A2 bound %0d; reserve allowed for A2: %0d",
                   committed.bound(first), count_runs(after_first), follower_bound(after_first, second),
                   reserve_allowed(1, count_runs(after_first), follower_bound(after_first, second))));
    if (committed.bound(first) != 10 || count_runs(after_first) != 8 || follower_bound(after_first, second) != 10)
      fail("setup: the bounds do not meet the case");

    dropped_before = updates_dropped;
    rebuilds_before = rebuilds_seen;
    mark = swap_log.size();
    drops_allowed = 1;
    queue_command(first);
    queue_command(second);
    wait_idle();
    drops_allowed = 0;
    if (swap_since(mark, a, 1) >= 0)
      fail($sformatf("A2 was not dropped: it was written at word %0d with order %0d, so chunk A grew beyond A1's exact order 0",
                     swap_log[swap_since(mark, a, 1)].new_lane[9:0], swap_log[swap_since(mark, a, 1)].new_lane[14:12]));
    else if (updates_dropped != dropped_before + 1)
      fail($sformatf("%0d updates dropped, expected A2 alone", updates_dropped - dropped_before));
    if (rebuilds_seen != rebuilds_before)
      note($sformatf("%0d rebuilds of chunk A", rebuilds_seen - rebuilds_before));
    light_checkpoint("A1 and A2");
    clear_errors();

    note("delete on the full chunk");
    remove = make_delete(full, 1, 1, MAX_DEPTH, 0, 12'h100);
    dropped_before = updates_dropped;
    drops_allowed = 1;
    queue_command(remove);
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before)
      fail("the delete on the full chunk was dropped, so the reserve was not whole");
    checkpoint("delete on the full chunk");
  endtask

  // ACK_TIMEOUT at its limit

  localparam int ACK_FIRST_CHUNK = 20;
  localparam int ACK_SECOND_CHUNK = 45;

  task automatic ack_edge_setup();
    initialize(8, 0, 64);
    queue_command(row_update(ACK_FIRST_CHUNK));
    queue_command(row_update(ACK_SECOND_CHUNK));
    light_checkpoint("two chunks built");
  endtask

  // S2's acknowledge exactly ACK_TIMEOUT cycles after its swap beat, one
  // cycle later, or never
  localparam int ACK_AT_LIMIT = 0;
  localparam int ACK_LATE = 1;
  localparam int ACK_NEVER = 2;

  task automatic review_ack_timeout_edge();
    int timeouts [$];
    timeouts = '{16, 23, 31, 40};
    ack_edge_setup();
    foreach (timeouts[i]) begin
      for (int delta = -2; delta <= 2; delta++)
        ack_edge_step(timeouts[i], delta, ACK_AT_LIMIT);
      ack_edge_step(timeouts[i], 0, ACK_LATE);
      ack_edge_step(timeouts[i], 0, ACK_NEVER);
    end
    checkpoint("acknowledge timing");
  endtask

  // S1's acknowledge comes delta cycles after S2's swap beat. Both images
  // are written while tw_ready is low, then the bus is stepped so that S2's
  // swap beat is held and transferred on a chosen edge.
  task automatic ack_edge_step(int timeout, int delta, int mode);
    string label;
    int first_id;
    int second_id;
    int mark;
    longint transfer_edge;
    longint start;
    logic [31:0] data;
    case (mode)
      ACK_AT_LIMIT: label = $sformatf("ACK_TIMEOUT %0d, S1 acknowledged %0d cycles after S2's transfer, S2 after %0d cycles",
                                      timeout, delta, timeout);
      ACK_LATE: label = $sformatf("ACK_TIMEOUT %0d, S1 acknowledged with S2's transfer, S2 after %0d cycles", timeout, timeout + 1);
      default: label = $sformatf("ACK_TIMEOUT %0d, S1 acknowledged with S2's transfer, S2 never", timeout);
    endcase
    step_begin(label);
    write_register(REG_ACK_TIMEOUT, timeout);
    mark = swap_log.size();
    ack_hold = 1;
    hold_swap_chunk = ACK_SECOND_CHUNK;
    hold_swap_skip = 0;
    hold_seen_cycle = -1;
    hold_release_edge = NEVER;
    step_start = cycle + 80;
    ready_stepping = 1;
    queue_command(row_update(ACK_FIRST_CHUNK));
    queue_command(row_update(ACK_SECOND_CHUNK));

    // Release S2's swap beat a few edges after it is first held
    start = cycle;
    while (hold_seen_cycle < 0 && cycle < start + 600)
      @(posedge vif.clk_core);
    first_id = swap_since(mark, ACK_FIRST_CHUNK);
    if (hold_seen_cycle < 0 || first_id < 0)
      fail("setup: S2's swap beat was not held after S1's swap");
    else begin
      transfer_edge = cycle + 4;
      hold_release_edge = transfer_edge;
      ack_on_edge(first_id, transfer_edge + delta);
      wait_until_cycle(transfer_edge + 1);
      second_id = swap_since(mark, ACK_SECOND_CHUNK);
      if (second_id < 0 || swap_log[second_id].cycle != transfer_edge)
        fail($sformatf("setup: S2's swap beat not transferred on edge %0d", transfer_edge));
      else begin
        if (transfer_edge + delta - swap_log[first_id].cycle > timeout)
          fail($sformatf("setup: S1's acknowledge comes %0d cycles after its swap beat",
                         transfer_edge + delta - swap_log[first_id].cycle));
        case (mode)
          ACK_AT_LIMIT: ack_on_edge(second_id, transfer_edge + timeout);
          ACK_LATE: ack_on_edge(second_id, transfer_edge + timeout + 1);
          default: withhold_ack(second_id);
        endcase
      end
      wait_until_cycle(transfer_edge + timeout + 16);
    end
    ready_stepping = 0;
    hold_swap_chunk = -1;
    ack_hold = 0;
    read_register(REG_ERROR, data);
    if (mode == ACK_AT_LIMIT && data[ERROR_ACK_TIMEOUT])
      fail($sformatf("ACK_TIMEOUT %0d raised although S2's acknowledge came %0d cycles after its swap beat", timeout, timeout));
    if (mode != ACK_AT_LIMIT && !data[ERROR_ACK_TIMEOUT])
      fail($sformatf("ACK_TIMEOUT %0d not raised with S2's acknowledge %s", timeout,
                     (mode == ACK_LATE) ? $sformatf("%0d cycles after its swap beat", timeout + 1) : "missing"));
    light_checkpoint(label);
    if (expected_error != 0)
      clear_errors();
    if (!step_end(label)) begin
      review_restart();
      ack_edge_setup();
    end
  endtask

  // CONTROL.INIT against an update

  localparam int INIT_CHUNK = 50;

  // cfg edges between the edge that queues the update and the one before the write
  localparam int INIT_WRITE_EDGES = 3;

  // Core cycles from a cfg edge to the fall of status_error when the next
  // cfg edge starts a write that clears ERROR. A CONTROL write takes the same
  // path, so this locates the core cycle of the write.
  task automatic init_calibrate(output int low, output int high);
    longint start;
    longint fall;
    logic [31:0] unused;
    bit completed;
    low = 1 << 20;
    high = 0;
    for (int i = 0; i < 4; i++) begin
      queue_command(bad_command(INIT_CHUNK));
      wait_idle();
      wait_cycles(10 + i);
      if (!vif.status_error)
        fail("setup: status_error low after a rejected command");
      error_write_open = 1;
      @(posedge vif.clk_cfg);
      start = cycle;
      fall = -1;
      fork
        begin
          repeat (INIT_WRITE_EDGES) @(posedge vif.clk_cfg);
          cfg_transfer(1, REG_ERROR, 32'h3F, unused, completed);
        end
        begin
          while (vif.status_error && cycle < start + 300)
            @(posedge vif.clk_core);
          fall = cycle;
        end
      join
      register_written(REG_ERROR, 32'h3F);
      error_write_open = 0;
      low = minimum(low, int'(fall - start));
      high = maximum(high, int'(fall - start));
    end
    note($sformatf("status_error falls %0d to %0d core cycles after the cfg edge that starts the wait for an ERROR write", low, high));
  endtask

  task automatic review_init_meets_update();
    int low;
    int high;
    int first_delay;
    initialize(4, 0, 16);
    init_calibrate(low, high);
    first_delay = maximum(0, low - 31);
    for (int delay = first_delay; delay < first_delay + 40; delay++)
      init_update_step(delay, low, high);
    checkpoint("INIT against an update");
  endtask

  // The update is queued on a cfg edge and offered delay core cycles later,
  // and the CONTROL write starts INIT_WRITE_EDGES cfg edges later still. Either INIT is rejected and the update
  // completes, or INIT is carried out with no update beat until READY and no
  // error, and the update then starts from the empty chunk.
  task automatic init_update_step(int delay, int low, int high);
    string label;
    longint start;
    longint accepted;
    logic [31:0] data;
    logic [31:0] unused;
    bit completed;
    bit rejected;
    bit known;
    bit busy;
    int mark;
    int update_id;
    command_t update;
    image_t image_before;
    label = $sformatf("update offered %0d core cycles after the cfg edge", delay);
    step_begin(label);
    queue_command(make_add(INIT_CHUNK, 40, 20, 2, next_review_hop(), 0, 12'h2F0));
    wait_idle();
    read_register(REG_STATUS, data);
    if (data != 32'h1)
      fail($sformatf("setup: STATUS %h before the write, expected READY and BUSY 0", data));

    init_optional = 1;
    error_write_open = 1;
    @(posedge vif.clk_cfg);
    start = cycle;
    init_write_start = start;
    image_before = committed.image[INIT_CHUNK];
    update = make_add(INIT_CHUNK, 100, 8, 3, next_review_hop(), 0, 12'h2F0);
    mark = swap_log.size();
    queue_command(update, delay);
    repeat (INIT_WRITE_EDGES) @(posedge vif.clk_cfg);
    cfg_transfer(1, REG_CONTROL, 32'h1, unused, completed);
    wait_cycles(20);
    read_register(REG_ERROR, data);
    rejected = data[ERROR_INIT_REJECTED];
    if (rejected)
      set_error(ERROR_INIT_REJECTED, "");
    error_write_open = 0;

    if (rejected) begin
      wait_idle();
      accepted = last_accept_cycle;
      note($sformatf("INIT rejected, update accepted at cycle %0d, %0d after the cfg edge", accepted, accepted - start));
      if (init_expected)
        fail("INIT rejected, but invalidation swaps were sent");
      if (data[5:0] != 6'h20)
        fail($sformatf("ERROR %h after a rejected INIT", data));
      light_checkpoint(label);
      clear_errors();
    end else begin
      start = cycle;
      while (!init_expected && cycle < start + 400)
        @(posedge vif.clk_core);
      if (!init_expected)
        fail("INIT neither rejected nor carried out");
      while (init_expected && cycle < start + 20000)
        @(posedge vif.clk_core);
      if (init_expected)
        fail("initialization did not complete");
      wait_queue_drained(2000);
      wait_idle();
      accepted = last_accept_cycle;
      note($sformatf("INIT carried out, update accepted at cycle %0d, %0d after the cfg edge and %0d after READY",
                     accepted, accepted - init_write_start, accepted - ready_cycle));
      if (accepted < ready_cycle && accepted > init_write_start + high + 3)
        fail($sformatf("update accepted %0d cycles after the cfg edge, during initialization", accepted - init_write_start));
      if (data[5:0] != 0)
        fail($sformatf("ERROR %h after an INIT that was carried out", data));
      update_id = swap_since(mark, INIT_CHUNK);
      if (update_id >= 0 && block_holds(swap_log[update_id].new_lane, apply_update(image_before, 1, update)))
        fail($sformatf("INIT was carried out, and the update accepted %0d cycles after the cfg edge was applied to the image from before it",
                       accepted - init_write_start));
      light_checkpoint(label);
    end

    // Judge the outcome where the acceptance lies clearly before or after the
    // write, whose core cycle is known from the calibration to a few cycles
    known = accepted <= init_write_start + low - 6 || accepted > init_write_start + high + 1;
    busy = accepted <= init_write_start + low - 6;
    if (known && init_accepted(busy, pool_blocks_register) == rejected)
      fail($sformatf("INIT %s with the update accepted %0d cycles after the cfg edge, %s the write",
                     rejected ? "rejected" : "carried out", accepted - init_write_start, busy ? "before" : "after"));
    init_optional = 0;
    init_write_start = NEVER;
    if (!step_end(label)) begin
      review_restart();
      initialize(4, 0, 16);
    end
  endtask

  // An empty chunk has no old block for the reserve

  task automatic review_empty_chunk_reserve();
    int empty_chunk;
    int dropped_before;
    int rebuilds_before;
    int beats_before;
    int words [$];
    command_t first;
    logic [31:0] free_words;
    empty_chunk = 900;
    initialize(2, 0, 128);
    read_register(REG_FREE_WORDS, free_words);
    note($sformatf("fill the ordinary block with %0d one-word chunks", int'(free_words) - 32));
    queue_new_chunks(0, int'(free_words) - 32);
    light_checkpoint("ordinary block full");
    ordinary_free_words(words);
    if (words.size() != 0 || whole_free_regions() != 1)
      fail("setup: the pool holds free words beside the reserve");

    note($sformatf("two updates on empty chunk %0d", empty_chunk));
    first = make_add(empty_chunk, 5, 1, MAX_DEPTH, 12'h123, 0, 12'h100);
    if (reserve_allowed(0, 1, committed.bound(first)))
      fail("setup: the model lets an empty chunk take the reserve");
    dropped_before = updates_dropped;
    beats_before = beats_seen;
    drops_allowed = 1;
    queue_command(first);
    queue_command(make_add(empty_chunk, 9, 1, MAX_DEPTH, 12'h124, 0, 12'h100));
    wait_idle();
    drops_allowed = 0;
    if (beats_seen != beats_before)
      fail($sformatf("%0d beats sent for updates on an empty chunk in a full pool", beats_seen - beats_before));
    if (updates_dropped != dropped_before + 2)
      fail($sformatf("%0d of the two updates on the empty chunk dropped", updates_dropped - dropped_before));
    light_checkpoint("updates on the empty chunk");
    clear_errors();

    // The reserve is still whole for a chunk that has a block
    note("delete on a one-word chunk takes the reserve");
    rebuilds_before = rebuilds_seen;
    dropped_before = updates_dropped;
    drops_allowed = 1;
    queue_command(make_delete(0, 5, 1, MAX_DEPTH, 0, 12'h100));
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before)
      fail("the delete on a one-word chunk was dropped");
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds after the delete took the reserve, expected 1", rebuilds_seen - rebuilds_before));
    checkpoint("reserve after the empty chunk");
  endtask

  // A later follower of a rebuild

  task automatic review_rebuild_in_flight();
    rebuild_follower_step(0, 0);
    rebuild_follower_step(0, 40);
    rebuild_follower_step(1, 0);
    rebuild_follower_step(1, 60);
  endtask

  // In a full pool, U shrinks chunk X from 10 runs to 8 and takes the
  // reserve, and the rebuild R moves X into the one free word. Y and Z on
  // other chunks follow, so that X leaves the last two grants, and V on X is
  // a later follower that must start from R's block, of order 0. A V that
  // needs order 1 may not take the reserve and is dropped, and a delete on a
  // full chunk then finds the reserve whole. R's swap beat can be held until
  // some cycles after V's acceptance.
  task automatic rebuild_follower_step(bit grows, int hold);
    string label;
    int full;
    int x;
    int y;
    int z;
    int fill;
    int word;
    int dropped_before;
    int rebuilds_before;
    int words [$];
    logic [15:0] x_lane;
    longint v_accept;
    command_t user;
    command_t follower;
    image_t after_user;
    logic [31:0] free_words;
    full = CHUNKS - 2;
    x = 14;
    label = $sformatf("%s follower, rebuild's swap held until %0d cycles after its acceptance",
                      grows ? "growing" : "fitting", hold);
    step_begin(label);
    initialize(3, 0, 128);
    queue_odd_slots(full, 65, 12'h200);
    light_checkpoint("chunk of 131 runs built");
    build_runs(x, 10, 12'h2F0, 12'h600);
    read_register(REG_FREE_WORDS, free_words);
    fill = int'(free_words) - 33;
    note($sformatf("fill the pool with %0d one-word chunks", fill));
    queue_new_chunks(400, fill);
    light_checkpoint("pool filled");
    ordinary_free_words(words);
    if (words.size() != 1 || whole_free_regions() != 1)
      fail("setup: the pool does not hold exactly one free word beside the reserve");

    // Y and Z hold words whose buddies stay live and are not each other
    x_lane = shadow_pointer[x];
    y = -1;
    z = -1;
    for (int c = 400; c < 400 + fill && z < 0; c++) begin
      word = int'(shadow_pointer[c][9:0]);
      if (shadow_pointer[c][14:12] != 3'd0 || word_refs[word ^ 1] == 0 || (word ^ 1) / 2 == int'(x_lane[9:0]) / 2)
        continue;
      if (y < 0)
        y = c;
      else if ((word ^ 1) != int'(shadow_pointer[y][9:0]))
        z = c;
    end
    if (z < 0)
      fail("setup: no two one-word chunks fit the case");

    user = make_delete(x, 2, 1, 1, 0, 12'h2F0);
    after_user = committed.expected(user);
    if (grows)
      follower = make_add(x, 100, 1, MAX_DEPTH, 12'h6A1, 0, 0);
    else
      follower = make_add(x, 0, 1, 1, 12'h6A2, 0, 0);
    note($sformatf("U bound %0d, image %0d runs; V bound %0d against the rebuild's image; reserve allowed for V: %0d",
                   committed.bound(user), count_runs(after_user), run_bound(after_user, 1, follower),
                   reserve_allowed(1, count_runs(after_user), run_bound(after_user, 1, follower))));
    if (committed.bound(user) != 10 || count_runs(after_user) != 8
        || !reserve_allowed(1, runs_of_lane_order(x_lane), committed.bound(user)))
      fail("setup: U does not meet the case");

    dropped_before = updates_dropped;
    rebuilds_before = rebuilds_seen;
    drops_allowed = grows;
    if (hold > 0) begin
      hold_swap_chunk = x;
      hold_swap_skip = 1;
      hold_seen_cycle = -1;
      hold_release_edge = NEVER;
      ready_stepping = 1;
    end
    queue_command(user);
    queue_command(make_add(y, 5, 1, MAX_DEPTH, next_review_hop(), 0, 0));
    queue_command(make_add(z, 5, 1, MAX_DEPTH, next_review_hop(), 0, 0));
    queue_command(follower);
    wait_queue_drained(3000);
    v_accept = last_accept_cycle;
    if (hold > 0) begin
      if (hold_seen_cycle < 0)
        note("the rebuild's swap beat was not yet offered when V was accepted");
      hold_release_edge = maximum(cycle + 2, v_accept + hold);
      wait_until_cycle(hold_release_edge + 1);
      if (hold_seen_cycle < 0)
        note("no swap beat of chunk X was held");
      ready_stepping = 0;
      hold_swap_chunk = -1;
    end
    wait_idle();
    drops_allowed = 0;
    if (rebuilds_seen != rebuilds_before + 1)
      fail($sformatf("%0d rebuilds of chunk %0d, expected 1", rebuilds_seen - rebuilds_before, x));
    if (grows && updates_dropped != dropped_before + 1)
      fail($sformatf("V, which needs order 1 against the rebuild's block of order 0, was not dropped (%0d drops)",
                     updates_dropped - dropped_before));
    if (!grows && updates_dropped != dropped_before)
      fail("V, which fits the rebuild's order, was dropped");
    light_checkpoint(label);
    if (expected_error != 0)
      clear_errors();

    if (grows) begin
      note("delete on the chunk of 131 runs");
      dropped_before = updates_dropped;
      drops_allowed = 1;
      queue_command(make_delete(full, 1, 1, MAX_DEPTH, 0, 12'h100));
      wait_idle();
      drops_allowed = 0;
      if (updates_dropped != dropped_before)
        fail("the delete on the full chunk was dropped, so the reserve was not whole");
      light_checkpoint("delete on the full chunk");
      if (expected_error != 0)
        clear_errors();
    end
    if (!step_end(label))
      review_restart();
  endtask

  function automatic int runs_of_lane_order(logic [15:0] lane);
    return 8 << int'(lane[14:12]);
  endfunction

  // Main sequence

  // Swap beats that meet an acknowledge error while tw_ready is low

  localparam int RECOVERY_FIRST = 60;
  localparam int RECOVERY_HELD = 61;
  localparam int RECOVERY_NEXT = 62;
  localparam int RECOVERY_LATE = 63;
  localparam int RECOVERY_QUIET = 200;
  localparam int STRAY_CHUNK = 999;

  // Where the held swap beat is when the error is raised, and when the bus takes it
  localparam int SHOWN_TAKEN_IN_RECOVERY = 0;
  localparam int SHOWN_TAKEN_AFTER = 1;
  localparam int WAITING_BEHIND_BITMAP = 2;

  task automatic recovery_setup();
    initialize(8, 0, 64);
    write_register(REG_ACK_TIMEOUT, 0);
    write_register(REG_ACK_QUIET, RECOVERY_QUIET);
    for (int chunk = RECOVERY_FIRST; chunk <= RECOVERY_LATE; chunk++)
      queue_command(row_update(chunk));
    light_checkpoint("four chunks built");
  endtask

  task automatic review_swap_in_recovery();
    recovery_setup();
    for (int mismatch = 1; mismatch >= 0; mismatch--)
      for (int position = SHOWN_TAKEN_IN_RECOVERY; position <= WAITING_BEHIND_BITMAP; position++)
        recovery_step(mismatch, position);

    // Resume with traffic on every chunk of the steps
    note("traffic after recovery");
    ack_delay_max = 12;
    for (int round = 0; round < 4; round++)
      for (int chunk = RECOVERY_FIRST; chunk <= RECOVERY_LATE; chunk++)
        queue_command(make_add(chunk, random_range(0, 200), random_range(1, 40), random_range(1, MAX_DEPTH),
                               next_review_hop(), 0, 12'h2F0), random_range(0, 2));
    checkpoint("traffic after recovery");
  endtask

  // Forget the acknowledges of swaps that recovery retired
  function automatic void drop_leaked_acks();
    for (int i = ack_queue.size() - 1; i >= 0; i--)
      if (swap_log[ack_queue[i].id].leaked)
        ack_queue.delete(i);
  endfunction

  // B's swap beat is shown, or waits behind B's bitmap beat, when an extra
  // or mismatched acknowledge starts recovery. C follows B, and D is
  // accepted during recovery.
  task automatic recovery_step(bit mismatch, int position);
    string label;
    string error_kind;
    string place;
    int mark;
    int held_id;
    longint start;
    longint release_edge;
    logic [31:0] status;
    error_kind = "extra";
    if (mismatch)
      error_kind = "mismatched";
    case (position)
      SHOWN_TAKEN_IN_RECOVERY: place = "shown and taken during recovery";
      SHOWN_TAKEN_AFTER: place = "shown and taken after recovery";
      default: place = "waiting behind B's bitmap beat";
    endcase
    label = $sformatf("%s acknowledge, B's swap beat %s", error_kind, place);
    step_begin(label);
    mark = swap_log.size();
    recovery_start = -1;
    ack_hold = 1;
    hold_seen_cycle = -1;
    hold_release_edge = NEVER;
    step_start = 0;
    ready_stepping = 1;

    // Keep A's swap outstanding for a mismatch
    if (mismatch) begin
      queue_command(row_update(RECOVERY_FIRST));
      wait_swaps(1);
    end

    // Hold B's swap beat or B's bitmap beat on the bus
    if (position == WAITING_BEHIND_BITMAP)
      hold_bitmap_next = 1;
    else begin
      hold_swap_chunk = RECOVERY_HELD;
      hold_swap_skip = 0;
    end
    queue_command(row_update(RECOVERY_HELD));
    queue_command(row_update(RECOVERY_NEXT));
    start = cycle;
    while (hold_seen_cycle < 0 && cycle < start + 600)
      @(posedge vif.clk_core);
    if (hold_seen_cycle < 0) begin
      fail("setup: B's beat was not held");
    end else begin
      // Raise the error once C's beats have reached the writer
      wait_cycles(30);
      extra_ack_chunk = STRAY_CHUNK;
      extra_ack_request = 1;
      start = cycle;
      while (recovery_start < 0 && cycle < start + 10)
        @(posedge vif.clk_core);
      if (recovery_start < 0)
        fail("setup: the stray acknowledge was not sent");
      queue_command(row_update(RECOVERY_LATE));
      wait_cycles(20);
      read_register(REG_STATUS, status);
      if (!status[STATUS_RECOVERY])
        fail($sformatf("STATUS %h without RECOVERY after the acknowledge error", status));

      // Release the held beat
      release_edge = (position == SHOWN_TAKEN_AFTER) ? recovery_end + 20 : recovery_start + 120;
      if (release_edge <= cycle)
        fail("setup: release edge already passed");
      hold_release_edge = release_edge;
      wait_until_cycle(release_edge + 1);
      held_id = swap_since(mark, RECOVERY_HELD);
      case (position)
        SHOWN_TAKEN_IN_RECOVERY:
          if (held_id < 0 || swap_log[held_id].cycle != release_edge || !swap_log[held_id].leaked)
            fail("B's shown swap beat was not taken on its release edge during recovery");
        SHOWN_TAKEN_AFTER:
          if (held_id < 0 || swap_log[held_id].cycle != release_edge || swap_log[held_id].leaked)
            fail("B's shown swap beat was not taken on its release edge after recovery");
        default:
          if (held_id >= 0)
            fail($sformatf("B's waiting swap beat was taken at cycle %0d during recovery", swap_log[held_id].cycle));
      endcase
    end

    // Let recovery end and the held swaps go out
    hold_swap_chunk = -1;
    hold_bitmap_next = 0;
    wait_until_cycle(recovery_end + 40);
    ready_stepping = 0;
    if (swap_since(mark, RECOVERY_HELD) < 0 || swap_since(mark, RECOVERY_NEXT) < 0 || swap_since(mark, RECOVERY_LATE) < 0)
      fail("swaps of B, C and D not all sent after recovery");
    drop_leaked_acks();
    ack_hold = 0;
    light_checkpoint(label);
    check_counters();
    clear_errors();
    if (!step_end(label)) begin
      review_restart();
      recovery_setup();
    end
  endtask

  // Base registers written while beats wait in the output buffer

  localparam int BASE_LONG_CHUNK = 70;
  localparam int BASE_SMALL_CHUNK = 71;
  localparam int BASE_SMALL_COUNT = 5;
  localparam int BASE_SWEEP_STEP = 4;
  localparam int BASE_SWEEP_END = 84;

  task automatic base_setup();
    initialize(8, 0, 64);
    build_runs(BASE_LONG_CHUNK, 256, 12'h2F0, 12'h100);
    for (int i = 0; i < BASE_SMALL_COUNT; i++)
      queue_command(row_update(BASE_SMALL_CHUNK + i));
    light_checkpoint("chunks built");
  endtask

  task automatic review_base_write_beats();
    base_setup();
    for (int kind = BASE_RUN; kind <= BASE_POINTER; kind++)
      for (int delay = 0; delay <= BASE_SWEEP_END; delay += BASE_SWEEP_STEP)
        base_write_step(base_kind_t'(kind), delay);
    checkpoint("base writes");
  endtask

  // A chunk of 256 runs and five small ones with tw_ready high about a
  // third of the time, and the base written delay cycles after they are queued
  task automatic base_write_step(base_kind_t kind, int delay);
    string label;
    logic [15:0] value;
    label = $sformatf("%s written %0d cycles after the updates are queued", base_name(kind), delay);
    step_begin(label);
    value = (current_base(kind) < 16'h8000) ? 16'h8000 + 16'(37 * delay) : 16'(37 * delay);
    ready_percent = 30;
    queue_command(make_add(BASE_LONG_CHUNK, 2 * random_range(1, 127), 1, 1, next_review_hop(), 0, 12'h2F0));
    for (int i = 0; i < BASE_SMALL_COUNT; i++)
      queue_command(row_update(BASE_SMALL_CHUNK + i));
    wait_cycles(delay);
    write_base(kind, value);
    wait_idle();
    ready_percent = 100;
    note($sformatf("%0d beats used the old %s and %0d the new", base_beats_old[kind], base_name(kind),
                   base_beats_new[kind]));
    if (!step_end(label)) begin
      review_restart();
      base_setup();
    end
  endtask

  // A base value far from the one given and from the one before it, so
  // that a beat's address names an index within the pool or the pointer
  // table for only one of three values in a row
  function automatic logic [15:0] far_base(logic [15:0] value);
    return value + 16'h5000 + 16'(random_range(0, 16'h1FFF));
  endfunction

  // Tables moved while updates flow

  localparam int MOVE_COUNT = 3;
  localparam int MOVE_UPDATES = 12;

  task automatic review_table_move();
    int chunks [$];
    initialize(8, 1, 64);
    chunks = '{120, 121, 122, 123, 200, 301};
    for (int kind = 0; kind < 3; kind++) begin
      move_old[kind] = current_base(base_kind_t'(kind));
      move_new[kind] = move_old[kind];
    end
    move_cycle = NEVER;
    moved_images_old = 0;
    moved_images_new = 0;
    move_checking = 1;
    ready_stepping = 1;
    step_start = 0;
    for (int stream = 0; stream <= MOVE_COUNT; stream++)
      table_move_step(chunks, stream);
    ready_stepping = 0;
    move_checking = 0;
    note($sformatf("%0d images checked on the bases before the first move and %0d on the bases of the move before them",
                   moved_images_old, moved_images_new));
    checkpoint("table moves");
  endtask

  // Updates flow with tw_ready stepped beat by beat, among them followers
  // of the images just before the last move. The stream is stopped,
  // status_busy falls, and all three bases are written.
  task automatic table_move_step(int chunks[$], int stream);
    string label;
    longint start;
    label = (stream < MOVE_COUNT) ? $sformatf("stream %0d, then table move %0d", stream + 1, stream + 1)
                                  : $sformatf("stream %0d after the last table move", stream + 1);
    step_begin(label);
    for (int i = 0; i < MOVE_UPDATES; i++)
      queue_command(limited_command(chunks[random_range(0, chunks.size() - 1)], 40, 48), random_range(0, 3));

    // Stop the stream and wait for status_busy to fall
    wait_queue_drained(3000);
    start = cycle;
    while (vif.status_busy && cycle < start + 5000)
      @(posedge vif.clk_core);
    if (vif.status_busy)
      fail("setup: status_busy stays high after the stream stopped");

    // Write the bases with no update accepted
    if (stream < MOVE_COUNT) begin
      move_cycle = cycle;
      for (int kind = 0; kind < 3; kind++) begin
        move_old[kind] = current_base(base_kind_t'(kind));
        move_new[kind] = far_base(move_old[kind]);
        write_base(base_kind_t'(kind), move_new[kind]);
      end
      if (last_accept_cycle > move_cycle)
        fail("setup: an update was accepted during the table move");
      note($sformatf("tables moved from cycle %0d: run %h, bitmap %h, pointer %h", move_cycle,
                     move_new[BASE_RUN], move_new[BASE_BITMAP], move_new[BASE_POINTER]));
    end
    void'(step_end(label));
  endtask

  // A beat chosen behind a swap that recovery holds in the output buffer

  localparam int HELD_LONG_CHUNK = 64;
  localparam int HELD_LONG_RUNS = 40;

  task automatic held_swap_setup();
    initialize(8, 0, 64);
    write_register(REG_ACK_TIMEOUT, 0);
    write_register(REG_ACK_QUIET, RECOVERY_QUIET);
    queue_command(row_update(RECOVERY_FIRST));
    queue_command(row_update(RECOVERY_HELD));
    queue_command(row_update(RECOVERY_LATE));
    build_runs(HELD_LONG_CHUNK, HELD_LONG_RUNS, 12'h2F0, 12'h600);
  endtask

  task automatic review_base_behind_held_swap();
    held_swap_setup();
    early_base_samples = 0;
    for (int delay = 0; delay <= 60; delay += 20)
      held_swap_step(delay);
    if (early_base_samples == 0)
      fail("setup: no beat behind the held swap sampled RUN_BASE before the write");
    else
      note($sformatf("%0d images behind the held swap kept the RUN_BASE from before the write", early_base_samples));
  endtask

  // Z's swap is outstanding. A's bitmap beat is held with A's swap loaded
  // behind it, and a stray acknowledge starts recovery. A's bitmap beat
  // goes, B is accepted and its first run beat is chosen behind A's held
  // swap, and RUN_BASE is written delay cycles after B's acceptance. C
  // follows once the write is acknowledged.
  task automatic held_swap_step(int delay);
    string label;
    int mark;
    int allowances_before;
    longint start;
    label = $sformatf("RUN_BASE written %0d cycles after B is accepted in recovery", delay);
    step_begin(label);
    mark = swap_log.size();
    allowances_before = held_swap_allowances;
    recovery_start = -1;
    ack_hold = 1;
    hold_seen_cycle = -1;
    hold_release_edge = NEVER;
    step_start = 0;
    ready_stepping = 1;

    // Keep Z's swap outstanding
    queue_command(row_update(RECOVERY_FIRST));
    wait_swaps(1);

    // Hold A's bitmap beat and let A's swap load behind it
    hold_bitmap_next = 1;
    queue_command(row_update(RECOVERY_HELD));
    start = cycle;
    while (hold_seen_cycle < 0 && cycle < start + 600)
      @(posedge vif.clk_core);
    if (hold_seen_cycle < 0)
      fail("setup: A's bitmap beat was not held");
    wait_cycles(30);

    // Start recovery with a stray acknowledge
    extra_ack_chunk = STRAY_CHUNK;
    extra_ack_request = 1;
    start = cycle;
    while (recovery_start < 0 && cycle < start + 10)
      @(posedge vif.clk_core);
    if (recovery_start < 0)
      fail("setup: the stray acknowledge was not sent");

    // Release A's bitmap beat, then send B and write RUN_BASE
    hold_release_edge = cycle + 4;
    wait_until_cycle(hold_release_edge + 2);
    queue_command(make_add(HELD_LONG_CHUNK, 2 * random_range(1, HELD_LONG_RUNS / 2 - 1), 1, 1, next_review_hop(), 0, 12'h2F0));
    wait_queue_drained(200);
    wait_cycles(delay);
    write_base(BASE_RUN, far_base(run_base));
    if (base_change_ack[BASE_RUN] > recovery_end - 10)
      fail("setup: RUN_BASE was not written inside recovery");
    queue_command(row_update(RECOVERY_LATE));

    // Let recovery end and the held swap go out
    hold_bitmap_next = 0;
    wait_until_cycle(recovery_end + 60);
    ready_stepping = 0;
    if (swap_since(mark, RECOVERY_HELD) < 0 || swap_since(mark, HELD_LONG_CHUNK) < 0 || swap_since(mark, RECOVERY_LATE) < 0)
      fail("swaps of A, B and C not all sent after recovery");
    if (held_swap_allowances == allowances_before)
      fail("setup: no beat was shown right after the swap held in recovery");
    drop_leaked_acks();
    ack_hold = 0;
    light_checkpoint(label);
    check_counters();
    clear_errors();
    note($sformatf("%0d beats used the old RUN_BASE and %0d the new", base_beats_old[BASE_RUN], base_beats_new[BASE_RUN]));
    if (!step_end(label)) begin
      review_restart();
      held_swap_setup();
    end
  endtask

  // Swap addresses of full chunks while POINTER_BASE changes

  localparam int WINDOW_CHUNK_A = 80;
  localparam int WINDOW_CHUNK_B = 81;
  localparam int WINDOW_UPDATES = 48;

  task automatic review_swap_base_window();
    int writes;
    int old_total;
    int new_total;
    initialize(8, 0, 64);
    build_runs(WINDOW_CHUNK_A, SLOTS, 12'h2F0, 12'h100);
    build_runs(WINDOW_CHUNK_B, SLOTS, 12'h2F0, 12'h200);
    window_old_after_ack = 0;
    writes = 0;
    old_total = 0;
    new_total = 0;
    for (int i = 0; i < WINDOW_UPDATES; i++)
      queue_command(make_add((i % 2 == 0) ? WINDOW_CHUNK_A : WINDOW_CHUNK_B, 2 * random_range(1, SLOTS / 2 - 1), 1, 1,
                             next_review_hop(), 0, 12'h2F0));

    // Write POINTER_BASE at random times. Start the next write only once a
    // swap beat has gone after this write's acknowledge, so that no later
    // swap may still use the value before it.
    while (update_items.size() > 0 || presenting || pending_updates.size() > 0) begin
      wait_cycles(random_range(0, 24));
      write_base(BASE_POINTER, far_base(pointer_base));
      writes++;
      while (previous_swap_take_cycle <= base_change_ack[BASE_POINTER] + 2 && pending_updates.size() > 0)
        @(posedge vif.clk_core);
      old_total += base_beats_old[BASE_POINTER];
      new_total += base_beats_new[BASE_POINTER];
    end
    wait_idle();
    note($sformatf("%0d POINTER_BASE writes, %0d swap beats after a write began on the old value and %0d on the new, %0d of the old ones shown after the acknowledge",
                   writes, old_total, new_total, window_old_after_ack));
    checkpoint("full chunks with POINTER_BASE writes");
  endtask

  // POINTER_BASE written during the initialization sweep

  task automatic review_init_pointer_base();
    int offsets [$];
    offsets = '{150, 2500, 4600};
    foreach (offsets[i])
      init_pointer_step(offsets[i]);
  endtask

  task automatic init_pointer_step(int offset);
    string label;
    logic [31:0] status;
    int polls;
    longint start;
    label = $sformatf("POINTER_BASE written %0d cycles into the sweep", offset);
    step_begin(label);
    wait_acks_drained();
    write_register(REG_ACK_QUIET, 64);
    write_register(REG_POOL_BLOCKS, 4);
    write_base(BASE_POINTER, far_base(pointer_base));

    // Start initialization and write POINTER_BASE during the sweep
    start_initialization(4);
    write_register(REG_CONTROL, 1);
    start = cycle;
    while (engine_state != ENGINE_INITIALIZING && cycle < start + 2000)
      @(posedge vif.clk_core);
    wait_cycles(offset);
    if (engine_state != ENGINE_INITIALIZING)
      fail("setup: the sweep is not running");
    write_base(BASE_POINTER, far_base(pointer_base));
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("initialization did not complete");
        break;
      end
    end while (!status[STATUS_READY]);
    if (engine_state != ENGINE_READY)
      fail($sformatf("READY with %0d of %0d initialization swaps seen", init_next_chunk, CHUNKS));
    note($sformatf("the sweep used the old POINTER_BASE up to chunk %0d and the new one from chunk %0d on (%0d swaps on the old value after the write began)",
                   CHUNKS - base_beats_new[BASE_POINTER] - 1, CHUNKS - base_beats_new[BASE_POINTER], base_beats_old[BASE_POINTER]));
    if (base_beats_old[BASE_POINTER] == 0 || base_beats_new[BASE_POINTER] == 0)
      fail("setup: the write did not split the sweep");

    // Send updates on the new pointer table
    for (int chunk = 0; chunk < 4; chunk++)
      queue_command(row_update(1020 + chunk));
    light_checkpoint(label);
    if (!step_end(label))
      review_restart();
  endtask

  // Later run beats across a 1,024-word boundary and the 16-bit wrap

  localparam int CARRY_CHUNK = 90;
  localparam int CARRY_RUNS = 128;
  int carry_bitmap_inside = 0;

  // The chunk fills one half of its order-5 region, and the other half is
  // the only free block of order 4 outside the reserve, so the next update
  // on the chunk takes it
  function automatic int carry_next_block();
    return int'(shadow_pointer[CARRY_CHUNK][9:0]) ^ 16;
  endfunction

  function automatic command_t carry_update();
    return make_add(CARRY_CHUNK, 2 * random_range(1, CARRY_RUNS / 2 - 1), 1, 1, next_review_hop(), 0, 12'h2F0);
  endfunction

  task automatic carry_setup();
    initialize(2, 0, 64);
    build_runs(CARRY_CHUNK, CARRY_RUNS, 12'h2F0, 12'h300);
  endtask

  task automatic review_run_base_carry();
    carry_setup();
    carry_step(16'h0400, 8);
    carry_step(16'h8400, 13);
    carry_step(16'h0000, 4);
    carry_step(16'h0000, 10);
    light_checkpoint("run base carry");

    // Bitmap beats of a 256-run image, in a pool with room for a stream of them
    initialize(8, 0, 64);
    build_runs(CARRY_CHUNK, SLOTS, 12'h2F0, 12'h300);
    carry_bitmap_inside = 0;
    for (int lead = 0; lead < 24; lead++)
      carry_bitmap_step(lead);
    if (carry_bitmap_inside == 0)
      fail("setup: no BITMAP_BASE write was acknowledged during the run beats");
    carry_bitmap_stall_step(0);
    carry_bitmap_stall_step(8);
    checkpoint("bitmap base during run beats");
  endtask

  // RUN_BASE puts the given word of the next block on the boundary. tw_ready
  // falls after the image's first run beat, RUN_BASE is written with its
  // upper six bits inverted, and tw_ready rises again.
  task automatic carry_step(logic [15:0] boundary, int crossing);
    string label;
    int block;
    longint start;
    logic [15:0] start_base;
    block = carry_next_block();
    start_base = boundary - 16'(block + crossing);
    label = $sformatf("RUN_BASE %h, word %0d of the block at %0d on %h", start_base, crossing, block, boundary);
    step_begin(label);
    write_base(BASE_RUN, start_base);
    stall_seen_cycle = -1;
    stall_after_first_run = 1;
    queue_command(carry_update());
    start = cycle;
    while (stall_seen_cycle < 0 && cycle < start + 400)
      @(posedge vif.clk_core);
    if (stall_seen_cycle < 0)
      fail("setup: no first run beat");
    write_base(BASE_RUN, start_base ^ 16'hFC00);
    wait_cycles(4);
    ready_low_until = 0;
    wait_idle();
    if (int'(shadow_pointer[CARRY_CHUNK][9:0]) != block)
      fail($sformatf("setup: the image went to word %0d, not %0d, and did not cross %h",
                     shadow_pointer[CARRY_CHUNK][9:0], block, boundary));
    light_checkpoint(label);
    if (!step_end(label)) begin
      review_restart();
      carry_setup();
    end
  endtask

  // BITMAP_BASE written while the 16 run beats of a 256-run image go out
  // with tw_ready high. The update is sent lead cycles after the write begins.
  task automatic carry_bitmap_step(int lead);
    string label;
    label = $sformatf("update sent %0d cycles after the BITMAP_BASE write begins", lead);
    step_begin(label);
    fork
      begin
        wait_cycles(lead);
        queue_command(make_add(CARRY_CHUNK, 2 * random_range(1, SLOTS / 2 - 1), 1, 1, next_review_hop(), 0, 12'h2F0));
      end
    join_none
    write_base(BASE_BITMAP, far_base(bitmap_base));
    wait_idle();
    if (base_change_ack[BASE_BITMAP] >= image_first_start && base_change_ack[BASE_BITMAP] < last_bitmap_start - 3) begin
      carry_bitmap_inside++;
      note($sformatf("write acknowledged at cycle %0d, between the first run beat at %0d and the bitmap beat at %0d",
                     base_change_ack[BASE_BITMAP], image_first_start, last_bitmap_start));
    end
    void'(step_end(label));
  endtask

  // The same with tw_ready low after the first run beat until hold cycles
  // after the write, so that the bitmap beat is chosen well after it
  task automatic carry_bitmap_stall_step(int hold);
    string label;
    longint start;
    label = $sformatf("BITMAP_BASE written while tw_ready is low after the first run beat, %0d cycles more", hold);
    step_begin(label);
    stall_seen_cycle = -1;
    stall_after_first_run = 1;
    queue_command(make_add(CARRY_CHUNK, 2 * random_range(1, SLOTS / 2 - 1), 1, 1, next_review_hop(), 0, 12'h2F0));
    start = cycle;
    while (stall_seen_cycle < 0 && cycle < start + 400)
      @(posedge vif.clk_core);
    if (stall_seen_cycle < 0)
      fail("setup: no first run beat");
    write_base(BASE_BITMAP, far_base(bitmap_base));
    wait_cycles(hold);
    ready_low_until = 0;
    wait_idle();
    void'(step_end(label));
  endtask

  // Back-to-back updates on one small chunk

  localparam int LANE_CHUNK = 914;
  localparam int LANE_ROUNDS = 12;
  localparam int LANE_BURST = 18;
  localparam int LANE_SPACED = 4;

  // An add or delete of 1 to 224 slots that leaves the chunk 3 to 8 runs
  function automatic command_t small_image_command(int chunk);
    command_t command;
    int runs;
    for (int attempt = 0; attempt < 24; attempt++) begin
      command = random_command(chunk, 224, 30);
      runs = count_runs(predicted.expected(command));
      if (runs >= 3 && runs <= 8)
        return command;
    end
    return limited_command(chunk, 8, 224);
  endfunction

  // Every image fits one word, while a direct follower that asks for the
  // bound of an open image gets 4 or 8 words and frees the upper part before
  // it retires. The scoreboard checks that each swap lane names the block
  // that the run and bitmap beats before it filled.
  task automatic review_swap_lane_upper_free();
    write_register(REG_POINTER_BASE, 16'hFFFD);
    initialize(32, 0, 64);
    write_register(REG_ACK_TIMEOUT, 16'h0400);
    ack_delay_min = 2;
    ack_delay_max = 6;
    ready_percent = 90;
    for (int round = 0; round < LANE_ROUNDS; round++) begin
      note($sformatf("round %0d: %0d updates back to back on chunk %0d, then %0d spaced", round, LANE_BURST, LANE_CHUNK,
                     LANE_SPACED));
      for (int i = 0; i < LANE_BURST; i++)
        queue_command(small_image_command(LANE_CHUNK));
      for (int i = 0; i < LANE_SPACED; i++)
        queue_command(small_image_command(LANE_CHUNK), random_range(0, 45));
      wait_queue_empty();
    end
    checkpoint("updates on one small chunk");
  endtask

  // Beats of 25 to 32 run starts behind a partial run word of odd fill

  localparam int PACK_CHUNK = 300;
  localparam int PACK_HOPS = 12'h500;

  // Paint runs of the given lengths from slot 0 at depth 8, one add each,
  // so that the image grows by one run an update
  function automatic void paint_runs(int chunk, int lengths[$], int hop_base);
    int slot;
    slot = 0;
    foreach (lengths[i]) begin
      queue_command(make_add(chunk, slot, lengths[i], MAX_DEPTH, hop_base + i, 0, 12'h2F0));
      slot += lengths[i];
    end
  endfunction

  // Give a slot the entry of the slot before it
  function automatic command_t merge_left(int chunk, int slot);
    entry_t left;
    left = predicted.image[chunk][slot - 1];
    return make_add(chunk, slot, 1, int'(left[15:12]), int'(left[11:0]), 0, 0);
  endfunction

  task automatic review_packer_padding();
    int lengths [$];
    int chunk;
    initialize(32, 0, 64);
    ack_delay_min = 1;
    ack_delay_max = 4;

    // 121 runs: 85 in beats 0 to 3, 28 in beat 4 and 8 in beats 5 to 7
    note($sformatf("chunk %0d built slot by slot to 121 runs, 28 of them in beat 4 behind 85", PACK_CHUNK));
    for (int i = 0; i < 85; i++)
      lengths.push_back((i < 43) ? 2 : 1);
    for (int i = 0; i < 28; i++)
      lengths.push_back((i < 4) ? 2 : 1);
    for (int i = 0; i < 8; i++)
      lengths.push_back(12);
    paint_runs(PACK_CHUNK, lengths, PACK_HOPS);
    light_checkpoint("121 runs");
    if (committed.runs(PACK_CHUNK) != 121)
      fail($sformatf("setup: chunk %0d holds %0d runs, expected 121", PACK_CHUNK, committed.runs(PACK_CHUNK)));

    // Beat b holds 32 one-slot runs behind p runs, p odd. Merging pairs takes
    // it down to 25 starts, and the last image ends in that beat.
    for (int p = 1; p <= 7; p += 2) begin
      chunk = PACK_CHUNK + 1 + p / 2;
      note($sformatf("chunk %0d: 32 run starts in beat %0d behind %0d runs, merged down to 25", chunk, p / 2 + 1, p));
      lengths.delete();
      for (int i = 0; i < p - 1; i++)
        lengths.push_back(1);
      lengths.push_back(32 * (p / 2 + 1) - (p - 1));
      for (int i = 0; i < 32; i++)
        lengths.push_back(1);
      paint_runs(chunk, lengths, PACK_HOPS + 128 * (p / 2 + 1));
      for (int i = 0; i < 7; i++)
        queue_command(merge_left(chunk, 32 * (p / 2 + 1) + 2 * i + 1));
      queue_command(make_add(chunk, 32 * (p / 2 + 2), SLOTS - 32 * (p / 2 + 2), MAX_DEPTH,
                             PACK_HOPS + 128 * (p / 2 + 1) + 32 + p - 1, 0, 0));
    end
    checkpoint("dense beats");
  endtask

  // Acknowledges of swap beats taken at an acknowledge error or in recovery

  localparam int LATE_CHUNK = 937;
  localparam int LATE_STRAY_CHUNK = 944;
  localparam int LATE_FILLER_FIRST = 100;
  localparam int LATE_FILLERS = 28;
  localparam int LATE_EMPTY_FIRST = 920;
  localparam int LATE_EMPTIES = 6;
  localparam int LATE_QUIET = 200;
  localparam int LATE_SECOND_DELAY = 150;

  function automatic command_t one_run_update(int chunk);
    return make_add(chunk, 0, SLOTS, 1, next_review_hop(), 0, 12'h2F0);
  endfunction

  // Chunk X and 28 others hold one run each, so that the ordinary region
  // keeps three free words beside the reserve
  task automatic late_ack_setup();
    int words [$];
    initialize(2, 0, LATE_QUIET);
    write_register(REG_ACK_TIMEOUT, 0);
    queue_command(one_run_update(LATE_CHUNK));
    for (int i = 0; i < LATE_FILLERS; i++)
      queue_command(one_run_update(LATE_FILLER_FIRST + i));
    light_checkpoint("one-run chunks built");
    ordinary_free_words(words);
    if (words.size() != 3 || whole_free_regions() != 1)
      fail($sformatf("setup: %0d free words beside the reserve, expected 3", words.size()));
  endtask

  task automatic review_swap_ack_after_recovery();
    int offsets [$];
    int delays [$];
    offsets = '{LATE_QUIET - 2, 0, LATE_QUIET + 1, LATE_QUIET + 2};
    delays = '{30, LATE_QUIET - 1, 30, 30};
    foreach (offsets[i]) begin
      if (i > 0)
        review_restart();
      late_ack_setup();
      late_ack_step(offsets[i], delays[i]);
    end
  endtask

  // U1's swap beat S1 on chunk X is held on the bus while a stray
  // acknowledge starts recovery, and is taken offset cycles after the error.
  // U2 on X follows at once, and six updates on empty chunks come while S2's
  // acknowledge is still due. The lookup side acknowledges S1 first_delay
  // cycles after its transfer and S2 150 cycles after its own, both within
  // ACK_QUIET, so neither acknowledge may raise an error, and S2's old block
  // must stay out of the pool until S2's acknowledge.
  task automatic late_ack_step(int offset, int first_delay);
    string label;
    int mark;
    int first_id;
    int second_id;
    int expected_free;
    longint start;
    longint error_edge;
    longint second_ack_edge;
    logic [31:0] free_words;
    label = $sformatf("swap beat taken %0d cycles after the acknowledge error, acknowledged %0d cycles later", offset,
                      first_delay);
    step_begin(label);
    mark = swap_log.size();
    recovery_start = -1;
    ack_hold = 1;
    hold_seen_cycle = -1;
    hold_release_edge = NEVER;
    step_start = 0;
    hold_swap_chunk = LATE_CHUNK;
    hold_swap_skip = 0;
    ready_stepping = 1;

    // Hold S1 on the bus
    queue_command(one_run_update(LATE_CHUNK));
    start = cycle;
    while (hold_seen_cycle < 0 && cycle < start + 600)
      @(posedge vif.clk_core);
    if (hold_seen_cycle < 0)
      fail("setup: S1 was not held");
    wait_cycles(30);

    // Start recovery with a stray acknowledge, and release S1 offset cycles later
    error_edge = cycle + 2;
    extra_ack_chunk = LATE_STRAY_CHUNK;
    extra_ack_edge = error_edge;
    hold_release_edge = error_edge + offset;
    wait_until_cycle(error_edge + 1);
    if (error_cycle != error_edge || recovery_start < 0)
      fail($sformatf("setup: acknowledge error expected at cycle %0d, the bench has %0d", error_edge, error_cycle));
    wait_until_cycle(hold_release_edge + 1);
    ready_stepping = 0;
    first_id = swap_since(mark, LATE_CHUNK);
    if (first_id < 0 || swap_log[first_id].cycle != hold_release_edge)
      fail($sformatf("setup: S1 was not taken on its release edge %0d", hold_release_edge));
    else
      ack_on_edge(first_id, hold_release_edge + first_delay);

    // U2 follows, and FREE_WORDS is read once its image is written
    queue_command(one_run_update(LATE_CHUNK));
    start = cycle;
    while (!(sequence_active && sequence_bitmap) && swap_since(mark, LATE_CHUNK, 1) < 0 && cycle < start + 300)
      @(posedge vif.clk_core);
    wait_cycles(2);
    read_register(REG_FREE_WORDS, free_words);
    expected_free = free_words_with_swaps() - ((swap_since(mark, LATE_CHUNK, 1) < 0) ? 1 : 0);
    if (int'(free_words) != expected_free)
      fail($sformatf("FREE_WORDS reads %0d with U2's image written, expected %0d", free_words, expected_free));

    // Updates on empty chunks want the block that S2 replaces
    drops_allowed = 1;
    for (int i = 0; i < LATE_EMPTIES; i++)
      queue_command(one_run_update(LATE_EMPTY_FIRST + i));

    // S2 goes out once recovery has ended
    start = cycle;
    while (swap_since(mark, LATE_CHUNK, 1) < 0 && cycle < start + 3 * LATE_QUIET)
      @(posedge vif.clk_core);
    second_id = swap_since(mark, LATE_CHUNK, 1);
    if (second_id < 0)
      fail("S2 was not sent");
    else begin
      second_ack_edge = swap_log[second_id].cycle + LATE_SECOND_DELAY;
      ack_on_edge(second_id, second_ack_edge);
      wait_until_cycle(second_ack_edge + 1);
    end

    // The acknowledges of later swaps follow S2's
    ack_hold = 0;
    light_checkpoint(label, 4 * LATE_QUIET);
    check_counters();
    drops_allowed = 0;
    clear_errors();
    void'(step_end(label));
  endtask

  // Sustained updates alternating between two chunks near 64 runs

  localparam int STEADY_UPDATES = 3000;
  localparam int STEADY_SKIP = 100;
  localparam int STEADY_LOW = 24;
  localparam int STEADY_HIGH = 64;
  localparam int STEADY_CHUNK = 600;
  localparam int STEADY_BACKGROUND_FIRST = 700;
  localparam int STEADY_BACKGROUND = 60;

  // First slot and length of a random run of the predicted image
  function automatic void pick_run(int chunk, output int first, output int length);
    bitmap_t bitmap;
    int index;
    bitmap = encode(predicted.image[chunk]).bitmap;
    index = random_range(0, $countones(bitmap) - 1);
    first = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (bitmap[s]) begin
        if (index == 0) begin
          first = s;
          break;
        end
        index--;
      end
    end
    length = 1;
    while (first + length < SLOTS && !bitmap[first + length])
      length++;
  endfunction

  // Split a run, merge it into the one before it, or give it a new next
  // hop, at depth 8, leaving the image low to high runs. Below high - 8 the
  // image grows, and above it the three are mixed so that the image stays
  // near the top of the range.
  function automatic command_t steady_command(int chunk, int low, int high);
    command_t command;
    entry_t left;
    int runs;
    int first;
    int length;
    int offset;
    int choice;
    runs = predicted.runs(chunk);
    for (int attempt = 0; attempt < 16; attempt++) begin
      pick_run(chunk, first, length);
      choice = random_range(0, 99);
      if (runs <= high - 8 || choice < 45) begin
        offset = random_range(0, length - 1);
        command = make_add(chunk, first + offset, random_range(1, minimum(3, length - offset)), MAX_DEPTH,
                           random_next_hop(), 0, 0);
      end else if (choice < 55 && first > 0) begin
        left = predicted.image[chunk][first - 1];
        command = make_add(chunk, first, length, int'(left[15:12]), int'(left[11:0]), 0, 0);
      end else
        command = make_add(chunk, first, length, MAX_DEPTH, random_next_hop(), 0, 0);
      if (count_runs(predicted.expected(command)) >= low && count_runs(predicted.expected(command)) <= high)
        return command;
    end
    return unchanged_command(chunk);
  endfunction

  // Other chunks of 1 to 25 runs, some of them rewritten to one run, so that
  // the pool holds blocks of every small order and free lists of its own
  task automatic steady_background();
    int splits;
    for (int chunk = STEADY_BACKGROUND_FIRST; chunk < STEADY_BACKGROUND_FIRST + STEADY_BACKGROUND; chunk++) begin
      splits = random_range(0, 12);
      queue_command(make_add(chunk, 0, SLOTS, 1, next_review_hop(), 0, 12'h2F0));
      for (int k = 0; k < splits; k++)
        queue_command(make_add(chunk, 2 * k + 1, 1, 2, next_review_hop(), 0, 0));
      if (random_chance(40))
        queue_command(make_add(chunk, 0, SLOTS, 3, next_review_hop(), 0, 12'h2F0));
    end
    light_checkpoint($sformatf("%0d background chunks", STEADY_BACKGROUND));
  endtask

  task automatic review_sustained_interval();
    int chunks [$];
    int high_images;
    initialize(32, 0, 64);
    ack_delay_min = 1;
    ack_delay_max = 3;
    ready_percent = 100;
    chunks = '{STEADY_CHUNK, STEADY_CHUNK + 1};
    note($sformatf("grow chunks %0d and %0d to 56..60 runs at depth 8", chunks[0], chunks[1]));
    foreach (chunks[i])
      queue_command(make_add(chunks[i], 0, SLOTS, MAX_DEPTH, next_review_hop(), 0, 12'h2F0));
    grow_chunks(chunks, 56, 60);
    light_checkpoint("chunks grown");
    steady_background();

    // Measure after the first updates, once the pipeline has settled on the alternation
    note($sformatf("%0d updates back to back, alternating, %0d to %0d runs", STEADY_UPDATES, STEADY_LOW, STEADY_HIGH));
    high_images = 0;
    for (int i = 0; i < STEADY_UPDATES; i++) begin
      queue_command(steady_command(chunks[i % 2], STEADY_LOW, STEADY_HIGH));
      if (predicted.runs(chunks[i % 2]) > 60)
        high_images++;
    end
    note($sformatf("%0d of the %0d images hold 61 to 64 runs", high_images, STEADY_UPDATES));
    acceptance_cycles.delete();
    acceptance_times.delete();
    record_acceptances = 1;
    wait_idle(20 * STEADY_UPDATES);
    record_acceptances = 0;
    judge_steady("sustained_interval_cycles", STEADY_SKIP, 10);
    checkpoint("sustained alternation");
  endtask

  // Two-chunk alternations near 64 runs, after a random mix on sixteen chunks

  localparam int NEAR_CHUNKS = 16;
  localparam int NEAR_MIX_UPDATES = 3000;
  localparam int NEAR_PAIRS = 3;
  localparam int NEAR_PAIR_UPDATES = 1000;
  localparam int NEAR_TOP = 62;
  localparam int NEAR_SKIP = 40;

  task automatic review_alternation_near_64();
    int chunks [$];
    int remaining [$];
    int pairs [$];
    int index;
    int chunk;
    int top_images;
    int first;
    int last;
    longint excess;
    initialize(32, 0, 64);
    ack_delay_min = 1;
    ack_delay_max = 3;
    ready_percent = 100;

    // Build the chunks run by run at depth 8
    pick_chunks(NEAR_CHUNKS, chunks);
    note($sformatf("grow %0d chunks from chunk %0d to 30..60 runs at depth 8", NEAR_CHUNKS, chunks[0]));
    foreach (chunks[i])
      queue_command(make_add(chunks[i], 0, SLOTS, MAX_DEPTH, next_review_hop(), 0, 12'h2F0));
    grow_chunks(chunks, 30, 60);
    light_checkpoint($sformatf("%0d chunks grown", NEAR_CHUNKS));

    // Mix updates over all sixteen
    note($sformatf("%0d updates back to back on random chunks, %0d to %0d runs", NEAR_MIX_UPDATES, STEADY_LOW, STEADY_HIGH));
    for (int i = 0; i < NEAR_MIX_UPDATES; i++)
      queue_command(steady_command(chunks[random_range(0, NEAR_CHUNKS - 1)], STEADY_LOW, STEADY_HIGH));
    light_checkpoint("random mix", 20 * NEAR_MIX_UPDATES);

    // Raise three distinct pairs to 62 to 64 runs and keep them there.
    // Cycles are lost in bursts while both images of a pair stand that high,
    // and an alternation over 24 to 64 runs loses them on some seeds only.
    remaining = chunks;
    while (pairs.size() < 2 * NEAR_PAIRS) begin
      index = random_range(0, remaining.size() - 1);
      pairs.push_back(remaining[index]);
      remaining.delete(index);
    end
    note($sformatf("raise %0d chunks to %0d..%0d runs", 2 * NEAR_PAIRS, NEAR_TOP, STEADY_HIGH));
    grow_chunks(pairs, NEAR_TOP, STEADY_HIGH);
    light_checkpoint("pairs raised");

    // Alternate within each pair in turn, with no gap between pairs
    top_images = 0;
    for (int p = 0; p < NEAR_PAIRS; p++) begin
      note($sformatf("pair %0d: chunks %0d and %0d, %0d updates", p, pairs[2 * p], pairs[2 * p + 1], NEAR_PAIR_UPDATES));
      for (int i = 0; i < NEAR_PAIR_UPDATES; i++) begin
        chunk = pairs[2 * p + i % 2];
        queue_command(steady_command(chunk, NEAR_TOP, STEADY_HIGH));
        top_images += predicted.runs(chunk) >= NEAR_TOP;
      end
    end
    note($sformatf("%0d of the %0d images hold %0d to %0d runs", top_images, NEAR_PAIRS * NEAR_PAIR_UPDATES, NEAR_TOP, STEADY_HIGH));
    acceptance_cycles.delete();
    acceptance_times.delete();
    record_acceptances = 1;
    wait_idle(20 * NEAR_PAIRS * NEAR_PAIR_UPDATES);
    record_acceptances = 0;

    // Report each pair, then judge the whole alternation
    for (int p = 0; p < NEAR_PAIRS; p++) begin
      first = (p == 0) ? NEAR_SKIP : p * NEAR_PAIR_UPDATES - 1;
      last = (p + 1) * NEAR_PAIR_UPDATES - 1;
      if (last >= acceptance_cycles.size())
        break;
      excess = acceptance_cycles[last] - acceptance_cycles[first] - 10 * longint'(last - first);
      note($sformatf("pair %0d: %0d intervals, %0d cycles over 10 per update", p, last - first, excess));
    end
    judge_steady("alternation_near_64_cycles", NEAR_SKIP, 10);
    checkpoint("alternation near 64 runs");
  endtask

  // One-word blocks through the free lists

  localparam int SMALL_CHUNKS = 512;
  localparam int SMALL_COVER_HOP = 12'h2F0;
  localparam int SMALL_BURST = 16;
  // Stay below the ACK_TIMEOUT reset value, so that a request left waiting
  // fails before the held swaps time out and start a recovery
  localparam int SMALL_WAIT_LIMIT = 900;
  localparam int SMALL_MIN_REGIONS = 8;
  localparam int WIDE_CHUNKS = 3;
  localparam int WIDE_FIRST_CHUNK = 1020;
  localparam int WIDE_RUNS = 15;

  // One region only, because the four-word burst takes every free group of
  // the pool at once
  localparam int LIST_REGION = 25;
  localparam int LIST_UPPERS [8] = '{30, 26, 22, 18, 14, 10, 6, 2};
  localparam int LIST_LOWERS [8] = '{20, 24, 16, 28, 12, 8, 4, 0};

  function automatic void word_owners(ref int owner[POOL_WORDS]);
    for (int w = 0; w < POOL_WORDS; w++)
      owner[w] = -1;
    for (int c = 0; c < CHUNKS; c++)
      if (shadow_pointer[c][15])
        for (int w = int'(shadow_pointer[c][9:0]); w < int'(shadow_pointer[c][9:0]) + lane_size(shadow_pointer[c]) && w < POOL_WORDS; w++)
          owner[w] = c;
  endfunction

  function automatic bit small_chunk(int chunk);
    return chunk >= 0 && chunk < SMALL_CHUNKS && shadow_pointer[chunk][15] && shadow_pointer[chunk][14:12] == 3'd0;
  endfunction

  // Small chunk on each word of a region, -1 where none
  function automatic void region_chunks(int region, ref int chunk[32]);
    int owner [POOL_WORDS];
    word_owners(owner);
    for (int i = 0; i < 32; i++)
      chunk[i] = small_chunk(owner[32 * region + i]) ? owner[32 * region + i] : -1;
  endfunction

  function automatic int region_small_chunks(int region);
    int chunk [32];
    int count;
    region_chunks(region, chunk);
    count = 0;
    foreach (chunk[i])
      count += chunk[i] >= 0;
    return count;
  endfunction

  // Free word pairs outside the reserve. Once every pair of free buddies has
  // merged, these are exactly the two-word blocks that the pool can grant.
  function automatic int free_pairs();
    int count;
    count = 0;
    for (int w = 32; w < pool_words; w += 2)
      count += word_refs[w] == 0 && word_refs[w + 1] == 0;
    return count;
  endfunction

  // Free four-word groups outside the reserve
  function automatic int free_groups();
    int count;
    count = 0;
    for (int w = 32; w < pool_words; w += 4)
      count += word_refs[w] == 0 && word_refs[w + 1] == 0 && word_refs[w + 2] == 0 && word_refs[w + 3] == 0;
    return count;
  endfunction

  function automatic int free_singles();
    int count;
    count = 0;
    for (int w = 32; w < pool_words; w++)
      count += word_refs[w] == 0 && word_refs[w ^ 1] > 0;
    return count;
  endfunction

  // Run starts of a chunk's predicted image, then 256
  function automatic void run_starts(int chunk, ref int starts[$]);
    bitmap_t bitmap;
    bitmap = encode(predicted.image[chunk]).bitmap;
    starts.delete();
    for (int s = 0; s < SLOTS; s++)
      if (bitmap[s])
        starts.push_back(s);
    starts.push_back(SLOTS);
  endfunction

  // Give the end of one run, the whole next run and the start of the run
  // after it a new next hop. Both range ends split a run, so the update asks
  // for the order of two more runs, while the image keeps its run count. The
  // chunk then holds the lower half of the new block, and the upper half is
  // freed at once.
  function automatic command_t split_ends_update(int chunk, int runs);
    int starts [$];
    int index;
    int first;
    int last;
    command_t command;
    run_starts(chunk, starts);
    for (int attempt = 0; attempt < 32; attempt++) begin
      index = random_range(0, starts.size() - 4);
      if (starts[index + 1] - starts[index] < 2 || starts[index + 3] - starts[index + 2] < 2)
        continue;
      first = random_range(starts[index] + 1, starts[index + 1] - 1);
      last = random_range(starts[index + 2], starts[index + 3] - 2);
      command = make_add(chunk, first, last - first + 1, MAX_DEPTH, next_review_hop(), 0, 0);
      if (predicted.bound(command) == runs + 2 && count_runs(predicted.expected(command)) == runs)
        return command;
    end

    // Try every run in turn when the random picks missed
    for (index = 0; index + 3 < starts.size(); index++) begin
      if (starts[index + 1] - starts[index] < 2 || starts[index + 3] - starts[index + 2] < 2)
        continue;
      first = starts[index + 1] - 1;
      last = starts[index + 2];
      command = make_add(chunk, first, last - first + 1, MAX_DEPTH, next_review_hop(), 0, 0);
      if (predicted.bound(command) == runs + 2 && count_runs(predicted.expected(command)) == runs)
        return command;
    end
    fail($sformatf("setup: no update splits both ends and keeps chunk %0d at %0d runs, it has %0d", chunk, runs, starts.size() - 1));
    return unchanged_command(chunk);
  endfunction

  function automatic command_t two_word_update(int chunk);
    return split_ends_update(chunk, 7);
  endfunction

  // Split the longest run in three at its middle, two runs more. Only one
  // slot becomes a short run each time, so a later update can still split
  // both range ends.
  function automatic command_t split_run_update(int chunk);
    int starts [$];
    int longest;
    int slot;
    command_t command;
    run_starts(chunk, starts);
    longest = 0;
    for (int i = 1; i + 1 < starts.size(); i++)
      if (starts[i + 1] - starts[i] > starts[longest + 1] - starts[longest])
        longest = i;
    slot = (starts[longest] + starts[longest + 1]) / 2;
    command = make_add(chunk, slot, 1, MAX_DEPTH, next_review_hop(), 0, 0);
    if (count_runs(predicted.expected(command)) != starts.size() + 1)
      fail($sformatf("setup: run %0d of chunk %0d does not split in three", longest, chunk));
    return command;
  endfunction

  // Split one run in three, from seven runs to nine
  function automatic command_t growth_update(int chunk);
    int starts [$];
    int index;
    int slot;
    command_t command;
    run_starts(chunk, starts);
    for (int attempt = 0; attempt < 32; attempt++) begin
      index = random_range(0, starts.size() - 2);
      if (starts[index + 1] - starts[index] < 3)
        continue;
      slot = random_range(starts[index] + 1, starts[index + 1] - 2);
      command = make_add(chunk, slot, 1, MAX_DEPTH, next_review_hop(), 0, 0);
      if (predicted.bound(command) == 9 && count_runs(predicted.expected(command)) == 9)
        return command;
    end
    fail($sformatf("setup: no growth of chunk %0d to nine runs", chunk));
    return unchanged_command(chunk);
  endfunction

  // Update small chunks with their acknowledges held, so that every new
  // block is granted before the first old word is freed, then release the
  // acknowledges so that the old words are freed in the order given. Every
  // update asks for two words, and each must be served at once.
  task automatic two_word_burst(int chunks[$], bit grow, string label);
    held_burst(chunks, grow ? 1 : 0, label, $sformatf("%0d free word pairs", free_pairs()));
  endtask

  // Kinds are two-word moves, growth to nine runs and four-word moves
  task automatic held_burst(int chunks[$], int kind, string label, string room);
    int target;
    longint start;
    if (chunks.size() == 0)
      return;
    if (chunks.size() > SMALL_BURST)
      fail($sformatf("setup: %0d updates in the burst for %s", chunks.size(), label));
    ack_hold = 1;
    foreach (chunks[i])
      case (kind)
        0: queue_command(two_word_update(chunks[i]));
        1: queue_command(growth_update(chunks[i]));
        default: queue_command(split_ends_update(chunks[i], WIDE_RUNS));
      endcase
    target = swaps_checked + chunks.size();
    start = cycle;
    while (swaps_checked < target && cycle - start < SMALL_WAIT_LIMIT)
      @(posedge vif.clk_core);
    if (swaps_checked < target)
      fail($sformatf("%s: %0d of %0d %s requests served within %0d cycles, with %s in the pool",
                     label, chunks.size() - (target - swaps_checked), chunks.size(), (kind == 2) ? "four-word" : "two-word",
                     SMALL_WAIT_LIMIT, room));
    ack_hold = 0;
    wait_idle();
  endtask

  // Every word of the region holds a small chunk. Free the even words, two
  // rows at a time (8g, 8g + 4, 8g + 2, 8g + 6), so that they are listed in
  // that order, then their buddies. The buddy of each group's second word
  // goes first: that word's list neighbours are then the group's first and
  // third words, which lie in one link RAM row.
  task automatic packed_region(int region);
    int chunk [32];
    int evens [$];
    int odds [$];
    region_chunks(region, chunk);
    for (int g = 0; g < 4; g++) begin
      evens.push_back(chunk[8 * g]);
      evens.push_back(chunk[8 * g + 4]);
      evens.push_back(chunk[8 * g + 2]);
      evens.push_back(chunk[8 * g + 6]);
    end
    for (int g = 0; g < 4; g++)
      odds.push_back(chunk[8 * g + 5]);
    for (int g = 0; g < 4; g++) begin
      odds.push_back(chunk[8 * g + 1]);
      odds.push_back(chunk[8 * g + 3]);
      odds.push_back(chunk[8 * g + 7]);
    end
    two_word_burst(evens, 0, $sformatf("even words of region %0d", region));
    two_word_burst(odds, 0, $sformatf("odd words of region %0d", region));
  endtask

  // Small chunks on the even words with the odd words free, as two-word
  // updates leave them. The first pair of every row goes first, so that
  // eight order-1 blocks wait for their buddies at once, more than the
  // allocator keeps off its lists.
  task automatic sparse_region(int region);
    int chunk [32];
    int moves [$];
    region_chunks(region, chunk);
    for (int i = 0; i < 32; i += 4)
      if (chunk[i] >= 0)
        moves.push_back(chunk[i]);
    for (int i = 2; i < 32; i += 4)
      if (chunk[i] >= 0)
        moves.push_back(chunk[i]);
    two_word_burst(moves, 0, $sformatf("region %0d", region));
  endtask

  // Small chunks whose word pair holds two small chunks, one for each pair
  function automatic void pair_growers(ref int growers[$]);
    int owner [POOL_WORDS];
    word_owners(owner);
    growers.delete();
    for (int w = 32; w < pool_words; w += 2)
      if (small_chunk(owner[w]) && small_chunk(owner[w + 1]))
        growers.push_back(owner[w]);
  endfunction

  // Free the uppers of a sparse region from the top down, so that the
  // second to fourth are listed whether the order-1 ready register was full
  // or not. The lower of the third goes before that of the second, so that
  // an unlink in the region falls between the listing of an upper and the
  // free of its buddy. Then every four-word group must be granted at once.
  task automatic four_word_region(int region, ref int fill_chunk);
    int chunk [32];
    int moves [$];
    int groups;
    int wide [$];
    region_chunks(region, chunk);
    foreach (LIST_UPPERS[i])
      if (chunk[LIST_UPPERS[i]] >= 0)
        moves.push_back(chunk[LIST_UPPERS[i]]);
    foreach (LIST_LOWERS[i])
      if (chunk[LIST_LOWERS[i]] >= 0)
        moves.push_back(chunk[LIST_LOWERS[i]]);
    if (moves.size() != 16) begin
      fail($sformatf("setup: %0d chunks on the even words of region %0d", moves.size(), region));
      return;
    end
    note($sformatf("region %0d: uppers from the top down, then their lowers", region));
    two_word_burst(moves, 0, $sformatf("region %0d", region));

    // Take the blocks in the order-0 and order-1 ready registers
    queue_command(make_add(fill_chunk++, 32, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
    queue_command(two_word_update(moves[0]));
    light_checkpoint($sformatf("region %0d empty", region));

    // The wide chunks take turns, so none follows itself directly
    groups = free_groups();
    if (groups > SMALL_BURST) begin
      fail($sformatf("setup: %0d free four-word groups, more than one burst", groups));
      return;
    end
    note($sformatf("%0d free four-word groups, %0d four-word requests", groups, groups));
    for (int i = 0; i < groups; i++)
      wide.push_back(WIDE_FIRST_CHUNK + i % WIDE_CHUNKS);
    held_burst(wide, 2, "four-word groups", $sformatf("%0d free four-word groups", groups));
    light_checkpoint("four-word groups taken");
  endtask

  task automatic review_small_block_lists();
    int chunks [$];
    int growers [$];
    int pairs;
    int packed_regions;
    int sparse_regions;
    int singles;
    int fill_chunk;
    int errors_before;
    int dropped_before;
    initialize(32, 0, 64);
    ack_delay_min = 1;
    ack_delay_max = 4;

    // Build the chunks in three rounds of adds, packed from region 1
    note($sformatf("build %0d one-word chunks of seven runs", SMALL_CHUNKS));
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < SMALL_CHUNKS; c++)
        queue_command(make_add(c, 32 + 64 * round, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
    light_checkpoint("small chunks built");

    // Empty the packed regions, each while 33 pairs are free. A free word
    // whose buddy is the block in the order-0 ready register is not merged,
    // so 16 two-word requests need 17 free pairs.
    packed_regions = 0;
    for (int region = 1; region < pool_words / 32; region++) begin
      if (region_small_chunks(region) < 32 || free_pairs() < 2 * SMALL_BURST + 1)
        continue;
      note($sformatf("region %0d: even words, then their buddies, %0d free pairs", region, free_pairs()));
      packed_region(region);
      packed_regions++;
    end
    light_checkpoint($sformatf("%0d packed regions", packed_regions));

    // Empty the sparse regions
    sparse_regions = 0;
    for (int region = 1; region < pool_words / 32; region++) begin
      if (region_small_chunks(region) == 0 || region_small_chunks(region) > SMALL_BURST)
        continue;
      if (free_pairs() < region_small_chunks(region) + 1) begin
        fail($sformatf("setup: %0d free pairs for the %0d chunks of region %0d", free_pairs(), region_small_chunks(region), region));
        continue;
      end
      note($sformatf("region %0d: %0d chunks on even words, first pairs of the rows first", region, region_small_chunks(region)));
      sparse_region(region);
      sparse_regions++;
    end
    light_checkpoint($sformatf("%0d sparse regions", sparse_regions));
    if (packed_regions < SMALL_MIN_REGIONS || sparse_regions < SMALL_MIN_REGIONS)
      fail($sformatf("setup: %0d packed and %0d sparse regions, expected %0d of each", packed_regions, sparse_regions, SMALL_MIN_REGIONS));

    // Build the wide chunks, which ask for four words
    note($sformatf("build %0d chunks of %0d runs", WIDE_CHUNKS, WIDE_RUNS));
    for (int c = WIDE_FIRST_CHUNK; c < WIDE_FIRST_CHUNK + WIDE_CHUNKS; c++) begin
      queue_command(make_add(c, 32, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
      for (int runs = 3; runs < WIDE_RUNS; runs += 2)
        queue_command(split_run_update(c));
    end
    light_checkpoint("wide chunks built");
    fill_chunk = SMALL_CHUNKS;
    four_word_region(LIST_REGION, fill_chunk);

    // Take the block in the order-0 ready register with a one-word request,
    // so that every pair of free buddies has merged, then grow chunks whose
    // buddy stays held until no free pair is left
    queue_command(make_add(fill_chunk++, 32, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
    light_checkpoint("one-word request");
    errors_before = error_count;
    while (free_pairs() > 0 && error_count == errors_before) begin
      pairs = free_pairs();
      pair_growers(growers);
      if (growers.size() < pairs) begin
        fail($sformatf("setup: %0d free pairs and %0d chunks to grow into them", pairs, growers.size()));
        break;
      end
      chunks.delete();
      for (int i = 0; i < minimum(pairs, SMALL_BURST); i++)
        chunks.push_back(growers[i]);
      note($sformatf("%0d free pairs, %0d chunks grow to two words", pairs, chunks.size()));
      two_word_burst(chunks, 1, "growth");
    end
    light_checkpoint("no free pair");

    // Fill every single word, then a new chunk finds no block
    singles = free_singles();
    note($sformatf("fill %0d single words with new chunks", singles));
    for (int i = 0; i < singles; i++)
      queue_command(make_add(fill_chunk++, 32, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
    light_checkpoint("pool full");
    dropped_before = updates_dropped;
    drops_allowed = 1;
    queue_command(make_add(CHUNKS - 1, 32, 32, MAX_DEPTH, next_review_hop(), 0, SMALL_COVER_HOP));
    wait_idle();
    drops_allowed = 0;
    if (updates_dropped != dropped_before + 1)
      fail($sformatf("%0d new chunks dropped on a full pool, expected 1", updates_dropped - dropped_before));
    checkpoint("full pool");
    clear_errors();
  endtask

  task automatic power_up();
    #(RESET_NS + 10.0 * real'(random_range(0, 10)) / 10.0);
    vif.rst_cfg_n = 1'b1;
    #(core_period_ns * 0.37 + 0.1 * real'(random_range(0, 30)));
    vif.rst_core_n = 1'b1;
    wait_cycles(20);
    if (!core_alive || !cfg_alive)
      fail("clocks did not run during the power-up reset");
  endtask

  function automatic longint unsigned hash_name(string name);
    longint unsigned value;
    value = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    return value;
  endfunction

  real period_argument;
  int bound_argument;
  real cfg_phase_ns;
  int core_high_ps;
  int core_low_ps;
  longint watchdog_cycles;

  task automatic run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period_ns = period_argument;
    if (test_name == "review")
      max_errors = 1000;
    void'($value$plusargs("max_errors=%d", max_errors));

    // Take a lower idle bound, to see the check fail
    if ($value$plusargs("busy_bound=%d", bound_argument))
      busy_bound = minimum(bound_argument, BUSY_IDLE_BOUND);

    debug = $test$plusargs("debug");
    random_state = hash_name(test_name) ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15) ^ 64'h1;
    for (int i = 0; i < 8; i++)
      void'(random_word());
    committed = new();
    predicted = new();
    for (int c = 0; c < CHUNKS; c++)
      shadow_pointer[c] = '0;
    for (int w = 0; w < POOL_WORDS; w++) begin
      shadow_bitmap[w] = '0;
      shadow_pool[w] = '0;
      word_refs[w] = 0;
    end
    reset_register_expectations();

    // Control clock slightly under 5 ns, so that the ratio to the core clock drifts
    cfg_period_ns = 4.96 + 0.001 * real'(random_range(0, 30));
    cfg_phase_ns = cfg_period_ns * real'(random_range(0, 999)) / 1000.0;
    note($sformatf("seed %0d, clk_core %0.3f ns, clk_cfg %0.3f ns with phase %0.3f ns",
                   seed, core_period_ns, cfg_period_ns, cfg_phase_ns));
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    vif.core_low_ns = real'(core_low_ps) / 1000.0;
    vif.core_high_ns = real'(core_high_ps) / 1000.0;
    vif.cfg_half_ns = cfg_period_ns / 2.0;
    vif.cfg_phase_ns = cfg_phase_ns;
    vif.clocks_on = 1'b1;
    fork
      core_agent();
      cfg_monitor();
    join_none

    // Watchdog
    watchdog_cycles = (test_name == "review") ? 1500000 : 150000;
    fork
      begin
        while (cycle < watchdog_cycles)
          #(core_period_ns * 1000.0);
        fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL: watchdog in %s", test_name);
        $finish;
      end
    join_none

    power_up();
    note("start");
    case (test_name)
      "workload": test_workload();
      "full": test_full();
      "latency": test_latency();
      "random": test_random();
      "hazard": test_hazard();
      "pool": test_pool();
      "acks": test_acks();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "resets": test_resets();
      "replay": test_replay();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done after %0d cycles, %0d swaps checked, %0d rebuilds, %0d updates dropped",
                   cycle, swaps_checked, rebuilds_seen, updates_dropped));
    end_idle_stretch();
    note(idle_summary());

    // Throughput runs never fill the pool, so a rebuild there is a fault
    if (test_name inside {"workload", "full", "latency"} && rebuilds_seen != 0)
      fail($sformatf("%0d rebuilds in a pool that never ran short", rebuilds_seen));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

endclass

module rebuild_engine_tb;

  rebuild_engine_pins pins ();
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rebuild_engine dut (
    .clk_core(pins.clk_core),
    .clk_cfg(pins.clk_cfg),
    .rst_core_n(pins.rst_core_n),
    .rst_cfg_n(pins.rst_cfg_n),
    .upd_valid(pins.upd_valid),
    .upd_ready(pins.upd_ready_pin),
    .upd_data(pins.upd_data),
    .swap_ack(pins.swap_ack),
    .swap_ack_chunk(pins.swap_ack_chunk),
    .status_busy(pins.status_busy_pin),
    .status_error(pins.status_error_pin),
    .tw_valid(pins.tw_valid_pin),
    .tw_ready(pins.tw_ready),
    .tw_kind(pins.tw_kind_pin),
    .tw_mask(pins.tw_mask_pin),
    .tw_addr(pins.tw_addr_pin),
    .tw_data(pins.tw_data_pin),
    .cfg_req(pins.cfg_req),
    .cfg_we(pins.cfg_we),
    .cfg_addr(pins.cfg_addr),
    .cfg_wdata(pins.cfg_wdata),
    .cfg_ack(pins.cfg_ack_pin),
    .cfg_rdata(pins.cfg_rdata_pin),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rebuild_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
