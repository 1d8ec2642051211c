// Command intake

module command_intake
  import rebuild_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              enable,

  // Update stream
  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [63:0]       upd_data,

  // Pointer RAM read port
  output logic              pointer_request,
  output logic [7:0]        pointer_address,
  input  logic              pointer_grant,
  input  logic [63:0]       pointer_read_data,

  // Bitmap bank read ports
  output logic [3:0]        bitmap_request,
  output logic [3:0][7:0]   bitmap_address,
  input  logic [3:0]        bitmap_grant,
  input  logic [3:0]        bitmap_read_valid,
  input  logic [3:0][255:0] bitmap_read_data,

  // Allocator
  output logic              alloc_valid,
  output logic [2:0]        alloc_order,
  output logic              alloc_reserve_ok,
  input  logic              alloc_grant,
  input  logic [9:0]        alloc_base,
  input  logic              alloc_fail,

  // Jobs to the reader
  output logic              job_valid,
  output job_t              job,
  output logic [1:0]        job_slot,
  input  logic              job_ready,

  // In-flight table
  input  logic              inflight_written,
  input  logic [1:0]        inflight_written_slot,
  input  logic              inflight_retire,
  input  logic [1:0]        inflight_retire_slot,
  output logic [3:0]        inflight_valid,
  output logic [3:0][9:0]   inflight_chunk,
  output logic [3:0][9:0]   inflight_base,
  output logic [3:0][2:0]   inflight_order,

  // Events and status
  output logic              ev_update_accepted,
  output logic              ev_bad_command,
  output logic              ev_pool_exhausted,
  output logic              busy
);

  typedef enum logic [1:0] {
    FRONT_LOOKUP,
    FRONT_POINTER,
    FRONT_BITMAP
  } front_state_t;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_LAND,
    STAGE_COUNT,
    STAGE_SUM,
    STAGE_ORDER,
    STAGE_ALLOC,
    STAGE_GRANTED
  } stage_state_t;

  // Count the ones of a 16-bit half beat
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // Command register
  logic        command_valid;
  logic        command_fresh;
  logic [63:0] command;
  logic        command_accept;
  logic        command_take;
  logic        command_drop;
  logic        command_valid_next;

  logic [1:0]  command_operation;
  logic [9:0]  command_chunk;
  logic [7:0]  command_first;
  logic [8:0]  command_end;
  logic [3:0]  command_depth;
  entry_t      command_cover;
  entry_t      command_entry;
  logic        command_bad;

  // Front: hazard check and pointer read
  front_state_t front_state;
  logic         front_old_valid;
  logic [9:0]   front_old_base;
  logic [2:0]   pointer_pending;
  logic         pointer_lane_valid;
  logic [9:0]   pointer_lane_base;

  logic         lookup;
  logic         stall_same;
  logic         direct;
  logic [3:0]   chunk_match;
  logic         newest_found;
  logic [1:0]   newest_slot;
  logic         resolved;
  logic         read_old;
  logic [9:0]   old_base_now;
  logic [1:0]   old_bank_now;
  logic         handover;
  logic         handover_direct;

  // Last job that was granted a block
  logic         last_valid;
  logic [9:0]   last_chunk;
  logic [9:0]   last_base;
  logic [2:0]   last_order;
  logic [8:0]   last_bound;

  // Allocation stage
  stage_state_t stage_state;
  logic         stage_busy;
  logic         stage_granted;
  logic [9:0]   stage_chunk;
  logic [7:0]   stage_first;
  logic [7:0]   stage_last;
  logic [3:0]   stage_depth;
  entry_t       stage_entry;
  entry_t       stage_cover;
  logic         stage_forward;
  logic         stage_old_valid;
  logic [9:0]   stage_old_base;
  logic [1:0]   stage_bank;
  logic [255:0] stage_bitmap;
  logic [15:0][4:0] stage_halves;
  logic         stage_split_first;
  logic         stage_split_last;
  logic [3:0][5:0] stage_even_counts;
  logic [3:0][6:0] stage_pairs;
  logic [7:0][8:0] stage_offsets;
  logic [8:0]   stage_bound;
  logic [2:0]   stage_old_order;
  logic [9:0]   stage_new_base;
  logic [2:0]   stage_order;
  logic         stage_reserve_ok;
  logic         stage_land;
  logic [255:0] land_bitmap;
  logic [8:0]   sum_total;
  logic [8:0]   sum_bound;
  logic         slot_free;
  logic         stage_done;
  logic         stage_clk;
  logic         land_clk;
  logic         count_clk;
  logic         sum_clk;

  // In-flight table, a ring in allocation order
  logic [3:0]   table_valid;
  logic [3:0][9:0] table_chunk;
  logic [3:0][9:0] table_base;
  logic [3:0][2:0] table_order;
  logic [3:0]   table_written;
  logic [1:0]   table_next;

  // Job register
  logic         job_held;
  logic         job_free;
  logic         job_load;
  logic         job_direct;
  logic [1:0]   stage_slot;
  logic [1:0]   job_stage_slot;
  job_t         job_stage;
  job_t         job_register;
  logic [1:0]   job_register_slot;
  logic         job_clk;

  // Decode the command
  assign command_operation = command[63:62];
  assign command_chunk = command[61:52];
  assign command_first = command[51:44];
  assign command_end = {1'b0, command[51:44]} + {1'b0, command[43:36]};
  assign command_depth = command[35:32];
  assign command_cover = command[19:4];
  assign command_entry = command_operation[0] ? command_cover : command[35:20];
  assign command_bad = command_operation[1]
                       | command_end[8]
                       | command_depth > 4'd8
                       | command[19:16] > 4'd8
                       | command[3:0] != 4'd0;

  // Accept into the command register
  assign command_accept = upd_valid & upd_ready;
  assign command_drop = command_valid & command_bad;
  assign command_take = handover | command_drop;
  assign command_valid_next = command_accept | (command_valid & !command_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_fresh <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      command_valid <= command_valid_next;
      command_fresh <= command_accept;
      upd_ready <= enable & !command_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command <= upd_data;
    end
  end

  // Count the command once, in the cycle after acceptance
  assign ev_update_accepted = command_fresh & !command_bad;
  assign ev_bad_command = command_fresh & command_bad;

  // Find the newest in-flight entry of the chunk
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      chunk_match[slot] = table_valid[slot] & table_chunk[slot] == command_chunk;
    end
    newest_found = 1'b0;
    newest_slot = 2'd0;
    for (int age = 4; age >= 1; age--) begin
      if (chunk_match[table_next - 2'(age)]) begin
        newest_found = 1'b1;
        newest_slot = table_next - 2'(age);
      end
    end
  end

  // Decide where the old image comes from. A command on the chunk of the
  // update in the allocation stage waits for its allocation, because that
  // update may still be dropped.
  assign stage_busy = stage_state != STAGE_IDLE;
  assign stage_granted = stage_state == STAGE_GRANTED;
  assign lookup = front_state == FRONT_LOOKUP & command_valid & !command_bad;
  assign stall_same = stage_busy & !stage_granted & stage_chunk == command_chunk;
  assign direct = last_valid & last_chunk == command_chunk & (!stage_busy | stage_granted);

  always_comb begin
    resolved = 1'b0;
    read_old = 1'b0;
    old_base_now = front_old_base;
    pointer_request = 1'b0;
    case (front_state)
      FRONT_LOOKUP: begin
        if (lookup & !stall_same & !direct) begin
          if (newest_found) begin
            resolved = table_written[newest_slot];
            read_old = 1'b1;
            old_base_now = table_base[newest_slot];
          end else begin
            pointer_request = 1'b1;
          end
        end
      end
      FRONT_POINTER: begin
        resolved = pointer_pending[2];
        read_old = pointer_lane_valid;
        old_base_now = pointer_lane_base;
      end
      default: begin
        resolved = 1'b1;
        read_old = front_old_valid;
      end
    endcase
  end

  assign pointer_address = command_chunk[9:2];
  assign pointer_lane_valid = pointer_read_data[16 * command_chunk[1:0] + 15];
  assign pointer_lane_base = pointer_read_data[16 * command_chunk[1:0] +: 10];
  assign old_bank_now = bitmap_bank_of(old_base_now);

  // Read the old bitmap only when the stage can land it
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_request[bank] = resolved & read_old & !stage_busy & old_bank_now == 2'(bank);
      bitmap_address[bank] = old_base_now[9:2];
    end
  end

  assign handover_direct = lookup & direct & !stage_busy;
  assign handover = handover_direct
                    | (resolved & !stage_busy & (!read_old | |(bitmap_request & bitmap_grant)));

  // Step the front
  always_ff @(posedge clk) begin
    if (reset) begin
      front_state <= FRONT_LOOKUP;
      pointer_pending <= 3'd0;
    end else begin
      pointer_pending <= {pointer_pending[1:0], pointer_request & pointer_grant};
      case (front_state)
        FRONT_LOOKUP: begin
          if (pointer_request & pointer_grant) begin
            front_state <= FRONT_POINTER;
          end else if (resolved & !handover) begin
            front_state <= FRONT_BITMAP;
          end
        end
        FRONT_POINTER: begin
          if (resolved) begin
            front_state <= handover ? FRONT_LOOKUP : FRONT_BITMAP;
          end
        end
        default: begin
          if (handover) begin
            front_state <= FRONT_LOOKUP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (resolved) begin
      front_old_valid <= read_old;
      front_old_base <= old_base_now;
    end
  end

  // Take the command into the allocation stage
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(handover),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_chunk <= command_chunk;
    stage_first <= command_first;
    stage_last <= command_end[7:0];
    stage_depth <= command_depth;
    stage_entry <= command_entry;
    stage_cover <= command_cover;
    stage_forward <= handover_direct;
    stage_bank <= old_bank_now;
    if (handover_direct) begin
      stage_old_valid <= 1'b1;
      stage_old_base <= last_base;
    end else begin
      stage_old_valid <= read_old;
      stage_old_base <= old_base_now;
    end
  end

  // Land the old bitmap, or the single run of an empty chunk, and count the
  // ones of each half beat
  assign stage_land = stage_state == STAGE_LAND & (!stage_old_valid | bitmap_read_valid[stage_bank]);
  assign land_bitmap = stage_old_valid ? bitmap_read_data[stage_bank] : 256'd1;

  clock_gate u_land_gate (
    .clk(clk),
    .enable(stage_land),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    stage_bitmap <= land_bitmap;
    for (int half = 0; half < 16; half++) begin
      stage_halves[half] <= count_ones(land_bitmap[16 * half +: 16]);
    end
    stage_split_first <= stage_first != 8'd0 & !land_bitmap[stage_first];
    stage_split_last <= stage_last != 8'd255 & !land_bitmap[stage_last + 8'd1];
  end

  // Add the halves into counts of the even beats and of beat pairs
  clock_gate u_count_gate (
    .clk(clk),
    .enable(stage_state == STAGE_COUNT),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      stage_even_counts[pair] <= 6'(stage_halves[4 * pair]) + 6'(stage_halves[4 * pair + 1]);
      stage_pairs[pair] <= 7'(stage_halves[4 * pair]) + 7'(stage_halves[4 * pair + 1])
                           + 7'(stage_halves[4 * pair + 2]) + 7'(stage_halves[4 * pair + 3]);
    end
  end

  // Form the beat offsets, the old run count and the bound
  assign sum_total = 9'(stage_pairs[0]) + 9'(stage_pairs[1]) + 9'(stage_pairs[2]) + 9'(stage_pairs[3]);
  assign sum_bound = sum_total + 9'(stage_split_first) + 9'(stage_split_last);

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_state == STAGE_SUM | (handover_direct)),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  // A direct follower takes the previous bound plus two, since the previous
  // exact run count is not known yet
  always_ff @(posedge sum_clk) begin
    if (handover_direct) begin
      stage_bound <= last_bound > 9'd254 ? 9'd256 : last_bound + 9'd2;
      stage_old_order <= last_order;
    end else begin
      stage_offsets[0] <= 9'd0;
      stage_offsets[1] <= 9'(stage_even_counts[0]);
      stage_offsets[2] <= 9'(stage_pairs[0]);
      stage_offsets[3] <= 9'(stage_pairs[0]) + 9'(stage_even_counts[1]);
      stage_offsets[4] <= 9'(stage_pairs[0]) + 9'(stage_pairs[1]);
      stage_offsets[5] <= 9'(stage_pairs[0]) + 9'(stage_pairs[1]) + 9'(stage_even_counts[2]);
      stage_offsets[6] <= 9'(stage_pairs[0]) + 9'(stage_pairs[1]) + 9'(stage_pairs[2]);
      stage_offsets[7] <= 9'(stage_pairs[0]) + 9'(stage_pairs[1]) + 9'(stage_pairs[2])
                          + 9'(stage_even_counts[3]);
      stage_bound <= sum_bound;
      stage_old_order <= order_of_runs(sum_total);
    end
  end

  // Request the block of the bound's order once an in-flight slot is free
  assign slot_free = !table_valid[table_next];
  assign stage_done = alloc_grant | alloc_fail;

  always_ff @(posedge clk) begin
    if (stage_state == STAGE_ORDER) begin
      stage_order <= order_of_runs(stage_bound);
      stage_reserve_ok <= stage_old_valid & order_of_runs(stage_bound) <= stage_old_order;
    end
    if (alloc_grant) begin
      stage_new_base <= alloc_base;
      stage_slot <= table_next;
    end
  end

  assign alloc_order = stage_order;
  assign alloc_reserve_ok = stage_reserve_ok;

  // Step the allocation stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_state <= STAGE_IDLE;
      alloc_valid <= 1'b0;
    end else begin
      case (stage_state)
        STAGE_IDLE: begin
          if (handover_direct) begin
            stage_state <= STAGE_ORDER;
          end else if (handover) begin
            stage_state <= STAGE_LAND;
          end
        end
        STAGE_LAND: begin
          if (stage_land) begin
            stage_state <= STAGE_COUNT;
          end
        end
        STAGE_COUNT: begin
          stage_state <= STAGE_SUM;
        end
        STAGE_SUM: begin
          stage_state <= STAGE_ORDER;
        end
        STAGE_ORDER: begin
          if (slot_free) begin
            alloc_valid <= 1'b1;
            stage_state <= STAGE_ALLOC;
          end
        end
        STAGE_ALLOC: begin
          if (stage_done) begin
            alloc_valid <= 1'b0;
          end
          if (alloc_fail) begin
            stage_state <= STAGE_IDLE;
          end else if (alloc_grant) begin
            stage_state <= job_free ? STAGE_IDLE : STAGE_GRANTED;
          end
        end
        default: begin
          if (job_free) begin
            stage_state <= STAGE_IDLE;
          end
        end
      endcase
    end
  end

  assign ev_pool_exhausted = stage_state == STAGE_ALLOC & alloc_fail;

  // Remember the last job for the direct follower. A disabled engine
  // forgets it, because initialization invalidates every chunk.
  always_ff @(posedge clk) begin
    if (reset | !enable) begin
      last_valid <= 1'b0;
    end else if (stage_state == STAGE_ALLOC & alloc_grant) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_state == STAGE_ALLOC & alloc_grant) begin
      last_chunk <= stage_chunk;
      last_base <= alloc_base;
      last_order <= stage_order;
      last_bound <= stage_bound;
    end
  end

  // Keep the in-flight table
  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 4'd0;
      table_next <= 2'd0;
    end else begin
      if (inflight_retire) begin
        table_valid[inflight_retire_slot] <= 1'b0;
      end
      if (stage_state == STAGE_ALLOC & alloc_grant) begin
        table_valid[table_next] <= 1'b1;
        table_next <= table_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_state == STAGE_ALLOC & alloc_grant) begin
      table_chunk[table_next] <= stage_chunk;
      table_base[table_next] <= alloc_base;
      table_order[table_next] <= stage_order;
      table_written[table_next] <= 1'b0;
    end
    if (inflight_written) begin
      table_written[inflight_written_slot] <= 1'b1;
    end
  end

  assign inflight_valid = table_valid;
  assign inflight_chunk = table_chunk;
  assign inflight_base = table_base;
  assign inflight_order = table_order;

  // Offer the job from the allocation stage in the cycle of its grant, and
  // hold it in the job register until the reader takes it
  always_comb begin
    job_stage.chunk = stage_chunk;
    job_stage.first = stage_first;
    job_stage.last = stage_last;
    job_stage.depth = stage_depth;
    job_stage.entry = stage_entry;
    job_stage.cover_entry = stage_cover;
    job_stage.forward = stage_forward;
    job_stage.old_valid = stage_old_valid;
    job_stage.old_base = stage_old_base;
    job_stage.old_bitmap = stage_bitmap;
    job_stage.offset = stage_offsets;
    job_stage.new_base = stage_granted ? stage_new_base : alloc_base;
    job_stage.new_order = stage_order;
  end

  assign job_load = (stage_state == STAGE_ALLOC & alloc_grant) | stage_granted;
  assign job_stage_slot = stage_granted ? stage_slot : table_next;
  assign job_free = !job_held | job_ready;
  assign job_direct = !job_held & job_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_held <= 1'b0;
    end else if (job_free) begin
      job_held <= job_load & !job_direct;
    end
  end

  clock_gate u_job_gate (
    .clk(clk),
    .enable(job_free & job_load & !job_direct),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_register <= job_stage;
    job_register_slot <= job_stage_slot;
  end

  assign job_valid = job_held | job_load;
  assign job = job_held ? job_register : job_stage;
  assign job_slot = job_held ? job_register_slot : job_stage_slot;

  assign busy = command_valid | front_state != FRONT_LOOKUP | stage_busy | job_held | |table_valid;

endmodule
