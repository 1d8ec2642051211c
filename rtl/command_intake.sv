// Command intake

module command_intake
  import rebuild_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              init_pending,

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
  output logic              alloc_old_refills,
  input  logic              alloc_grant,
  input  logic [9:0]        alloc_base,
  input  logic [2:0]        alloc_grant_order,
  input  logic              alloc_from_reserve,
  input  logic              alloc_fail,

  // Closing images of the encoder
  input  logic              image_valid,
  input  logic [1:0]        image_slot,
  input  logic [255:0]      image_bitmap,
  input  logic [2:0]        image_order,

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
    COUNT_IDLE,
    COUNT_LAND,
    COUNT_HALVES,
    COUNT_PAIRS,
    COUNT_SUM
  } count_state_t;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_SLOT,
    JOB_ALLOC,
    JOB_OFFER
  } job_state_t;

  // Count the ones of a 16-bit half beat as an adder tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2 * i]) + 3'(pair[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2 * i]) + 4'(quad[2 * i + 1]);
    end
    return 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // Add the split range ends to a run count, capped at a full chunk
  function automatic logic [8:0] capped_bound(input logic [8:0] runs, input logic split_first, input logic split_last);
    logic [9:0] total;
    total = 10'(runs) + 10'(split_first) + 10'(split_last);
    return total > 10'd256 ? 9'd256 : total[8:0];
  endfunction

  // Port register
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_accept;
  logic        port_take;
  logic        port_valid_next;
  logic [9:0]  port_chunk;
  logic [8:0]  port_end;

  // Command register, decoded, with the chunk compared against every
  // register that names a chunk
  logic        command_valid;
  logic        command_fresh;
  logic        command_fill;
  logic        command_take;
  logic        command_drop;
  logic [9:0]  command_chunk;
  logic [7:0]  command_first;
  logic [7:0]  command_last;
  logic [3:0]  command_depth;
  entry_t      command_cover;
  entry_t      command_entry;
  logic        command_bad;
  logic        same_count;
  logic        same_job;
  logic        same_last;
  logic        same_prior;
  logic [3:0]  same_table;

  // Front: hazard check and pointer read
  front_state_t front_state;
  logic         front_old_valid;
  logic [9:0]   front_old_base;
  logic [1:0]   front_bank;
  logic [2:0]   pointer_pending;
  logic         pointer_lane_valid;
  logic [9:0]   pointer_lane_base;
  logic         lookup;
  logic         stall_same;
  logic         direct;
  logic         near;
  logic         far;
  logic [3:0]   chunk_match;
  logic         newest_found;
  logic [1:0]   newest_slot;
  logic         resolved;
  logic         resolved_valid;
  logic [9:0]   resolved_base;
  logic [1:0]   resolved_bank;
  logic         handover;
  logic         handover_direct;
  logic         early_request;
  logic         handover_snoop;
  logic         snoop_valid;
  logic [1:0]   snoop_slot;
  logic         snoop_capture;
  logic         count_snooped;
  logic [1:0]   count_old_slot;
  logic         job_snooped;
  logic [1:0]   job_old_slot;
  logic         job_old_written;
  logic         job_old_seen;
  logic         job_old_done;
  logic         job_take;
  logic         bitmap_granted;
  logic         front_requested;

  // Last two jobs that were granted a block
  logic         last_valid;
  logic [9:0]   last_chunk;
  logic [9:0]   last_base;
  logic [8:0]   last_bound;
  logic [7:0]   last_first;
  logic [7:0]   last_last;
  logic         last_closed;
  logic         prior_valid;
  logic [9:0]   prior_chunk;
  logic [9:0]   prior_base;
  logic [8:0]   prior_bound;
  logic [7:0]   prior_first;
  logic [7:0]   prior_last;
  logic         prior_closed;
  logic [8:0]   forward_bound;
  logic [1:0]   last_slot;
  logic         last_known;
  logic [8:0]   last_exact;
  logic [1:0]   prior_slot;
  logic         prior_known;
  logic [8:0]   prior_exact;
  logic         last_open;
  logic [1:0]   last_source;
  logic         prior_open;
  logic [1:0]   prior_source;
  logic         forward_known;
  logic [8:0]   forward_exact;
  logic [1:0]   grant_source;
  logic         grant_known;
  logic [8:0]   grant_exact;
  logic [8:0]   grant_bound;
  logic         last_refine;
  logic         prior_refine;
  logic         load_fits;
  logic         job_fits;
  logic         job_known;
  logic [8:0]   job_exact;
  logic         job_settle;
  logic [8:0]   settle_bound;
  logic [2:0]   settle_order;

  // Range ends that split a run of a followed image
  logic [1:0][255:0] closed_bitmap;
  logic [1:0]   newest_closed_slot;
  logic         front_follow_closed;
  logic [1:0]   front_follow_slot;
  logic         follow_lookup;
  logic         follow_found;
  logic         follow_pending;
  logic [7:0]   follow_first;
  logic [7:0]   follow_last;
  logic         lookup_valid;
  logic         lookup_pending;
  logic [7:0]   lookup_first;
  logic [7:0]   lookup_last;
  logic [7:0]   probe_first;
  logic [7:0]   probe_last;
  logic [255:0] probe_bitmap;
  logic         probe_split_first;
  logic         probe_split_last;
  logic         found_split_first;
  logic         found_split_last;
  logic         follow_split_first;
  logic         follow_split_last;

  // Exact run count of each closing image
  logic         exact_halves_valid;
  logic [1:0]   exact_halves_slot;
  logic [15:0][4:0] exact_halves;
  logic         exact_quads_valid;
  logic [1:0]   exact_quads_slot;
  logic [1:0][7:0] exact_quads;
  logic [8:0]   exact_runs;
  logic [8:0]   exact_bound;
  logic         exact_last;
  logic         exact_prior;
  logic         exact_halves_clk;
  logic         exact_quads_clk;

  // Counting section: old bitmap, run counts and bound
  count_state_t count_state;
  logic         count_busy;
  logic [9:0]   count_chunk;
  logic [7:0]   count_first;
  logic [7:0]   count_last;
  logic [3:0]   count_depth;
  entry_t       count_entry;
  entry_t       count_cover;
  logic         count_old_valid;
  logic [9:0]   count_old_base;
  logic [1:0]   count_forward;
  logic         count_open;
  logic [1:0]   count_bank;
  logic [255:0] count_bitmap;
  logic [15:0][4:0] count_halves;
  logic         count_split_first;
  logic         count_split_last;
  logic [3:0][5:0] count_even;
  logic [2:0][6:0] count_pairs;
  logic [1:0][7:0] count_quads;
  logic         count_land;
  logic         count_move;
  logic [8:0]   sum_total;
  logic [8:0]   sum_bound;
  logic [8:0]   direct_bound;
  logic [8:0]   load_bound;
  logic [2:0]   load_order;
  logic         load_reserve_ok;
  logic         load_refills;
  logic         job_load;
  logic [7:0][8:0] sum_offsets;
  logic         command_clk;
  logic         land_clk;
  logic         halves_clk;
  logic         pairs_clk;

  // Allocation section, which holds the job until the reader takes it
  job_state_t   job_state;
  logic         job_busy;
  logic         job_offered;
  logic [9:0]   job_chunk;
  logic [7:0]   job_first;
  logic [7:0]   job_last;
  logic [3:0]   job_depth;
  entry_t       job_entry;
  entry_t       job_cover;
  logic [1:0]   job_forward;
  logic         job_old_valid;
  logic [9:0]   job_old_base;
  logic [255:0] job_bitmap;
  logic [7:0][8:0] job_offsets;
  logic [8:0]   job_runs;
  logic [8:0]   job_bound;
  logic [2:0]   job_order;
  logic         job_reserve_ok;
  logic         job_refills;
  logic [9:0]   job_new_base;
  logic [1:0]   job_slot_index;
  logic         job_granted_now;
  logic         slot_free;
  logic         job_load_clk;
  logic         job_count_clk;
  logic         job_mode_clk;

  // Rebuild of a chunk that holds part of the broken reserve
  logic         rebuild_next;
  logic         rebuild_due;
  logic         job_rebuild;
  logic         rebuild_load;
  logic [2:0]   rebuild_order;
  logic         rebuild_order_known;

  // In-flight table, a ring in allocation order
  logic [3:0]   table_valid;
  logic [3:0][9:0] table_chunk;
  logic [3:0][9:0] table_base;
  logic [3:0][2:0] table_order;
  logic [3:0]   table_written;
  logic [3:0]   table_newest;
  logic [3:0][1:0] table_bank;
  logic [1:0]   table_next;

  // Register the update stream at the port. The data register loads
  // whenever it is free, so upd_valid drives only the two valid flops.
  // A CONTROL.INIT write lowers upd_ready until it is decided, so that no
  // update is accepted after the cycle of the write that busy cannot see.
  assign port_accept = upd_valid & upd_ready;
  assign port_take = port_valid & !command_valid;
  assign port_valid_next = port_accept | (port_valid & !port_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      upd_ready <= enable & !init_pending & !port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_valid | port_take) begin
      port_data <= upd_data;
    end
  end

  // Decode the port register into the empty command register
  assign port_chunk = port_data[61:52];
  assign port_end = {1'b0, port_data[51:44]} + {1'b0, port_data[43:36]};
  assign command_fill = port_take;
  assign command_drop = command_valid & command_bad;
  assign command_take = handover | command_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_fresh <= 1'b0;
    end else begin
      command_valid <= command_fill | (command_valid & !command_take);
      command_fresh <= command_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (command_fill) begin
      command_chunk <= port_chunk;
      command_first <= port_data[51:44];
      command_last <= port_end[7:0];
      command_depth <= port_data[35:32];
      command_cover <= port_data[19:4];
      command_entry <= port_data[62] ? port_data[19:4] : port_data[35:20];
      command_bad <= port_data[63]
                     | port_end[8]
                     | port_data[35:32] > 4'd8
                     | port_data[19:16] > 4'd8
                     | port_data[3:0] != 4'd0;
    end
  end

  // Compare the chunk once, then follow each compared register as it moves.
  // The counting section takes a chunk only from this register, so its
  // chunk is fixed while a command waits here.
  always_ff @(posedge clk) begin
    if (command_fill) begin
      same_count <= port_chunk == count_chunk;
      same_job <= count_move ? port_chunk == count_chunk : port_chunk == job_chunk;
      same_last <= job_granted_now ? port_chunk == job_chunk : port_chunk == last_chunk;
      same_prior <= job_granted_now ? port_chunk == last_chunk : port_chunk == prior_chunk;
      for (int slot = 0; slot < 4; slot++) begin
        if (job_granted_now & table_next == 2'(slot)) begin
          same_table[slot] <= port_chunk == job_chunk;
        end else begin
          same_table[slot] <= port_chunk == table_chunk[slot];
        end
      end
    end else begin
      if (count_move) begin
        same_job <= same_count;
      end
      if (job_granted_now) begin
        same_last <= same_job;
        same_prior <= same_last;
        same_table[table_next] <= same_job;
      end
    end
  end

  // Count the command once, in the cycle after it is decoded
  assign ev_update_accepted = command_fresh & !command_bad;
  assign ev_bad_command = command_fresh & command_bad;

  // Find the chunk's newest in-flight entry, the only one marked newest
  always_comb begin
    newest_found = 1'b0;
    newest_slot = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      chunk_match[slot] = table_valid[slot] & table_newest[slot] & same_table[slot];
      if (chunk_match[slot]) begin
        newest_found = 1'b1;
        newest_slot = 2'(slot);
      end
    end
  end

  // Decide where the old image comes from. A command on the chunk of an
  // update that is not yet allocated waits, because that update may still
  // be dropped. A direct follower of either of the last two jobs passes the
  // counting section without counting, and it may enter only while the
  // allocation section holds no job or a granted one, so that the last two
  // grants stay the jobs it follows. A job that broke the reserve is
  // followed by its rebuild, so until the rebuild is granted no command
  // follows directly and a command on that chunk waits here.
  assign count_busy = count_state != COUNT_IDLE;
  assign job_busy = job_state != JOB_IDLE;
  assign lookup = front_state == FRONT_LOOKUP & command_valid & !command_bad;
  assign stall_same = (count_busy & same_count) | (job_busy & (!job_offered | rebuild_next) & same_job);
  assign near = last_valid & same_last;
  assign far = prior_valid & same_prior & !near;
  assign direct = (near | far) & !count_busy & (!job_busy | job_offered) & !rebuild_next;
  assign handover_direct = lookup & !stall_same & direct;

  // A later follower takes the old bitmap from the encoder's closing image
  // when the counting section caught it, rather than read it back once the
  // image is written. Its job then waits for the written flag, because the
  // reader fetches the old run words from the RAMs.
  assign handover_snoop = lookup & !stall_same & !direct & newest_found & !count_busy
                          & snoop_valid & snoop_slot == newest_slot;

  always_comb begin
    pointer_request = 1'b0;
    resolved = 1'b0;
    resolved_valid = pointer_lane_valid;
    resolved_base = pointer_lane_base;
    resolved_bank = bitmap_bank_of(pointer_lane_base);
    if (front_state == FRONT_POINTER) begin
      resolved = pointer_pending[2];
    end else if (lookup & !stall_same & !direct & !handover_snoop) begin
      if (newest_found) begin
        resolved = table_written[newest_slot];
        resolved_valid = 1'b1;
        resolved_base = table_base[newest_slot];
        resolved_bank = table_bank[newest_slot];
      end else begin
        pointer_request = 1'b1;
      end
    end
  end

  assign pointer_address = command_chunk[9:2];
  assign pointer_lane_valid = pointer_read_data[16 * command_chunk[1:0] + 15];
  assign pointer_lane_base = pointer_read_data[16 * command_chunk[1:0] +: 10];

  // Read the old bitmap only when the counting section can land it. The
  // read goes out with the pointer data where it can, a cycle ahead of the
  // handover, because the counting section takes commands from the front
  // alone and so is still free when the data returns.
  assign early_request = front_state == FRONT_POINTER & pointer_pending[2] & pointer_lane_valid & !count_busy;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (early_request) begin
        bitmap_request[bank] = resolved_bank == 2'(bank);
        bitmap_address[bank] = pointer_lane_base[9:2];
      end else begin
        bitmap_request[bank] = front_state == FRONT_BITMAP & front_old_valid & !front_requested
                               & !count_busy & front_bank == 2'(bank);
        bitmap_address[bank] = front_old_base[9:2];
      end
    end
  end

  assign bitmap_granted = |(bitmap_request & bitmap_grant);
  // Hand over in the cycle after the bitmap read is granted, so that the
  // grant, which comes from the writer, ends on a register
  assign handover = handover_direct | handover_snoop
                    | (front_state == FRONT_BITMAP & !count_busy & (!front_old_valid | front_requested));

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
          end else if (resolved) begin
            front_state <= FRONT_BITMAP;
          end
        end
        FRONT_POINTER: begin
          if (resolved) begin
            front_state <= FRONT_BITMAP;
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
      front_old_valid <= resolved_valid;
      front_old_base <= resolved_base;
      front_bank <= resolved_bank;
      front_requested <= early_request & bitmap_granted;
    end else if (front_state == FRONT_BITMAP & bitmap_granted) begin
      front_requested <= 1'b1;
    end
  end

  // Take the command into the counting section
  clock_gate u_command_gate (
    .clk(clk),
    .enable(handover),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    count_chunk <= command_chunk;
    count_first <= command_first;
    count_last <= command_last;
    count_depth <= command_depth;
    count_entry <= command_entry;
    count_cover <= command_cover;
    count_snooped <= handover_snoop;
    count_old_slot <= newest_slot;
    count_bank <= front_bank;
    if (handover_direct) begin
      count_forward <= near ? 2'd1 : 2'd2;
      count_old_valid <= 1'b1;
      count_old_base <= near ? last_base : prior_base;
    end else if (handover_snoop) begin
      count_forward <= 2'd0;
      count_old_valid <= 1'b1;
      count_old_base <= table_base[newest_slot];
    end else begin
      count_forward <= 2'd0;
      count_old_valid <= front_old_valid;
      count_old_base <= front_old_base;
    end
  end

  // Land the old bitmap, or the single run of an empty chunk
  assign count_land = count_state == COUNT_LAND & (!count_old_valid | bitmap_read_valid[count_bank]);

  // Catch every closing image while the section has no bitmap of its own,
  // except in the cycle in which a follower takes the image caught before
  assign count_open = !count_busy | count_forward != 2'd0;
  assign snoop_capture = image_valid & count_open & !handover_snoop;

  clock_gate u_land_gate (
    .clk(clk),
    .enable(count_land | snoop_capture),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    if (count_open) begin
      count_bitmap <= image_bitmap;
    end else if (count_old_valid) begin
      count_bitmap <= bitmap_read_data[count_bank];
    end else begin
      count_bitmap <= 256'd1;
    end
  end

  // A command that enters the section to land its own bitmap ends the catch
  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_valid <= 1'b0;
    end else if (handover & !handover_direct) begin
      snoop_valid <= 1'b0;
    end else if (snoop_capture) begin
      snoop_valid <= 1'b1;
    end else if (inflight_retire & inflight_retire_slot == snoop_slot) begin
      snoop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_capture) begin
      snoop_slot <= image_slot;
    end
  end

  // Count the ones of each half beat, and find the range ends that split a run
  clock_gate u_halves_gate (
    .clk(clk),
    .enable(count_state == COUNT_HALVES),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(halves_clk)
  );

  always_ff @(posedge halves_clk) begin
    for (int half = 0; half < 16; half++) begin
      count_halves[half] <= count_ones(count_bitmap[16 * half +: 16]);
    end
    count_split_first <= count_first != 8'd0 & !count_bitmap[count_first];
    count_split_last <= count_last != 8'd255 & !count_bitmap[count_last + 8'd1];
  end

  // Add the halves into counts of the even beats, of beat pairs and of
  // half chunks
  clock_gate u_pairs_gate (
    .clk(clk),
    .enable(count_state == COUNT_PAIRS),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      count_even[pair] <= 6'(count_halves[4 * pair]) + 6'(count_halves[4 * pair + 1]);
    end
    for (int pair = 0; pair < 3; pair++) begin
      count_pairs[pair] <= 7'(count_halves[4 * pair]) + 7'(count_halves[4 * pair + 1])
                           + 7'(count_halves[4 * pair + 2]) + 7'(count_halves[4 * pair + 3]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      logic [7:0] total;
      total = 8'd0;
      for (int half = 0; half < 8; half++) begin
        total = total + 8'(count_halves[8 * quad + half]);
      end
      count_quads[quad] <= total;
    end
  end

  // Form the beat offsets, the old run count and the bound
  assign sum_total = 9'(count_quads[0]) + 9'(count_quads[1]);
  assign sum_bound = sum_total + 9'(count_split_first) + 9'(count_split_last);
  assign sum_offsets[0] = 9'd0;
  assign sum_offsets[1] = 9'(count_even[0]);
  assign sum_offsets[2] = 9'(count_pairs[0]);
  assign sum_offsets[3] = 9'(count_pairs[0]) + 9'(count_even[1]);
  assign sum_offsets[4] = 9'(count_pairs[0]) + 9'(count_pairs[1]);
  assign sum_offsets[5] = 9'(count_pairs[0]) + 9'(count_pairs[1]) + 9'(count_even[2]);
  assign sum_offsets[6] = 9'(count_pairs[0]) + 9'(count_pairs[1]) + 9'(count_pairs[2]);
  assign sum_offsets[7] = 9'(count_pairs[0]) + 9'(count_pairs[1]) + 9'(count_pairs[2]) + 9'(count_even[3]);

  assign count_move = count_state == COUNT_SUM & !job_busy;

  // Step the counting section
  always_ff @(posedge clk) begin
    if (reset) begin
      count_state <= COUNT_IDLE;
    end else begin
      case (count_state)
        COUNT_IDLE: begin
          if (handover_snoop) begin
            count_state <= COUNT_HALVES;
          end else if (handover_direct) begin
            count_state <= COUNT_SUM;
          end else if (handover) begin
            count_state <= COUNT_LAND;
          end
        end
        COUNT_LAND: begin
          if (count_land) begin
            count_state <= COUNT_HALVES;
          end
        end
        COUNT_HALVES: begin
          count_state <= COUNT_PAIRS;
        end
        COUNT_PAIRS: begin
          count_state <= COUNT_SUM;
        end
        default: begin
          if (count_move) begin
            count_state <= COUNT_IDLE;
          end
        end
      endcase
    end
  end

  // Load the allocation section from the counting section
  clock_gate u_job_load_gate (
    .clk(clk),
    .enable(job_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_load_clk)
  );

  always_ff @(posedge job_load_clk) begin
    job_chunk <= count_chunk;
    job_depth <= count_depth;
    job_entry <= count_entry;
    job_cover <= count_cover;
    job_old_valid <= count_old_valid;
    job_old_base <= count_old_base;
    job_old_slot <= count_old_slot;
  end

  // Take the order of the bound. Once the count of the followed image is
  // known, a direct follower is bounded as a counted update against that
  // image. Until then it takes the followed job's bound plus two.
  assign forward_bound = count_forward[0] ? last_bound : prior_bound;
  assign forward_known = count_forward[0] ? last_known : prior_known;
  assign forward_exact = count_forward[0] ? last_exact : prior_exact;
  assign direct_bound = forward_known ? capped_bound(forward_exact, follow_split_first, follow_split_last)
                        : capped_bound(forward_bound, 1'b1, 1'b1);
  assign load_bound = count_forward != 2'd0 ? direct_bound : sum_bound;
  assign load_order = order_of_runs(load_bound);
  assign load_refills = count_forward == 2'd0 & sum_total > 9'd128;

  // An update with no old block never takes the reserve. A direct follower
  // is checked against the exact order of the followed image, once known.
  assign load_reserve_ok = count_old_valid & (count_forward != 2'd0 | load_order <= order_of_runs(sum_total));
  assign load_fits = count_forward == 2'd0 | (forward_known & load_order <= order_of_runs(forward_exact));

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_bound <= load_bound;
    end else if (job_settle) begin
      job_bound <= settle_bound;
    end
  end

  // Load the fields that a rebuild replaces. A rebuild takes the image of
  // the job before it unchanged, through an empty range (first slot 255,
  // last slot 0), and is allocated at that image's exact order. It may not
  // take the reserve.
  clock_gate u_job_mode_gate (
    .clk(clk),
    .enable(job_load | rebuild_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_mode_clk)
  );

  always_ff @(posedge job_mode_clk) begin
    if (rebuild_load) begin
      job_first <= 8'd255;
      job_last <= 8'd0;
      job_forward <= 2'd1;
      job_snooped <= 1'b0;
      job_reserve_ok <= 1'b0;
      job_refills <= 1'b0;
    end else begin
      job_first <= count_first;
      job_last <= count_last;
      job_forward <= count_forward;
      job_snooped <= count_snooped;
      job_reserve_ok <= load_reserve_ok;
      job_refills <= load_refills;
    end
  end

  // Lower a waiting direct follower to its settled bound once the count
  // of the followed image is known. The allocator decides on the order of
  // each cycle, so the granted order is taken from the grant.
  assign job_known = job_forward[0] ? last_known : prior_known;
  assign job_exact = job_forward[0] ? last_exact : prior_exact;
  assign job_settle = (job_state == JOB_SLOT | job_state == JOB_ALLOC) & job_forward != 2'd0 & !job_rebuild & job_known;
  assign settle_bound = capped_bound(job_exact, follow_split_first, follow_split_last);
  assign settle_order = order_of_runs(settle_bound);

  always_ff @(posedge clk) begin
    if (rebuild_load) begin
      job_order <= rebuild_order;
    end else if (job_load) begin
      job_order <= load_order;
    end else if (job_granted_now) begin
      job_order <= alloc_grant_order;
    end else if (job_settle) begin
      job_order <= settle_order;
    end
  end

  // Keep the bitmap and offsets of a counted job, for the reader
  clock_gate u_job_count_gate (
    .clk(clk),
    .enable(count_move & count_forward == 2'd0),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_count_clk)
  );

  always_ff @(posedge job_count_clk) begin
    job_bitmap <= count_bitmap;
    job_offsets <= sum_offsets;
    job_runs <= sum_total;
  end

  // Request the block once an in-flight slot is free
  assign job_load = count_move;
  assign slot_free = !table_valid[table_next];
  assign job_granted_now = job_state == JOB_ALLOC & alloc_grant;
  assign job_offered = job_state == JOB_OFFER;

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      job_new_base <= alloc_base;
      job_slot_index <= table_next;
    end
  end

  assign alloc_order = job_order;
  assign alloc_reserve_ok = job_reserve_ok & job_fits;
  assign alloc_old_refills = job_refills;

  // Follow a job that broke the reserve with a rebuild of its chunk. The
  // rebuild waits for the image's exact order, and then for a block, which
  // the old block of that job gives once its swap is acknowledged.
  assign rebuild_due = rebuild_next | (job_granted_now & alloc_from_reserve & !job_refills);
  assign rebuild_load = job_state == JOB_SLOT & job_rebuild & slot_free & rebuild_order_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_next <= 1'b0;
      job_rebuild <= 1'b0;
    end else begin
      if (job_take) begin
        rebuild_next <= 1'b0;
        job_rebuild <= rebuild_due;
      end else begin
        rebuild_next <= rebuild_due;
        if (job_state == JOB_ALLOC & alloc_fail) begin
          job_rebuild <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      rebuild_order_known <= 1'b0;
    end else if (image_valid & image_slot == job_slot_index) begin
      rebuild_order_known <= 1'b1;
      rebuild_order <= image_order;
    end
  end

  // Step the allocation section
  always_ff @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_IDLE;
      alloc_valid <= 1'b0;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if (job_load & slot_free) begin
            alloc_valid <= 1'b1;
            job_state <= JOB_ALLOC;
          end else if (job_load) begin
            job_state <= JOB_SLOT;
          end
        end
        JOB_SLOT: begin
          if (slot_free & (!job_rebuild | rebuild_order_known)) begin
            alloc_valid <= 1'b1;
            job_state <= JOB_ALLOC;
          end
        end
        JOB_ALLOC: begin
          if (alloc_grant | alloc_fail) begin
            alloc_valid <= 1'b0;
          end
          if (alloc_fail) begin
            job_state <= JOB_IDLE;
          end else if (alloc_grant & job_take) begin
            job_state <= rebuild_due ? JOB_SLOT : JOB_IDLE;
          end else if (alloc_grant) begin
            job_state <= JOB_OFFER;
          end
        end
        default: begin
          if (job_take) begin
            job_state <= rebuild_due ? JOB_SLOT : JOB_IDLE;
          end
        end
      endcase
    end
  end

  // A rebuild that finds no block is given up without an error, and the
  // reserve stays broken until its chunk is updated again
  assign ev_pool_exhausted = job_state == JOB_ALLOC & alloc_fail & !job_rebuild;

  // Offer the job from the cycle of its grant until the reader takes it
  // The grant may reuse the old image's slot once that image has been
  // swapped and retired, so a slot that is the job's own no longer counts
  assign job_old_seen = (table_written[job_old_slot] | !table_valid[job_old_slot])
                        & !(job_offered & job_old_slot == job_slot_index);
  assign job_old_written = !job_snooped | job_old_done | job_old_seen;

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_old_done <= 1'b0;
    end else if (job_old_seen) begin
      job_old_done <= 1'b1;
    end
  end

  assign job_valid = (job_granted_now | job_offered) & job_old_written;
  assign job_take = job_valid & job_ready;
  assign job_slot = job_offered ? job_slot_index : table_next;

  always_comb begin
    job.chunk = job_chunk;
    job.first = job_first;
    job.last = job_last;
    job.depth = job_depth;
    job.entry = job_entry;
    job.cover_entry = job_cover;
    job.forward = job_forward;
    job.old_valid = job_old_valid;
    job.old_base = job_old_base;
    job.old_bitmap = job_bitmap;
    job.offset = job_offsets;
    job.old_runs = job_runs;
    job.new_base = job_offered ? job_new_base : alloc_base;
    job.new_order = job_offered ? job_order : alloc_grant_order;
  end

  // Remember the last two jobs for direct followers. A disabled engine
  // forgets them, because initialization invalidates every chunk.
  always_ff @(posedge clk) begin
    if (reset | !enable) begin
      last_valid <= 1'b0;
      prior_valid <= 1'b0;
    end else if (job_granted_now) begin
      last_valid <= 1'b1;
      prior_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      last_chunk <= job_chunk;
      last_base <= alloc_base;
      last_first <= job_first;
      last_last <= job_last;
      prior_chunk <= last_chunk;
      prior_base <= last_base;
      prior_first <= last_first;
      prior_last <= last_last;
    end
  end

  // Count the runs of every closing image in two stages
  clock_gate u_exact_halves_gate (
    .clk(clk),
    .enable(image_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(exact_halves_clk)
  );

  always_ff @(posedge exact_halves_clk) begin
    exact_halves_slot <= image_slot;
    for (int half = 0; half < 16; half++) begin
      exact_halves[half] <= count_ones(image_bitmap[16 * half +: 16]);
    end
  end

  // Keep the bitmaps of the last two closed images. Images close in grant
  // order, so a closed image of either of the last two grants is one of them.
  always_ff @(posedge exact_halves_clk) begin
    closed_bitmap[1] <= closed_bitmap[0];
    closed_bitmap[0] <= image_bitmap;
    newest_closed_slot <= image_slot;
  end

  // Find the direct follower of the closing image. Only the next grant on
  // an image's chunk follows it, so at most one candidate matches.
  always_comb begin
    follow_found = 1'b0;
    follow_pending = 1'b1;
    follow_first = command_first;
    follow_last = command_last;
    if (handover_direct & (near ? last_slot : prior_slot) == image_slot) begin
      follow_found = 1'b1;
    end else if (count_state == COUNT_SUM & count_forward != 2'd0
                 & (count_forward[0] ? last_slot : prior_slot) == image_slot) begin
      follow_found = 1'b1;
      follow_first = count_first;
      follow_last = count_last;
    end else if ((job_state == JOB_SLOT | job_state == JOB_ALLOC) & job_forward != 2'd0 & !job_rebuild
                 & grant_source == image_slot) begin
      follow_found = 1'b1;
      follow_first = job_first;
      follow_last = job_last;
    end else if (last_open & last_source == image_slot) begin
      follow_found = 1'b1;
      follow_pending = 1'b0;
      follow_first = last_first;
      follow_last = last_last;
    end else if (prior_open & prior_source == image_slot) begin
      follow_found = 1'b1;
      follow_pending = 1'b0;
      follow_first = prior_first;
      follow_last = prior_last;
    end
  end

  always_ff @(posedge exact_halves_clk) begin
    lookup_pending <= follow_pending;
    lookup_first <= follow_first;
    lookup_last <= follow_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= image_valid & follow_found;
    end
  end

  // Look up the range ends of that follower in the image just stored, or
  // those of a direct follower that enters the counting section after its
  // image closed. The two never meet, because a closed image of the last
  // two grants leaves no other follower waiting for a count.
  assign front_follow_slot = near ? last_slot : prior_slot;
  assign front_follow_closed = near ? last_closed : prior_closed;
  assign follow_lookup = handover_direct & front_follow_closed;
  assign probe_first = lookup_valid ? lookup_first : command_first;
  assign probe_last = lookup_valid ? lookup_last : command_last;
  assign probe_bitmap = !lookup_valid & newest_closed_slot != front_follow_slot ? closed_bitmap[1] : closed_bitmap[0];
  assign probe_split_first = probe_first != 8'd0 & !probe_bitmap[probe_first];
  assign probe_split_last = probe_last != 8'd255 & !probe_bitmap[probe_last + 8'd1];

  always_ff @(posedge clk) begin
    if (lookup_valid | follow_lookup) begin
      found_split_first <= probe_split_first;
      found_split_last <= probe_split_last;
    end
    if (lookup_valid & lookup_pending | follow_lookup) begin
      follow_split_first <= probe_split_first;
      follow_split_last <= probe_split_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(lookup_valid & follow_lookup));
    end
  end

  clock_gate u_exact_quads_gate (
    .clk(clk),
    .enable(exact_halves_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(exact_quads_clk)
  );

  always_ff @(posedge exact_quads_clk) begin
    exact_quads_slot <= exact_halves_slot;
    for (int quad = 0; quad < 2; quad++) begin
      logic [7:0] total;
      total = 8'd0;
      for (int half = 0; half < 8; half++) begin
        total = total + 8'(exact_halves[8 * quad + half]);
      end
      exact_quads[quad] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      exact_halves_valid <= 1'b0;
      exact_quads_valid <= 1'b0;
    end else begin
      exact_halves_valid <= image_valid;
      exact_quads_valid <= exact_halves_valid;
    end
  end

  assign exact_runs = 9'(exact_quads[0]) + 9'(exact_quads[1]);

  // Keep the exact count of each of the last two grants once its image
  // closes. A slot is granted again only after its swap, which comes later
  // than the count, so a count never lands on the next job of its slot.
  assign exact_last = exact_quads_valid & exact_quads_slot == last_slot;
  assign exact_prior = exact_quads_valid & exact_quads_slot == prior_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_known <= 1'b0;
      prior_known <= 1'b0;
    end else if (job_granted_now) begin
      last_known <= 1'b0;
      prior_known <= last_known | exact_last;
    end else begin
      last_known <= last_known | exact_last;
      prior_known <= prior_known | exact_prior;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_closed <= 1'b0;
      prior_closed <= 1'b0;
    end else if (job_granted_now) begin
      last_closed <= 1'b0;
      prior_closed <= last_closed | image_valid & image_slot == last_slot;
    end else begin
      last_closed <= last_closed | image_valid & image_slot == last_slot;
      prior_closed <= prior_closed | image_valid & image_slot == prior_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      last_slot <= table_next;
      prior_slot <= last_slot;
      prior_exact <= exact_last ? exact_runs : last_exact;
    end else begin
      if (exact_last) begin
        last_exact <= exact_runs;
      end
      if (exact_prior) begin
        prior_exact <= exact_runs;
      end
    end
  end

  // Lower the bound of a granted direct follower to its settled bound once
  // the count of the job that it followed is known. In a steady alternation
  // of two chunks the followed image closes only after the next follower is
  // counted, and without this step every bound would climb by two a job. A
  // rebuild changes no slot, so its bound is the count itself.
  assign exact_bound = capped_bound(exact_runs, found_split_first, found_split_last);
  assign grant_source = job_forward[0] ? last_slot : prior_slot;
  assign grant_known = (job_forward[0] ? last_known : prior_known)
                       | (exact_quads_valid & exact_quads_slot == grant_source);
  assign grant_exact = exact_quads_valid & exact_quads_slot == grant_source ? exact_runs
                       : job_forward[0] ? last_exact : prior_exact;
  assign grant_bound = job_forward != 2'd0 & grant_known
                       ? capped_bound(grant_exact, follow_split_first & !job_rebuild, follow_split_last & !job_rebuild)
                       : job_bound;
  assign last_refine = last_open & exact_quads_valid & exact_quads_slot == last_source;
  assign prior_refine = prior_open & exact_quads_valid & exact_quads_slot == prior_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_open <= 1'b0;
      prior_open <= 1'b0;
    end else if (job_granted_now) begin
      last_open <= job_forward != 2'd0 & !grant_known;
      prior_open <= last_open & !last_refine;
    end else begin
      last_open <= last_open & !last_refine;
      prior_open <= prior_open & !prior_refine;
    end
  end

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      last_bound <= grant_bound;
      last_source <= grant_source;
      prior_bound <= last_refine ? exact_bound : last_bound;
      prior_source <= last_source;
    end else begin
      if (last_refine) begin
        last_bound <= exact_bound;
      end
      if (prior_refine) begin
        prior_bound <= exact_bound;
      end
    end
  end

  // Let a direct follower take the reserve only when it fits the exact
  // order of the job that it follows. A follower that finds no other block
  // before that image closes waits for the count, because the allocator
  // holds a request while the followed job is in flight.
  always_ff @(posedge clk) begin
    if (job_load) begin
      job_fits <= load_fits;
    end else if (job_settle) begin
      job_fits <= settle_order <= order_of_runs(job_exact);
    end
  end

  // Keep the in-flight table
  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 4'd0;
      table_newest <= 4'd0;
      table_next <= 2'd0;
    end else begin
      if (inflight_retire) begin
        table_valid[inflight_retire_slot] <= 1'b0;
      end
      if (job_granted_now) begin
        table_valid[table_next] <= 1'b1;
        table_next <= table_next + 2'd1;
        for (int slot = 0; slot < 4; slot++) begin
          if (table_chunk[slot] == job_chunk) begin
            table_newest[slot] <= 1'b0;
          end
        end
        table_newest[table_next] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_granted_now) begin
      table_chunk[table_next] <= job_chunk;
      table_base[table_next] <= alloc_base;
      table_order[table_next] <= alloc_grant_order;
      table_written[table_next] <= 1'b0;
      table_bank[table_next] <= bitmap_bank_of(alloc_base);
    end
    if (inflight_written) begin
      table_written[inflight_written_slot] <= 1'b1;
    end
  end

  assign inflight_valid = table_valid;
  assign inflight_chunk = table_chunk;
  assign inflight_base = table_base;
  assign inflight_order = table_order;

  assign busy = port_valid | command_valid | front_state != FRONT_LOOKUP | count_busy | job_busy | |table_valid;

endmodule
