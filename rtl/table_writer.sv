// Table writer

module table_writer
  import rebuild_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Table-write bus
  output logic              tw_valid,
  input  logic              tw_ready,
  output logic [1:0]        tw_kind,
  output logic [1:0]        tw_mask,
  output logic [15:0]       tw_addr,
  output logic [255:0]      tw_data,

  // Swap acknowledge
  input  logic              swap_ack,
  input  logic [9:0]        swap_ack_chunk,

  // Encoder output
  output logic              datapath_enable,
  input  logic              words_valid,
  input  logic [2:0]        words_count,
  input  logic [4:0]        words_index,
  input  logic [3:0][127:0] words_data,
  input  logic              image_valid,
  input  logic [255:0]      image_bitmap,
  input  logic [8:0]        image_runs,
  input  logic [2:0]        image_order,

  // In-flight table
  input  logic [3:0]        inflight_valid,
  input  logic [3:0][9:0]   inflight_chunk,
  input  logic [3:0][9:0]   inflight_base,
  input  logic [3:0][2:0]   inflight_order,
  output logic              inflight_written,
  output logic [1:0]        inflight_written_slot,
  output logic              inflight_retire,
  output logic [1:0]        inflight_retire_slot,

  // Run bank writes
  output logic [3:0]        run_write_request,
  output logic [3:0][7:0]   run_write_address,
  output logic [3:0][127:0] run_write_data,
  input  logic [3:0]        run_write_grant,

  // Bitmap bank writes
  output logic [3:0]        bitmap_write_request,
  output logic [7:0]        bitmap_write_address,
  output logic [255:0]      bitmap_write_data,

  // Pointer RAM
  output logic              pointer_request,
  output logic              pointer_write,
  output logic [7:0]        pointer_address,
  output logic [63:0]       pointer_write_data,
  input  logic [63:0]       pointer_read_data,

  // Allocator
  output logic              free_valid,
  output logic [9:0]        free_base,
  output logic [2:0]        free_order,
  input  logic              free_ready,
  output logic              frees_expected,
  output logic              build_start,
  output logic [5:0]        build_blocks,
  input  logic              build_done,

  // Configuration
  input  logic [15:0]       run_base,
  input  logic [15:0]       bitmap_base,
  input  logic [15:0]       pointer_base,
  input  logic [5:0]        pool_blocks,
  input  logic [15:0]       ack_timeout,
  input  logic [15:0]       ack_quiet,
  input  logic              init_start,

  // Events and status
  output logic              ev_swap_done,
  output logic              ev_ack_done,
  output logic              ev_ack_timeout,
  output logic              ev_ack_mismatch,
  output logic              ev_ack_extra,
  output logic              ev_leaked,
  output logic              engine_enable,
  output logic              ready,
  output logic              init_active,
  output logic              recovery,
  output logic              busy
);

  typedef enum logic [2:0] {
    INIT_OFF,
    INIT_QUIET,
    INIT_SEND,
    INIT_DRAIN,
    INIT_BUILD,
    INIT_READY
  } init_state_t;

  typedef enum logic [1:0] {
    SWAP_READ,
    SWAP_WAIT,
    SWAP_HOLD,
    SWAP_SENT
  } swap_state_t;

  localparam int LANE_DEPTH = 4;
  localparam int GROUPS = 4;

  function automatic logic [15:0] base_plus(input logic [15:0] base, input logic [5:0] carried,
                                            input logic [9:0] offset);
    logic [10:0] low;
    low = {1'b0, base[9:0]} + {1'b0, offset};
    base_plus = {low[10] ? carried : base[15:10], low[9:0]};
  endfunction

  // Run-word FIFO, one lane per run bank
  logic [3:0][LANE_DEPTH-1:0][127:0] lane_data;
  logic [3:0][LANE_DEPTH-1:0][7:0]   lane_row;
  logic [3:0][LANE_DEPTH-1:0][1:0]   lane_slot;
  logic [3:0][2:0]   lane_write;
  logic [3:0][2:0]   lane_ram;
  logic [3:0][2:0]   lane_bus;
  logic [3:0][2:0]   lane_used;
  logic [3:0]        lane_room;
  logic [3:0]        lane_push;
  logic [3:0][1:0]   lane_element;
  logic [3:0][7:0]   push_row;
  logic [3:0]        write_fire;
  logic [9:0]        fill_base;
  logic              fill_first;
  logic [9:0]        fill_address;
  logic [9:0]        fill_now;
  logic [7:0]        fill_next_row;

  // Images, by in-flight slot
  logic [1:0]        fill_slot;
  logic [3:0]        image_done;
  logic [3:0][5:0]   image_words;
  logic [3:0][2:0]   image_exact;
  logic [3:0][5:0]   pushed_words;
  logic [3:0][5:0]   written_words;
  logic [3:0]        written_now;
  logic [3:0]        reported;
  logic [3:0]        swapped;
  logic [1:0]        retire_slot;
  logic [1:0][255:0] bitmap_buffer;
  logic [1:0]        bitmaps_pending;
  logic [2:0]        push_count;

  // Upper-part frees
  logic [3:0]        upper_active;
  logic [3:0][2:0]   upper_next;
  logic              upper_any;
  logic [1:0]        upper_slot;
  logic              upper_fire;

  // Output stage: the bus position and a buffer of two beats
  logic              position_clk;
  logic [1:0]        bus_slot;
  logic [3:0]        bus_slot_hot;
  logic [5:0]        bus_word;
  logic [5:0]        bus_word_plus_one;
  logic              bus_swap_phase;
  logic              bus_first;
  logic [3:0]        bus_lane_hot;
  logic [15:0]       load_address;
  logic              load_toggle;
  logic              sent_toggle;
  logic              swap_phase;
  logic              swap_offered;
  logic              runs_phase;
  logic              bitmap_load;
  logic              single_load;
  logic              double_load;
  logic              beat_load;
  logic [1:0]        beat_kind;
  logic [1:0]        beat_mask;
  logic [15:0]       beat_address;
  logic [255:0]      beat_data;
  logic [3:0]        lane_has;
  logic [3:0]        pair_ready;
  logic [3:0]        slot_end;
  logic [3:0]        slot_one;
  logic              image_end;
  logic              image_one;
  logic              closing_one;
  logic [3:0]        first_lane_hot;
  logic [3:0]        next_lane_hot;
  logic [127:0]      low_word;
  logic [127:0]      high_word;
  logic [255:0]      bitmap_word;
  logic [15:0]       first_address;
  logic [15:0]       run_address;
  logic [15:0]       bitmap_address;

  // Copies of the lane and entry selects, one per group of output bits
  logic [GROUPS-1:0][3:0]      group_lane_hot;
  logic [GROUPS-1:0][3:0][3:0] group_entry_hot;
  logic [GROUPS-1:0]           group_bitmap_select;
  logic [GROUPS-1:0]           group_read_pointer;

  // Beat buffer
  logic              buffer_room;
  logic              buffer_load;
  logic [1:0]        buffer_held;
  logic [1:0]        buffer_shown;
  logic              write_pointer;
  logic              read_pointer;
  logic              beat_taken;
  logic [1:0][1:0]   buffer_kind;
  logic [1:0][1:0]   buffer_mask;
  logic [1:0][15:0]  buffer_address;
  logic [1:0][255:0] buffer_data;

  // Table bases and per-slot copies for the output stage
  logic [15:0]       run_base_copy;
  logic [5:0]        run_base_carry;
  logic [15:0]       bitmap_base_copy;
  logic [5:0]        bitmap_base_carry;
  logic [15:0]       pointer_base_copy;
  logic [5:0]        pointer_base_carry;
  logic [3:0]        slot_open;
  logic [3:0][3:0]   slot_lane_hot;
  logic [3:0][15:0]  slot_run_address;
  logic [3:0][15:0]  slot_bitmap_address;
  logic [3:0]        image_done_next;
  logic [3:0]        swapped_next;

  // Swap unit
  swap_state_t       swap_state;
  logic [1:0]        swap_slot;
  logic [2:0]        read_pending;
  logic [63:0]       swap_row;
  logic [9:0]        offer_chunk;
  logic [63:0]       write_row;
  logic              offer_toggle;
  logic [15:0]       offer_address;
  logic [15:0]       swap_address;
  logic [3:0][15:0]  slot_pointer_address;
  logic [15:0]       init_pointer_address;
  logic [15:0]       offer_lane;
  logic              offer_now;
  logic              sent_seen;
  logic              transfer_seen;
  logic [9:0]        swap_chunk;
  logic              old_valid;
  logic [2:0]        old_order;
  logic [9:0]        old_base;
  logic [15:0]       new_lane;
  logic [63:0]       new_row;
  logic              swap_read;
  logic              swap_in_recovery;
  logic              swap_leak;
  logic              offer_clk;

  // Swap FIFO
  logic [15:0][9:0]  fifo_chunk;
  logic [15:0]       fifo_old_valid;
  logic [15:0][2:0]  fifo_old_order;
  logic [15:0][9:0]  fifo_old_base;
  logic [15:0]       fifo_init;
  logic [15:0][16:0] fifo_stamp;
  logic [4:0]        fifo_push;
  logic [4:0]        fifo_ack;
  logic [4:0]        fifo_free;
  logic              fifo_room;
  logic              fifo_push_now;
  logic              outstanding;
  logic [16:0]       now;
  logic [16:0]       head_age;
  logic [16:0]       next_head_age;
  logic [3:0]        head_index;
  logic [3:0]        after_head;
  logic [9:0]        head_chunk;
  logic [16:0]       now_plus_one;
  logic [16:0]       now_plus_two;
  logic [16:0]       now_plus_three;
  logic              advanced;
  logic [2:0][9:0]   ahead_low;
  logic [2:0][7:0]   ahead_high;
  logic [2:0]        ahead_pushed;
  logic [1:0][9:0]   follow_low;
  logic [1:0][7:0]   follow_high;
  logic [1:0][16:0]  follow_age;
  logic [1:0]        follow_pushed;
  logic [16:0]       second_age;
  logic [16:0]       third_age;
  logic [16:0]       reload_age;
  logic              advance;
  logic              last_outstanding;
  logic              head_is_push;
  logic [3:0]        free_index;

  // Acknowledges and recovery
  logic              ack_seen;
  logic [9:0]        ack_chunk;
  logic              acks_open;
  logic              acks_expected;
  logic              ack_match;
  logic              ack_retire;
  logic              error_extra;
  logic              error_mismatch;
  logic              error_timeout;
  logic              error_any;
  logic [15:0]       quiet_count;
  logic              walk;

  // Initialization
  init_state_t       init_state;
  logic              init_sending;
  logic [10:0]       init_chunk;
  logic [5:0]        init_blocks;
  logic              initializing;
  logic              recovering;

  // Frees after acknowledges
  logic              ack_free_pending;
  logic              ack_free_needed;
  logic              ack_free_step;

  // Place each word of the group in the lane of its run bank. The first
  // group of an image is addressed from the block's base and every later
  // group from a register, so that no adder sits before the lanes. The base
  // is copied a cycle ahead, which is safe because a slot is allocated long
  // before its first words arrive.
  always_ff @(posedge clk) begin
    fill_base <= inflight_base[image_valid ? fill_slot + 2'd1 : fill_slot];
  end

  assign fill_first = words_index == 5'd0;
  assign fill_now = fill_first ? fill_base : fill_address;
  assign fill_next_row = fill_first ? fill_base[9:2] + 8'd1 : fill_address[9:2] + 8'd1;

  always_ff @(posedge clk) begin
    if (words_valid) begin
      fill_address <= fill_now + 10'(words_count);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_element[lane] = 2'(lane) - fill_now[1:0];
      lane_push[lane] = words_valid & {1'b0, lane_element[lane]} < words_count;
      push_row[lane] = 2'(lane) < fill_now[1:0] ? fill_next_row : fill_now[9:2];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar entry = 0; entry < LANE_DEPTH; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] data;
      logic [7:0]   row;
      logic [1:0]   slot;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(lane_push[lane] & lane_write[lane][1:0] == 2'(entry)),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= words_data[lane_element[lane]];
        row <= push_row[lane];
        slot <= fill_slot;
      end

      assign lane_data[lane][entry] = data;
      assign lane_row[lane][entry] = row;
      assign lane_slot[lane][entry] = slot;
    end

    // Write the run bank from the lane's oldest unwritten word
    assign run_write_request[lane] = lane_write[lane] != lane_ram[lane];
    assign run_write_address[lane] = lane_row[lane][lane_ram[lane][1:0]];
    assign run_write_data[lane] = lane_data[lane][lane_ram[lane][1:0]];
    assign write_fire[lane] = run_write_request[lane] & run_write_grant[lane];

    // Free an entry once both the bank and the bus have taken it
    always_comb begin
      logic [2:0] used_ram;
      logic [2:0] used_bus;
      used_ram = lane_write[lane] - lane_ram[lane];
      used_bus = lane_write[lane] - lane_bus[lane];
      lane_used[lane] = used_ram > used_bus ? used_ram : used_bus;
      lane_room[lane] = lane_used[lane] + 3'(lane_push[lane]) < 3'(LANE_DEPTH);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_write[lane] <= 3'd0;
        lane_ram[lane] <= 3'd0;
      end else begin
        lane_write[lane] <= lane_write[lane] + 3'(lane_push[lane]);
        lane_ram[lane] <= lane_ram[lane] + 3'(write_fire[lane]);
      end
    end
  end

  // Hold the datapath one cycle ahead when a lane or the bitmap buffers
  // could not take its next output
  assign bitmaps_pending = fill_slot - bus_slot - 2'(bus_swap_phase);

  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= &lane_room & bitmaps_pending + 2'(image_valid) < 2'd2;
    end
  end

  // Count pushed and written words per slot. The counters run modulo 64,
  // above the 32 words of the largest image.
  assign push_count = words_valid ? words_count : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed_words <= '0;
      written_words <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [2:0] done;
        done = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
          done = done + 3'(write_fire[lane] & lane_slot[lane][lane_ram[lane][1:0]] == 2'(slot));
        end
        if (fill_slot == 2'(slot)) begin
          pushed_words[slot] <= pushed_words[slot] + 6'(push_count);
        end
        written_words[slot] <= written_words[slot] + 6'(done);
      end
    end
  end

  // Close the image. Its bitmap goes to the bank in the same cycle, since
  // bitmap writes always win.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_write_request[bank] = image_valid & bitmap_bank_of(fill_base) == 2'(bank);
    end
  end

  assign bitmap_write_address = fill_base[9:2];
  assign bitmap_write_data = image_bitmap;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_bitmap
    logic         bitmap_clk;
    logic [255:0] bits;

    clock_gate u_bitmap_gate (
      .clk(clk),
      .enable(image_valid & fill_slot[0] == 1'(buffer)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      bits <= image_bitmap;
    end

    assign bitmap_buffer[buffer] = bits;
  end

  always_comb begin
    image_done_next = image_done;
    swapped_next = swapped;
    if (image_valid) begin
      image_done_next[fill_slot] = 1'b1;
    end
    if (swap_state == SWAP_SENT & transfer_seen & !init_sending) begin
      swapped_next[swap_slot] = 1'b1;
    end
    if (inflight_retire) begin
      image_done_next[retire_slot] = 1'b0;
      swapped_next[retire_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 2'd0;
      image_done <= 4'd0;
      swapped <= 4'd0;
      slot_open <= 4'd0;
      reported <= 4'd0;
      retire_slot <= 2'd0;
    end else begin
      image_done <= image_done_next;
      swapped <= swapped_next;
      slot_open <= image_done_next & ~swapped_next;
      if (image_valid) begin
        fill_slot <= fill_slot + 2'd1;
      end
      if (inflight_written) begin
        reported[inflight_written_slot] <= 1'b1;
      end
      if (inflight_retire) begin
        reported[retire_slot] <= 1'b0;
        retire_slot <= retire_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (image_valid) begin
      image_words[fill_slot] <= 6'((image_runs + 9'd7) >> 3);
      image_exact[fill_slot] <= image_order;
    end
  end

  // Report each image once its words and bitmap are in the RAMs, and retire
  // a slot once its swap is done and its upper part is freed, because the
  // frees read the slot's base
  always_comb begin
    inflight_written = 1'b0;
    inflight_written_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      written_now[slot] = image_done[slot] & pushed_words[slot] == written_words[slot];
      if (written_now[slot] & !reported[slot]) begin
        inflight_written = 1'b1;
        inflight_written_slot = 2'(slot);
      end
    end
  end

  assign inflight_retire = swapped[retire_slot] & !upper_active[retire_slot];
  assign inflight_retire_slot = retire_slot;

  // Free the upper part of each block down to the exact order
  always_comb begin
    upper_any = |upper_active;
    upper_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (upper_active[slot]) begin
        upper_slot = 2'(slot);
      end
    end
  end

  assign upper_fire = upper_any & free_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_active <= 4'd0;
    end else begin
      if (upper_fire) begin
        upper_next[upper_slot] <= upper_next[upper_slot] + 3'd1;
        upper_active[upper_slot] <= upper_next[upper_slot] + 3'd1 < inflight_order[upper_slot];
      end
      if (image_valid) begin
        upper_next[fill_slot] <= image_order;
        upper_active[fill_slot] <= image_order < inflight_order[fill_slot];
      end
    end
  end

  // Free old blocks of acknowledged swaps, skipping invalid lanes
  assign free_index = fifo_free[3:0];
  assign ack_free_pending = fifo_free != fifo_ack;
  assign ack_free_needed = ack_free_pending & fifo_old_valid[free_index];
  assign ack_free_step = ack_free_pending & (!fifo_old_valid[free_index] | !upper_any & free_ready);

  assign free_valid = upper_any | ack_free_needed;
  assign free_base = upper_any ? inflight_base[upper_slot] | 10'd1 << upper_next[upper_slot]
                               : fifo_old_base[free_index];
  assign free_order = upper_any ? upper_next[upper_slot] : fifo_old_order[free_index];
  assign frees_expected = fifo_push != fifo_free | upper_any | |inflight_valid;

  // Copy the table bases with the upper carry ready
  always_ff @(posedge clk) begin
    run_base_copy <= run_base;
    run_base_carry <= run_base[15:10] + 6'd1;
    bitmap_base_copy <= bitmap_base;
    bitmap_base_carry <= bitmap_base[15:10] + 6'd1;
    pointer_base_copy <= pointer_base;
    pointer_base_carry <= pointer_base[15:10] + 6'd1;
  end

  // Add the bases for every slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_run_address[slot] <= base_plus(run_base_copy, run_base_carry, inflight_base[slot]);
      slot_bitmap_address[slot] <= base_plus(bitmap_base_copy, bitmap_base_carry, inflight_base[slot]);
      slot_lane_hot[slot] <= 4'd1 << inflight_base[slot][1:0];
    end
  end

  always_comb begin
    first_address = '0;
    bitmap_address = '0;
    for (int slot = 0; slot < 4; slot++) begin
      first_address = first_address | {16{bus_slot_hot[slot]}} & slot_run_address[slot];
      bitmap_address = bitmap_address | {16{bus_slot_hot[slot]}} & slot_bitmap_address[slot];
    end
  end

  // Compare every slot's word count with the bus position
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_end[slot] = slot_open[slot] & image_words[slot] == bus_word;
      slot_one[slot] = slot_open[slot] & image_words[slot] == bus_word_plus_one;
    end
  end

  assign image_end = |(bus_slot_hot & slot_end);
  assign image_one = |(bus_slot_hot & slot_one);

  // Send a last single word in the cycle that closes the image, a cycle
  // before its word count is registered
  assign closing_one = image_valid & fill_slot == bus_slot
                       & (image_runs[2:0] != 3'd0 ? image_runs[8:3] == bus_word
                                                  : image_runs[8:3] == bus_word_plus_one);

  // Find the lanes that can give the next run beat
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_has[lane] = lane_write[lane] != lane_bus[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      pair_ready[lane] = lane_has[lane] & lane_has[(lane + 1) % 4];
    end
  end

  // Choose the next beat of the bus
  assign swap_phase = bus_swap_phase | init_sending;
  assign swap_offered = offer_toggle != load_toggle & !recovering & swap_phase;
  assign runs_phase = !swap_phase;
  assign bitmap_load = runs_phase & image_end;
  assign single_load = runs_phase & (image_one | closing_one);
  assign double_load = runs_phase & |(bus_lane_hot & pair_ready);
  assign beat_load = swap_offered | bitmap_load | single_load | double_load;
  assign buffer_room = !(buffer_held[0] & buffer_held[1]);
  assign buffer_load = beat_load & buffer_room;

  // Select the run words and the bitmap per group of output bits, each group
  // from its own copies of the selects, to keep the select fanout low
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0][31:0] group_word;
      for (int lane = 0; lane < 4; lane++) begin
        group_word[lane] = '0;
        for (int entry = 0; entry < LANE_DEPTH; entry++) begin
          group_word[lane] = group_word[lane]
                             | {32{group_entry_hot[group][lane][entry]}} & lane_data[lane][entry][32 * group +: 32];
        end
      end
      low_word[32 * group +: 32] = '0;
      high_word[32 * group +: 32] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        low_word[32 * group +: 32] = low_word[32 * group +: 32]
                                     | {32{group_lane_hot[group][lane]}} & group_word[lane];
        high_word[32 * group +: 32] = high_word[32 * group +: 32]
                                      | {32{group_lane_hot[group][lane]}} & group_word[(lane + 1) % 4];
      end
      bitmap_word[32 * group +: 32] = bitmap_buffer[group_bitmap_select[group]][32 * group +: 32];
      bitmap_word[128 + 32 * group +: 32] = bitmap_buffer[group_bitmap_select[group]][128 + 32 * group +: 32];
    end
  end

  // Form the beat from the bus phase alone. Whenever a beat is loaded, the
  // phase names the same beat as the load decision.
  assign run_address = bus_first ? first_address : load_address + 16'd2;

  always_comb begin
    if (swap_phase) begin
      beat_kind = KIND_SWAP;
      beat_mask = 2'd0;
      beat_address = offer_address;
      beat_data = {240'd0, offer_lane};
    end else if (image_end) begin
      beat_kind = KIND_BITMAP;
      beat_mask = 2'd0;
      beat_address = bitmap_address;
      beat_data = bitmap_word;
    end else if (image_one | closing_one) begin
      beat_kind = KIND_RUNS;
      beat_mask = 2'b01;
      beat_address = run_address;
      beat_data = {128'd0, low_word};
    end else begin
      beat_kind = KIND_RUNS;
      beat_mask = 2'b11;
      beat_address = run_address;
      beat_data = {high_word, low_word};
    end
  end

  // Step the bus position on every load. The buffer has room whenever it
  // holds less than two beats, so tw_ready reaches no clock-gate enable.
  clock_gate u_position_gate (
    .clk(clk),
    .enable(buffer_room),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (reset) begin
      bus_slot <= 2'd0;
      bus_slot_hot <= 4'b0001;
      bus_word <= 6'd0;
      bus_word_plus_one <= 6'd1;
      bus_swap_phase <= 1'b0;
      bus_first <= 1'b1;
      lane_bus <= '0;
      group_entry_hot <= {GROUPS * 4{4'b0001}};
      group_bitmap_select <= '0;
      load_toggle <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (beat_load) begin
        load_address <= beat_address;
        write_pointer <= !write_pointer;
      end

      if (swap_offered) begin
        load_toggle <= !load_toggle;
        if (!init_sending) begin
          bus_slot <= bus_slot + 2'd1;
          bus_slot_hot <= {bus_slot_hot[2:0], bus_slot_hot[3]};
          group_bitmap_select <= ~group_bitmap_select;
          bus_word <= 6'd0;
          bus_word_plus_one <= 6'd1;
          bus_swap_phase <= 1'b0;
          bus_first <= 1'b1;
        end
      end else if (bitmap_load) begin
        bus_swap_phase <= 1'b1;
      end else if (single_load) begin
        bus_word <= bus_word_plus_one;
        bus_word_plus_one <= bus_word + 6'd2;
        bus_first <= 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          lane_bus[lane] <= lane_bus[lane] + 3'(bus_lane_hot[lane]);
          for (int group = 0; group < GROUPS; group++) begin
            if (group_lane_hot[group][lane]) begin
              group_entry_hot[group][lane] <= {group_entry_hot[group][lane][2:0], group_entry_hot[group][lane][3]};
            end
          end
        end
      end else if (double_load) begin
        bus_word <= bus_word + 6'd2;
        bus_word_plus_one <= bus_word + 6'd3;
        bus_first <= 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          lane_bus[lane] <= lane_bus[lane] + 3'(bus_lane_hot[lane] | bus_lane_hot[(lane + 3) % 4]);
          for (int group = 0; group < GROUPS; group++) begin
            if (group_lane_hot[group][lane] | group_lane_hot[group][(lane + 3) % 4]) begin
              group_entry_hot[group][lane] <= {group_entry_hot[group][lane][2:0], group_entry_hot[group][lane][3]};
            end
          end
        end
      end
    end
  end

  // Keep the lanes of the next run beat in registers. While an image waits
  // for its first beat they follow the base of its slot, which is allocated
  // long before its words arrive.
  always_comb begin
    first_lane_hot = '0;
    next_lane_hot = '0;
    for (int slot = 0; slot < 4; slot++) begin
      first_lane_hot = first_lane_hot | {4{bus_slot_hot[slot]}} & slot_lane_hot[slot];
      next_lane_hot = next_lane_hot | {4{bus_slot_hot[(slot + 3) % 4]}} & slot_lane_hot[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_lane_hot <= 4'b0001;
      group_lane_hot <= {GROUPS{4'b0001}};
    end else if (buffer_load & swap_offered & !init_sending) begin
      bus_lane_hot <= next_lane_hot;
      group_lane_hot <= {GROUPS{next_lane_hot}};
    end else if (buffer_load & single_load) begin
      bus_lane_hot <= {bus_lane_hot[2:0], bus_lane_hot[3]};
      for (int group = 0; group < GROUPS; group++) begin
        group_lane_hot[group] <= {group_lane_hot[group][2:0], group_lane_hot[group][3]};
      end
    end else if (buffer_load & double_load) begin
      bus_lane_hot <= {bus_lane_hot[1:0], bus_lane_hot[3:2]};
      for (int group = 0; group < GROUPS; group++) begin
        group_lane_hot[group] <= {group_lane_hot[group][1:0], group_lane_hot[group][3:2]};
      end
    end else if (bus_first) begin
      bus_lane_hot <= first_lane_hot;
      group_lane_hot <= {GROUPS{first_lane_hot}};
    end
  end

  // Load the beat into the free entry that is next in turn. An empty entry
  // takes the beat in every cycle, so its clock gate needs no load decision,
  // and it counts as held only when the beat is really loaded.
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic         buffer_clk;
    logic [1:0]   kind;
    logic [1:0]   mask;
    logic [15:0]  address;
    logic [255:0] data;

    clock_gate u_buffer_gate (
      .clk(clk),
      .enable(!buffer_held[entry] & write_pointer == 1'(entry)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      kind <= beat_kind;
      mask <= beat_mask;
      address <= beat_address;
      data <= beat_data;
    end

    assign buffer_kind[entry] = kind;
    assign buffer_mask[entry] = mask;
    assign buffer_address[entry] = address;
    assign buffer_data[entry] = data;
  end

  // Hold a buffered swap beat back from the bus during recovery. A beat that
  // is already shown stays until it is transferred.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      buffer_shown[entry] = buffer_held[entry] & !(buffer_kind[entry] == KIND_SWAP & recovering)
                            | buffer_load & write_pointer == 1'(entry);
    end
  end

  // Count the beats that the bus takes. Only these registers see tw_ready.
  assign beat_taken = tw_valid & tw_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tw_valid <= 1'b0;
      buffer_held <= 2'd0;
      read_pointer <= 1'b0;
      group_read_pointer <= '0;
      sent_toggle <= 1'b0;
    end else begin
      if (tw_valid) begin
        tw_valid <= !tw_ready | buffer_shown[!read_pointer];
      end else begin
        tw_valid <= buffer_shown[read_pointer];
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (beat_taken & read_pointer == 1'(entry)) begin
          buffer_held[entry] <= 1'b0;
        end else if (buffer_load & write_pointer == 1'(entry)) begin
          buffer_held[entry] <= 1'b1;
        end
      end
      read_pointer <= read_pointer ^ beat_taken;
      for (int group = 0; group < GROUPS; group++) begin
        group_read_pointer[group] <= group_read_pointer[group] ^ beat_taken;
      end
      if (beat_taken & tw_kind == KIND_SWAP) begin
        sent_toggle <= !sent_toggle;
      end
    end
  end

  // Drive the bus from the entry in turn
  assign tw_kind = buffer_kind[read_pointer];
  assign tw_mask = buffer_mask[read_pointer];
  assign tw_addr = buffer_address[read_pointer];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      tw_data[32 * group +: 32] = buffer_data[group_read_pointer[group]][32 * group +: 32];
      tw_data[128 + 32 * group +: 32] = buffer_data[group_read_pointer[group]][128 + 32 * group +: 32];
    end
  end

  // Notice a swap transfer one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_seen <= 1'b0;
    end else begin
      sent_seen <= sent_toggle;
    end
  end

  assign transfer_seen = sent_seen != sent_toggle;

  // Read the chunk's pointer row after the previous swap's write, offer the
  // swap once the image is in the RAMs, and write the row when the swap
  // beat has been transferred. Wait at a slot whose swap has already gone
  // out until it holds a new job, because the slot stays valid until its
  // upper part is freed and the swap unit can come round to it before then.
  assign swap_chunk = init_sending ? init_chunk[9:0] : inflight_chunk[swap_slot];
  assign swap_read = swap_state == SWAP_READ & !init_sending & inflight_valid[swap_slot] & !swapped[swap_slot];
  assign fifo_room = fifo_push - fifo_free != 5'd16;
  assign new_lane = {1'b1, image_exact[swap_slot], 2'b00, inflight_base[swap_slot]};

  // Insert the lane by a loop over the four lanes, because Verilator
  // misreads the partly out-of-range part-select that Yosys writes for a
  // variable insert, which the mutant runs simulate
  always_comb begin
    new_row = swap_row;
    for (int lane = 0; lane < 4; lane++) begin
      if (swap_chunk[1:0] == 2'(lane)) new_row[16 * lane +: 16] = new_lane;
    end
  end

  always_comb begin
    offer_now = 1'b0;
    if (swap_state == SWAP_HOLD & !recovering & fifo_room) begin
      if (init_sending) begin
        offer_now = init_chunk != 11'(CHUNKS);
      end else begin
        offer_now = written_now[swap_slot];
      end
    end
  end

  assign pointer_write = swap_state == SWAP_SENT & transfer_seen;
  assign pointer_request = swap_read | pointer_write;
  assign pointer_address = swap_chunk[9:2];
  assign pointer_write_data = write_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_state <= SWAP_READ;
      swap_slot <= 2'd0;
      read_pending <= 3'd0;
      offer_toggle <= 1'b0;
      init_chunk <= 11'd0;
    end else begin
      read_pending <= {read_pending[1:0], swap_read};
      if (init_start) begin
        init_chunk <= 11'd0;
      end
      case (swap_state)
        SWAP_READ: begin
          if (init_sending & init_chunk != 11'(CHUNKS)) begin
            swap_state <= SWAP_HOLD;
          end else if (swap_read) begin
            swap_state <= SWAP_WAIT;
          end
        end
        SWAP_WAIT: begin
          if (read_pending[2]) begin
            swap_state <= SWAP_HOLD;
          end
        end
        SWAP_HOLD: begin
          if (offer_now) begin
            offer_toggle <= !offer_toggle;
            swap_state <= SWAP_SENT;
          end
        end
        default: begin
          if (transfer_seen) begin
            swap_state <= SWAP_READ;
            if (init_sending) begin
              init_chunk <= init_chunk + 11'd1;
            end else begin
              swap_slot <= swap_slot + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Form the swap address of every slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_pointer_address[slot] <= base_plus(pointer_base_copy, pointer_base_carry, inflight_chunk[slot]);
    end
    init_pointer_address <= base_plus(pointer_base_copy, pointer_base_carry, init_chunk[9:0]);
  end

  assign swap_address = init_sending ? init_pointer_address : slot_pointer_address[swap_slot];

  // Capture the row and its old lane
  always_ff @(posedge clk) begin
    if (swap_state == SWAP_WAIT & read_pending[2]) begin
      swap_row <= pointer_read_data;
      old_valid <= pointer_read_data[16 * swap_chunk[1:0] + 15];
      old_order <= pointer_read_data[16 * swap_chunk[1:0] + 12 +: 3];
      old_base <= pointer_read_data[16 * swap_chunk[1:0] +: 10];
    end
  end

  clock_gate u_offer_gate (
    .clk(clk),
    .enable(offer_now),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_address <= swap_address;
    offer_lane <= init_sending ? 16'd0 : new_lane;
    offer_chunk <= swap_chunk;
    write_row <= init_sending ? 64'd0 : new_row;
  end

  // Push the swap, or leak its old block when it went out during recovery
  assign swap_in_recovery = pointer_write & recovering;
  assign swap_leak = swap_in_recovery & !init_sending & old_valid;
  assign fifo_push_now = pointer_write & !recovering;
  assign ev_swap_done = pointer_write & !init_sending;

  for (genvar entry = 0; entry < SWAP_DEPTH; entry++) begin : g_swap_entry
    logic        entry_clk;
    logic [9:0]  chunk;
    logic [2:0]  order;
    logic [9:0]  base;
    logic        initial_swap;
    logic [16:0] stamp;

    clock_gate u_swap_entry_gate (
      .clk(clk),
      .enable(fifo_push_now & fifo_push[3:0] == 4'(entry)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      chunk <= offer_chunk;
      order <= old_order;
      base <= old_base;
      initial_swap <= init_sending;
      stamp <= now;
    end

    assign fifo_chunk[entry] = chunk;
    assign fifo_old_order[entry] = order;
    assign fifo_old_base[entry] = base;
    assign fifo_init[entry] = initial_swap;
    assign fifo_stamp[entry] = stamp;
  end

  // Register the acknowledge at the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= swap_ack;
    end
  end

  always_ff @(posedge clk) begin
    ack_chunk <= swap_ack_chunk;
  end

  // Check the acknowledge against the oldest outstanding swap. An
  // acknowledge in the cycle in which its swap becomes overdue is late.
  assign head_index = fifo_ack[3:0];
  assign after_head = head_index + 4'd1;
  assign outstanding = fifo_push != fifo_ack;
  assign acks_open = acks_expected & !recovering;
  assign ack_match = head_chunk == ack_chunk;
  assign error_extra = acks_open & ack_seen & !outstanding;
  assign error_mismatch = acks_open & ack_seen & outstanding & !ack_match;
  assign error_timeout = acks_open & !ack_seen & outstanding & ack_timeout != 16'd0
                         & head_age >= 17'(ack_timeout);
  assign error_any = error_extra | error_mismatch | error_timeout;
  assign ack_retire = acks_open & ack_seen & outstanding & ack_match;
  assign walk = recovering & outstanding & !swap_leak;

  assign ev_ack_done = ack_retire & !fifo_init[head_index];
  assign ev_ack_timeout = error_timeout;
  assign ev_ack_mismatch = error_mismatch;
  assign ev_ack_extra = error_extra;
  assign ev_leaked = swap_leak | walk & fifo_old_valid[head_index];

  // Keep the chunk and age of the oldest outstanding swap in registers, so
  // that the acknowledge check reads no FIFO entry
  assign advance = ack_retire | walk;
  assign last_outstanding = fifo_ack + 5'd1 == fifo_push;
  assign head_is_push = fifo_push_now & (advance ? last_outstanding : !outstanding);

  always_ff @(posedge clk) begin
    if (head_is_push) begin
      head_chunk <= offer_chunk;
    end else if (advance) begin
      head_chunk <= fifo_chunk[after_head];
    end
  end

  // Prepare the ages of the next two entries, since the head can advance on
  // consecutive cycles. The low nine bits of each age are subtracted in the
  // cycle that selects the stamps and the upper bits in the next, both from
  // the same count. An entry pushed meanwhile is two or three cycles old.
  always_ff @(posedge clk) begin
    for (int ahead = 0; ahead < 3; ahead++) begin
      ahead_low[ahead] <= {1'b1, now_plus_three[8:0]} - {1'b0, fifo_stamp[after_head + 4'(ahead)][8:0]};
      ahead_high[ahead] <= fifo_stamp[after_head + 4'(ahead)][16:9];
      ahead_pushed[ahead] <= fifo_push_now & fifo_push[3:0] == after_head + 4'(ahead);
    end
  end

  always_comb begin
    for (int ahead = 0; ahead < 2; ahead++) begin
      follow_low[ahead] = advanced ? ahead_low[ahead + 1] : ahead_low[ahead];
      follow_high[ahead] = advanced ? ahead_high[ahead + 1] : ahead_high[ahead];
      follow_pushed[ahead] = advanced ? ahead_pushed[ahead + 1] : ahead_pushed[ahead];
      follow_age[ahead] = {now_plus_two[16:9] - follow_high[ahead] - 8'(!follow_low[ahead][9]),
                           follow_low[ahead][8:0]};
    end
  end

  always_ff @(posedge clk) begin
    second_age <= follow_pushed[0] ? 17'd3 : follow_age[0];
    third_age <= follow_pushed[1] ? 17'd3 : follow_age[1];
  end

  always_comb begin
    if (advanced) begin
      reload_age = ahead_pushed[1] ? 17'd2 : third_age;
    end else begin
      reload_age = ahead_pushed[0] ? 17'd2 : second_age;
    end
  end

  always_comb begin
    if (advance) begin
      if (last_outstanding) begin
        next_head_age = 17'd1;
      end else begin
        next_head_age = reload_age;
      end
    end else if (!outstanding) begin
      next_head_age = 17'd1;
    end else if (head_age != '1) begin
      next_head_age = head_age + 17'd1;
    end else begin
      next_head_age = head_age;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 17'd0;
      now_plus_one <= 17'd1;
      now_plus_two <= 17'd2;
      now_plus_three <= 17'd3;
      advanced <= 1'b0;
      head_age <= 17'd0;
      fifo_push <= 5'd0;
      fifo_ack <= 5'd0;
      fifo_free <= 5'd0;
    end else begin
      now <= now_plus_one;
      now_plus_one <= now_plus_two;
      now_plus_two <= now_plus_three;
      now_plus_three <= now_plus_three + 17'd1;
      advanced <= advance;
      head_age <= next_head_age;
      if (fifo_push_now) begin
        fifo_push <= fifo_push + 5'd1;
      end
      if (advance) begin
        fifo_ack <= fifo_ack + 5'd1;
      end
      if (ack_free_step) begin
        fifo_free <= fifo_free + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push_now) begin
      fifo_old_valid[fifo_push[3:0]] <= old_valid & !init_sending;
    end
    if (walk) begin
      fifo_old_valid[head_index] <= 1'b0;
    end
  end

  // Recover from an acknowledge error, and run the quiet time that starts
  // initialization, because acknowledges of swaps sent before a core reset
  // may still arrive. Restart the quiet time when a swap beat goes out
  // during recovery, so that its acknowledge also falls inside recovery and
  // cannot retire a later swap.
  always_ff @(posedge clk) begin
    if (reset) begin
      recovering <= 1'b0;
      quiet_count <= 16'd0;
    end else begin
      if (error_any) begin
        recovering <= 1'b1;
        quiet_count <= ack_quiet;
      end else if (init_start | swap_in_recovery) begin
        quiet_count <= ack_quiet;
      end else begin
        if (quiet_count != 16'd0) begin
          quiet_count <= quiet_count - 16'd1;
        end
        if (recovering & quiet_count == 16'd0 & !outstanding) begin
          recovering <= 1'b0;
        end
      end
    end
  end

  // Step initialization
  always_ff @(posedge clk) begin
    if (reset) begin
      init_state <= INIT_OFF;
      init_sending <= 1'b0;
      acks_expected <= 1'b0;
      build_start <= 1'b0;
    end else begin
      build_start <= 1'b0;
      case (init_state)
        INIT_QUIET: begin
          if (quiet_count == 16'd0) begin
            init_state <= INIT_SEND;
            init_sending <= 1'b1;
            acks_expected <= 1'b1;
          end
        end
        INIT_SEND: begin
          if (init_chunk == 11'(CHUNKS)) begin
            init_state <= INIT_DRAIN;
            init_sending <= 1'b0;
          end
        end
        INIT_DRAIN: begin
          if (!outstanding & !ack_free_pending & !recovering) begin
            build_start <= 1'b1;
            init_state <= INIT_BUILD;
          end
        end
        INIT_BUILD: begin
          if (build_done) begin
            init_state <= INIT_READY;
          end
        end
        default: begin
          if (init_start) begin
            init_state <= INIT_QUIET;
            acks_expected <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_blocks <= pool_blocks;
    end
  end

  assign build_blocks = init_blocks;
  assign engine_enable = init_state == INIT_READY;
  assign initializing = init_state != INIT_OFF & init_state != INIT_READY;
  assign busy = fifo_push != fifo_free | upper_any | initializing | recovering;

  // Delay the status bits by the cycle that the register file takes to
  // register busy, so that a STATUS read sees one consistent cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      init_active <= 1'b0;
      recovery <= 1'b0;
    end else begin
      ready <= engine_enable;
      init_active <= initializing;
      recovery <= recovering;
    end
  end

endmodule
