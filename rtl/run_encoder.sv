// Run encoder

module run_encoder
  import rebuild_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               datapath_enable,

  input  logic               expanded_valid,
  input  logic [3:0]         expanded_token,
  input  entry_t [31:0]      expanded_entries,
  input  entry_t [31:0]      expanded_previous,
  input  logic [9:0]         job_chunk,
  input  logic [9:0]         job_base,
  input  logic [2:0]         job_alloc_order,
  input  logic [1:0]         job_slot,

  output logic               words_valid,
  output logic [2:0]         words_count,
  output logic [4:0]         words_index,
  output logic [3:0][127:0]  words_data,
  output logic               image_valid,
  output logic [255:0]       image_bitmap,
  output logic [8:0]         image_runs,
  output logic [2:0]         image_order,
  output logic [9:0]         image_chunk,
  output logic [9:0]         image_base,
  output logic [2:0]         image_alloc_order,
  output logic [1:0]         image_slot
);

  // Count unmarked slots up to each slot, within groups of eight
  function automatic logic [31:0][3:0] group_zero_counts(input logic [31:0] bits);
    logic [31:0][3:0] counts;
    logic [7:0] zero;
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    logic [1:0] triple;
    for (int group = 0; group < 4; group++) begin
      zero = ~bits[8 * group +: 8];
      for (int k = 0; k < 4; k++) begin
        pair[k] = 2'(zero[2 * k]) + 2'(zero[2 * k + 1]);
      end
      quad[0] = 3'(pair[0]) + 3'(pair[1]);
      quad[1] = 3'(pair[2]) + 3'(pair[3]);
      triple = 2'(zero[4]) + 2'(zero[5]) + 2'(zero[6]);
      counts[8 * group] = 4'(zero[0]);
      counts[8 * group + 1] = 4'(pair[0]);
      counts[8 * group + 2] = 4'(pair[0]) + 4'(zero[2]);
      counts[8 * group + 3] = 4'(quad[0]);
      counts[8 * group + 4] = 4'(quad[0]) + 4'(zero[4]);
      counts[8 * group + 5] = 4'(quad[0]) + 4'(pair[2]);
      counts[8 * group + 6] = 4'(quad[0]) + 4'(triple);
      counts[8 * group + 7] = 4'(quad[0]) + 4'(quad[1]);
    end
    return counts;
  endfunction

  // Add the counts of the lower groups
  function automatic logic [31:0][5:0] finish_zero_counts(input logic [31:0][3:0] counts);
    logic [3:0][5:0] group_offset;
    logic [31:0][5:0] totals;
    group_offset[0] = 6'd0;
    group_offset[1] = 6'(counts[7]);
    group_offset[2] = 6'(counts[7]) + 6'(counts[15]);
    group_offset[3] = 6'(counts[7]) + 6'(counts[15]) + 6'(counts[23]);
    for (int slot = 0; slot < 32; slot++) begin
      totals[slot] = group_offset[slot / 8] + 6'(counts[slot]);
    end
    return totals;
  endfunction

  // Run-start marks
  logic [31:0]        marks;
  logic               mark_valid;
  logic [3:0]         mark_token;
  logic [31:0]        mark_bits;
  logic [31:0][3:0]   mark_zeros;
  logic               mark_clk;

  // Compaction, first level
  entry_t [31:0]      mark_entries;
  logic [31:0][5:0]   slot_zeros;
  logic [31:0]        level_present;
  entry_t [31:0]      level_entries;
  logic [31:0][4:1]   level_shift;
  logic               compact_valid;
  logic [3:0]         compact_token;
  logic [31:0]        compact_present;
  entry_t [31:0]      compact_entries;
  logic [31:0][4:1]   compact_shift;
  logic [5:0]         compact_count;
  logic [31:0]        compact_bits;
  logic               compact_clk;

  // Compaction, remaining levels
  logic [31:0]        tail_present;
  entry_t [31:0]      tail_entries;
  logic [31:0][4:1]   tail_shift;
  logic               run_valid;
  logic [3:0]         run_token;
  entry_t [31:0]      run_entries;
  logic [5:0]         run_count;
  logic [31:0]        run_bits;
  logic               run_clk;

  // Packer
  logic               pack_beat;
  logic               pack_flush;
  logic               pack_first;
  entry_t [4:0][7:0]  pack_word;
  entry_t [7:0]       pack_low;
  entry_t [3:0][7:0]  pack_high;
  logic [2:0]         pack_full;
  logic [2:0]         pack_fill;
  logic [4:0]         pack_index;
  logic [8:0]         pack_runs;
  entry_t [7:0]       residual;
  entry_t [7:0]       residual_now;
  logic [2:0]         fill_now;
  logic [4:0]         index_now;
  logic [8:0]         runs_now;
  entry_t [35:0]      place_by_4;
  entry_t [37:0]      place_by_2;
  entry_t [39:0]      placed;
  entry_t [4:0][7:0]  assembled;
  logic [5:0]         total;
  logic               words_valid_reg;
  logic               image_valid_reg;
  logic               pack_low_clk;
  logic               pack_high_clk;
  logic               record_clk;

  // Mark run starts. Slot 0 of beat 0 always starts a run, and slot 0 of a
  // later beat compares with the last slot of the beat before.
  always_comb begin
    if (expanded_token[2:0] == 3'd0) begin
      marks[0] = 1'b1;
    end else begin
      marks[0] = expanded_entries[0] != expanded_previous[31];
    end
    for (int slot = 1; slot < 32; slot++) begin
      marks[slot] = expanded_entries[slot] != expanded_entries[slot - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid <= 1'b0;
    end else if (datapath_enable) begin
      mark_valid <= expanded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_enable) begin
      mark_token <= expanded_token;
    end
  end

  clock_gate u_mark_gate (
    .clk(clk),
    .enable(datapath_enable & expanded_valid & !expanded_token[3]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_bits <= marks;
    mark_zeros <= group_zero_counts(marks);
  end

  // Read the marked beat's entries back from the forwarding buffer rather
  // than register them again. The buffer has shifted since, if the token
  // behind it is a beat.
  always_comb begin
    if (expanded_valid & !expanded_token[3]) begin
      mark_entries = expanded_previous;
    end else begin
      mark_entries = expanded_entries;
    end
  end

  // Move each run start left by the unmarked slots before it, one bit of the
  // distance a level, least significant first
  assign slot_zeros = finish_zero_counts(mark_zeros);

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      logic from_right;
      logic stay;
      from_right = slot < 31 && mark_bits[slot + 1] && slot_zeros[slot + 1][0];
      stay = mark_bits[slot] && !slot_zeros[slot][0];
      level_present[slot] = from_right | stay;
      if (from_right) begin
        level_entries[slot] = mark_entries[slot + 1];
        level_shift[slot] = slot_zeros[slot + 1][4:1];
      end else if (stay) begin
        level_entries[slot] = mark_entries[slot];
        level_shift[slot] = slot_zeros[slot][4:1];
      end else begin
        level_entries[slot] = 16'd0;
        level_shift[slot] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compact_valid <= 1'b0;
    end else if (datapath_enable) begin
      compact_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_enable) begin
      compact_token <= mark_token;
    end
  end

  clock_gate u_compact_gate (
    .clk(clk),
    .enable(datapath_enable & mark_valid & !mark_token[3]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact_present <= level_present;
    compact_entries <= level_entries;
    compact_shift <= level_shift;
    compact_count <= 6'd32 - slot_zeros[31];
    compact_bits <= mark_bits;
  end

  // Finish the compaction in place, lowest position first, so that each
  // position still reads the previous level above it. Empty positions carry
  // zero, so the entries past the last run come out as zero.
  always_comb begin
    tail_present = compact_present;
    tail_entries = compact_entries;
    tail_shift = compact_shift;
    for (int level = 1; level < 5; level++) begin
      for (int slot = 0; slot < 32; slot++) begin
        logic from_right;
        logic stay;
        from_right = slot + (1 << level) < 32
                     && tail_present[slot + (1 << level)]
                     && tail_shift[slot + (1 << level)][level];
        stay = tail_present[slot] && !tail_shift[slot][level];
        if (from_right) begin
          tail_entries[slot] = tail_entries[slot + (1 << level)];
          tail_shift[slot] = tail_shift[slot + (1 << level)];
        end else if (!stay) begin
          tail_entries[slot] = 16'd0;
        end
        tail_present[slot] = from_right | stay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
    end else if (datapath_enable) begin
      run_valid <= compact_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_enable) begin
      run_token <= compact_token;
    end
  end

  clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_enable & compact_valid & !compact_token[3]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_entries <= tail_entries;
    run_count <= compact_count;
    run_bits <= compact_bits;
  end

  // Decode the token at the packer
  assign pack_beat = run_valid & !run_token[3];
  assign pack_flush = run_valid & run_token == 4'd8;
  assign pack_first = pack_beat & run_token[2:0] == 3'd0;

  // Continue the fill of the previous beat, or start a new block
  assign residual = pack_word[pack_full];
  assign residual_now = pack_first ? '0 : residual;
  assign fill_now = pack_first ? 3'd0 : pack_fill;
  assign index_now = pack_first ? 5'd0 : pack_index;
  assign runs_now = pack_first ? 9'd0 : pack_runs;

  // Place the beat's runs behind the partial word
  always_comb begin
    for (int i = 0; i < 36; i++) begin
      if (fill_now[2]) begin
        place_by_4[i] = i >= 4 && i < 36 ? run_entries[i - 4] : 16'd0;
      end else begin
        place_by_4[i] = i < 32 ? run_entries[i] : 16'd0;
      end
    end
    for (int i = 0; i < 38; i++) begin
      if (fill_now[1]) begin
        place_by_2[i] = i >= 2 ? place_by_4[i - 2] : 16'd0;
      end else begin
        place_by_2[i] = i < 36 ? place_by_4[i] : 16'd0;
      end
    end
    for (int i = 0; i < 40; i++) begin
      if (fill_now[0]) begin
        placed[i] = i >= 1 && i < 39 ? place_by_2[i - 1] : 16'd0;
      end else begin
        placed[i] = i < 38 ? place_by_2[i] : 16'd0;
      end
    end
  end

  // Merge the partial word. Its entries past the fill are zero, and so are
  // the placed entries below the fill.
  always_comb begin
    for (int word = 0; word < 5; word++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (word == 0) begin
          assembled[word][entry] = placed[entry] | residual_now[entry];
        end else begin
          assembled[word][entry] = placed[8 * word + entry];
        end
      end
    end
  end

  assign total = 6'(fill_now) + run_count;

  // Register the words. The full words go out, and word full is the new
  // partial word.
  clock_gate u_pack_low_gate (
    .clk(clk),
    .enable(datapath_enable & (pack_beat | pack_flush)),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pack_low_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    if (pack_flush) begin
      pack_low <= residual;
    end else begin
      pack_low <= assembled[0];
    end
  end

  clock_gate u_pack_high_gate (
    .clk(clk),
    .enable(datapath_enable & pack_beat),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pack_high_clk)
  );

  always_ff @(posedge pack_high_clk) begin
    pack_high <= assembled[4:1];
  end

  assign pack_word = {pack_high, pack_low};

  always_ff @(posedge clk) begin
    if (datapath_enable & pack_beat) begin
      pack_full <= total[5:3];
      pack_fill <= total[2:0];
      pack_index <= index_now + 5'(total[5:3]);
      pack_runs <= runs_now + 9'(run_count);
      words_count <= total[5:3];
      words_index <= index_now;
    end else if (datapath_enable & pack_flush) begin
      pack_full <= 3'd0;
      words_count <= 3'd1;
      words_index <= pack_index;
      image_order <= order_of_runs(pack_runs);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_valid_reg <= 1'b0;
      image_valid_reg <= 1'b0;
    end else if (datapath_enable) begin
      words_valid_reg <= (pack_beat & total[5:3] != 3'd0) | (pack_flush & pack_fill != 3'd0);
      image_valid_reg <= run_valid & run_token == 4'd9;
    end
  end

  // The writer takes each output in one enabled cycle
  assign words_valid = words_valid_reg & datapath_enable;
  assign words_data = pack_word[3:0];
  assign image_valid = image_valid_reg & datapath_enable;
  assign image_runs = pack_runs;

  // Collect the new bitmap a beat at a time
  for (genvar beat = 0; beat < 8; beat++) begin : g_bitmap
    logic        bitmap_clk;
    logic [31:0] bits;

    clock_gate u_bitmap_gate (
      .clk(clk),
      .enable(datapath_enable & pack_beat & run_token[2:0] == 3'(beat)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      bits <= run_bits;
    end

    assign image_bitmap[32 * beat +: 32] = bits;
  end

  // Take the job record with beat 0. The reader's record changes only with
  // the next job's beat 0, which is at least ten tokens behind.
  clock_gate u_record_gate (
    .clk(clk),
    .enable(datapath_enable & pack_first),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    image_chunk <= job_chunk;
    image_base <= job_base;
    image_alloc_order <= job_alloc_order;
    image_slot <= job_slot;
  end

endmodule
