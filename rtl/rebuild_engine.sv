// Route-table rebuild engine

module rebuild_engine
  import rebuild_pkg::*;
(
  // Update stream
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [63:0]  upd_data,

  // Swap acknowledge and status
  input  logic         swap_ack,
  input  logic [9:0]   swap_ack_chunk,
  output logic         status_busy,
  output logic         status_error,

  // Table-write bus
  output logic         tw_valid,
  input  logic         tw_ready,
  output logic [1:0]   tw_kind,
  output logic [1:0]   tw_mask,
  output logic [15:0]  tw_addr,
  output logic [255:0] tw_data,

  // Control port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  // Chains are stitched in the flow, after the scan flip-flops are placed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic core_reset;
  logic cfg_reset;
  logic core_in_reset;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // Configuration
  logic [15:0] run_base;
  logic [15:0] bitmap_base;
  logic [15:0] pointer_base;
  logic [5:0]  pool_blocks;
  logic [15:0] ack_timeout;
  logic [15:0] ack_quiet;
  logic        init_start;
  logic        init_pending;

  // Events and status
  logic        ev_update_accepted;
  logic        ev_bad_command;
  logic        ev_pool_exhausted;
  logic        ev_swap_done;
  logic        ev_ack_done;
  logic        ev_ack_timeout;
  logic        ev_ack_mismatch;
  logic        ev_ack_extra;
  logic        ev_leaked;
  logic        link_access;
  logic [10:0] free_words;
  logic        engine_enable;
  logic        engine_ready;
  logic        init_active;
  logic        recovery;
  logic        intake_busy;
  logic        writer_busy;
  logic        allocator_busy;

  // Jobs and in-flight table
  logic            job_valid;
  job_t            job;
  logic [1:0]      job_slot;
  logic            job_ready;
  logic            inflight_written;
  logic [1:0]      inflight_written_slot;
  logic            inflight_retire;
  logic [1:0]      inflight_retire_slot;
  logic [3:0]      inflight_valid;
  logic [3:0][9:0] inflight_chunk;
  logic [3:0][9:0] inflight_base;
  logic [3:0][2:0] inflight_order;

  // Allocator
  logic        alloc_valid;
  logic [2:0]  alloc_order;
  logic        alloc_reserve_ok;
  logic        alloc_old_refills;
  logic        alloc_grant;
  logic [9:0]  alloc_base;
  logic [2:0]  alloc_grant_order;
  logic        alloc_from_reserve;
  logic        alloc_fail;
  logic        frees_expected;
  logic        free_valid;
  logic [9:0]  free_base;
  logic [2:0]  free_order;
  logic        free_ready;
  logic        build_start;
  logic [5:0]  build_blocks;
  logic        build_done;

  // Datapath
  logic            datapath_enable;
  logic            aligned_valid;
  logic [3:0]      aligned_token;
  entry_t [31:0]   aligned_entries;
  logic [9:0]      aligned_chunk;
  logic [7:0]      aligned_first;
  logic [7:0]      aligned_last;
  logic [3:0]      aligned_depth;
  entry_t          aligned_entry;
  entry_t          aligned_cover;
  logic            record_load;
  logic [1:0]      record_forward;
  logic            record_old_valid;
  logic [9:0]      aligned_base;
  logic [2:0]      aligned_alloc_order;
  logic [1:0]      aligned_slot;
  logic            expanded_valid;
  logic [3:0]      expanded_token;
  entry_t [31:0]   expanded_entries;
  entry_t [31:0]   expanded_previous;
  logic            words_valid;
  logic [2:0]      words_count;
  logic [4:0]      words_index;
  logic [3:0][127:0] words_data;
  logic            image_valid;
  logic [255:0]    image_bitmap;
  logic [8:0]      image_runs;
  logic [2:0]      image_order;
  logic [1:0]      image_slot;

  // Run banks
  logic [3:0]        run_read_request;
  logic [3:0][7:0]   run_read_address;
  logic [3:0]        run_read_valid;
  logic [3:0][127:0] run_read_data;
  logic [3:0]        run_write_request;
  logic [3:0][7:0]   run_write_address;
  logic [3:0][127:0] run_write_data;
  logic [3:0]        run_write_grant;
  logic [3:0]        run_request;
  logic [3:0]        run_write;
  logic [3:0][7:0]   run_address;

  // Bitmap banks
  logic [3:0]        bitmap_read_request;
  logic [3:0][7:0]   bitmap_read_address;
  logic [3:0]        bitmap_read_grant;
  logic [3:0]        bitmap_read_valid;
  logic [3:0][255:0] bitmap_read_data;
  logic [3:0]        bitmap_write_request;
  logic [7:0]        bitmap_write_address;
  logic [255:0]      bitmap_write_data;
  logic [3:0]        bitmap_request;
  logic [3:0][7:0]   bitmap_address;

  // Pointer RAM
  logic        intake_pointer_request;
  logic [7:0]  intake_pointer_address;
  logic        intake_pointer_grant;
  logic        writer_pointer_request;
  logic        writer_pointer_write;
  logic [7:0]  writer_pointer_address;
  logic [63:0] writer_pointer_write_data;
  logic        pointer_request;
  logic        pointer_write;
  logic [7:0]  pointer_address;
  logic [63:0] pointer_read_data;

  // Link RAM
  logic        link_request;
  logic        link_write;
  logic [7:0]  link_address;
  logic [63:0] link_write_data;
  logic        link_read_valid;
  logic [63:0] link_read_data;

  // Synchronize the resets
  reset_sync u_reset_sync_core (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .reset(core_reset)
  );

  reset_sync u_reset_sync_cfg (
    .clk(clk_cfg),
    .reset_n(rst_cfg_n),
    .reset(cfg_reset)
  );

  reset_sync u_reset_sync_core_in_cfg (
    .clk(clk_cfg),
    .reset_n(rst_core_n),
    .reset(core_in_reset)
  );

  // Control port and registers
  control_port u_control_port (
    .clk_cfg(clk_cfg),
    .cfg_reset(cfg_reset),
    .core_in_reset(core_in_reset),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_core(clk_core),
    .core_reset(core_reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  register_file u_register_file (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .run_base(run_base),
    .bitmap_base(bitmap_base),
    .pointer_base(pointer_base),
    .pool_blocks(pool_blocks),
    .ack_timeout(ack_timeout),
    .ack_quiet(ack_quiet),
    .init_start(init_start),
    .init_pending(init_pending),
    .ev_update_accepted(ev_update_accepted),
    .ev_bad_command(ev_bad_command),
    .ev_pool_exhausted(ev_pool_exhausted),
    .ev_swap_done(ev_swap_done),
    .ev_ack_done(ev_ack_done),
    .ev_ack_timeout(ev_ack_timeout),
    .ev_ack_mismatch(ev_ack_mismatch),
    .ev_ack_extra(ev_ack_extra),
    .ev_leaked(ev_leaked),
    .link_access(link_access),
    .free_words(free_words),
    .ready(engine_ready),
    .init_active(init_active),
    .busy(intake_busy | writer_busy | allocator_busy),
    .recovery(recovery),
    .status_busy(status_busy),
    .status_error(status_error)
  );

  // Intake
  command_intake u_command_intake (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .enable(engine_enable),
    .init_pending(init_pending),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .pointer_request(intake_pointer_request),
    .pointer_address(intake_pointer_address),
    .pointer_grant(intake_pointer_grant),
    .pointer_read_data(pointer_read_data),
    .bitmap_request(bitmap_read_request),
    .bitmap_address(bitmap_read_address),
    .bitmap_grant(bitmap_read_grant),
    .bitmap_read_valid(bitmap_read_valid),
    .bitmap_read_data(bitmap_read_data),
    .alloc_valid(alloc_valid),
    .alloc_order(alloc_order),
    .alloc_reserve_ok(alloc_reserve_ok),
    .alloc_old_refills(alloc_old_refills),
    .alloc_grant(alloc_grant),
    .alloc_base(alloc_base),
    .alloc_grant_order(alloc_grant_order),
    .alloc_from_reserve(alloc_from_reserve),
    .alloc_fail(alloc_fail),
    .image_valid(image_valid),
    .image_slot(image_slot),
    .image_bitmap(image_bitmap),
    .image_order(image_order),
    .job_valid(job_valid),
    .job(job),
    .job_slot(job_slot),
    .job_ready(job_ready),
    .inflight_written(inflight_written),
    .inflight_written_slot(inflight_written_slot),
    .inflight_retire(inflight_retire),
    .inflight_retire_slot(inflight_retire_slot),
    .inflight_valid(inflight_valid),
    .inflight_chunk(inflight_chunk),
    .inflight_base(inflight_base),
    .inflight_order(inflight_order),
    .ev_update_accepted(ev_update_accepted),
    .ev_bad_command(ev_bad_command),
    .ev_pool_exhausted(ev_pool_exhausted),
    .busy(intake_busy)
  );

  // Datapath
  chunk_reader u_chunk_reader (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .job_valid(job_valid),
    .job(job),
    .job_slot(job_slot),
    .job_ready(job_ready),
    .run_read_request(run_read_request),
    .run_read_address(run_read_address),
    .run_read_valid(run_read_valid),
    .run_read_data(run_read_data),
    .aligned_valid(aligned_valid),
    .aligned_token(aligned_token),
    .aligned_entries(aligned_entries),
    .aligned_chunk(aligned_chunk),
    .aligned_first(aligned_first),
    .aligned_last(aligned_last),
    .aligned_depth(aligned_depth),
    .aligned_entry(aligned_entry),
    .aligned_cover(aligned_cover),
    .record_load(record_load),
    .record_forward(record_forward),
    .record_old_valid(record_old_valid),
    .aligned_base(aligned_base),
    .aligned_alloc_order(aligned_alloc_order),
    .aligned_slot(aligned_slot)
  );

  slot_expander u_slot_expander (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .aligned_valid(aligned_valid),
    .aligned_token(aligned_token),
    .aligned_entries(aligned_entries),
    .aligned_first(aligned_first),
    .aligned_last(aligned_last),
    .aligned_depth(aligned_depth),
    .aligned_entry(aligned_entry),
    .aligned_cover(aligned_cover),
    .record_load(record_load),
    .record_forward(record_forward),
    .record_old_valid(record_old_valid),
    .expanded_valid(expanded_valid),
    .expanded_token(expanded_token),
    .expanded_entries(expanded_entries),
    .expanded_previous(expanded_previous)
  );

  // The writer takes base, chunk and orders from the in-flight table, so
  // the encoder's copies of them are left open. The intake uses the slot.
  /* verilator lint_off PINCONNECTEMPTY */
  run_encoder u_run_encoder (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .expanded_valid(expanded_valid),
    .expanded_token(expanded_token),
    .expanded_entries(expanded_entries),
    .expanded_previous(expanded_previous),
    .job_chunk(aligned_chunk),
    .job_base(aligned_base),
    .job_alloc_order(aligned_alloc_order),
    .job_slot(aligned_slot),
    .words_valid(words_valid),
    .words_count(words_count),
    .words_index(words_index),
    .words_data(words_data),
    .image_valid(image_valid),
    .image_bitmap(image_bitmap),
    .image_runs(image_runs),
    .image_order(image_order),
    .image_chunk(),
    .image_base(),
    .image_alloc_order(),
    .image_slot(image_slot)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Allocator
  buddy_allocator u_buddy_allocator (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_order(alloc_order),
    .alloc_reserve_ok(alloc_reserve_ok),
    .alloc_old_refills(alloc_old_refills),
    .alloc_grant(alloc_grant),
    .alloc_base(alloc_base),
    .alloc_grant_order(alloc_grant_order),
    .alloc_from_reserve(alloc_from_reserve),
    .alloc_fail(alloc_fail),
    .frees_expected(frees_expected),
    .free_valid(free_valid),
    .free_base(free_base),
    .free_order(free_order),
    .free_ready(free_ready),
    .build_start(build_start),
    .build_blocks(build_blocks),
    .build_done(build_done),
    .link_request(link_request),
    .link_write(link_write),
    .link_address(link_address),
    .link_write_data(link_write_data),
    .link_read_valid(link_read_valid),
    .link_read_data(link_read_data),
    .free_words(free_words),
    .link_access(link_access),
    .busy(allocator_busy)
  );

  // Writer
  table_writer u_table_writer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .tw_valid(tw_valid),
    .tw_ready(tw_ready),
    .tw_kind(tw_kind),
    .tw_mask(tw_mask),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .swap_ack(swap_ack),
    .swap_ack_chunk(swap_ack_chunk),
    .datapath_enable(datapath_enable),
    .words_valid(words_valid),
    .words_count(words_count),
    .words_index(words_index),
    .words_data(words_data),
    .image_valid(image_valid),
    .image_bitmap(image_bitmap),
    .image_runs(image_runs),
    .image_order(image_order),
    .inflight_valid(inflight_valid),
    .inflight_chunk(inflight_chunk),
    .inflight_base(inflight_base),
    .inflight_order(inflight_order),
    .inflight_written(inflight_written),
    .inflight_written_slot(inflight_written_slot),
    .inflight_retire(inflight_retire),
    .inflight_retire_slot(inflight_retire_slot),
    .run_write_request(run_write_request),
    .run_write_address(run_write_address),
    .run_write_data(run_write_data),
    .run_write_grant(run_write_grant),
    .bitmap_write_request(bitmap_write_request),
    .bitmap_write_address(bitmap_write_address),
    .bitmap_write_data(bitmap_write_data),
    .pointer_request(writer_pointer_request),
    .pointer_write(writer_pointer_write),
    .pointer_address(writer_pointer_address),
    .pointer_write_data(writer_pointer_write_data),
    .pointer_read_data(pointer_read_data),
    .free_valid(free_valid),
    .free_base(free_base),
    .free_order(free_order),
    .free_ready(free_ready),
    .frees_expected(frees_expected),
    .build_start(build_start),
    .build_blocks(build_blocks),
    .build_done(build_done),
    .run_base(run_base),
    .bitmap_base(bitmap_base),
    .pointer_base(pointer_base),
    .pool_blocks(pool_blocks),
    .ack_timeout(ack_timeout),
    .ack_quiet(ack_quiet),
    .init_start(init_start),
    .ev_swap_done(ev_swap_done),
    .ev_ack_done(ev_ack_done),
    .ev_ack_timeout(ev_ack_timeout),
    .ev_ack_mismatch(ev_ack_mismatch),
    .ev_ack_extra(ev_ack_extra),
    .ev_leaked(ev_leaked),
    .engine_enable(engine_enable),
    .ready(engine_ready),
    .init_active(init_active),
    .recovery(recovery),
    .busy(writer_busy)
  );

  // Share the run banks. Reads win, and writes wait in the writer's lanes.
  assign run_write_grant = ~run_read_request;
  assign run_request = run_read_request | run_write_request;
  assign run_write = ~run_read_request & run_write_request;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      run_address[bank] = run_read_request[bank] ? run_read_address[bank] : run_write_address[bank];
    end
  end

  run_bank u_run_bank0 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(run_request[0]),
    .write(run_write[0]),
    .address(run_address[0]),
    .write_data(run_write_data[0]),
    .read_valid(run_read_valid[0]),
    .read_data(run_read_data[0])
  );

  run_bank u_run_bank1 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(run_request[1]),
    .write(run_write[1]),
    .address(run_address[1]),
    .write_data(run_write_data[1]),
    .read_valid(run_read_valid[1]),
    .read_data(run_read_data[1])
  );

  run_bank u_run_bank2 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(run_request[2]),
    .write(run_write[2]),
    .address(run_address[2]),
    .write_data(run_write_data[2]),
    .read_valid(run_read_valid[2]),
    .read_data(run_read_data[2])
  );

  run_bank u_run_bank3 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(run_request[3]),
    .write(run_write[3]),
    .address(run_address[3]),
    .write_data(run_write_data[3]),
    .read_valid(run_read_valid[3]),
    .read_data(run_read_data[3])
  );

  // Share the bitmap banks. The writer's bitmap writes win over intake reads.
  assign bitmap_read_grant = ~bitmap_write_request;
  assign bitmap_request = bitmap_read_request | bitmap_write_request;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bitmap_address[bank] = bitmap_write_request[bank] ? bitmap_write_address : bitmap_read_address[bank];
    end
  end

  bitmap_bank u_bitmap_bank0 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(bitmap_request[0]),
    .write(bitmap_write_request[0]),
    .address(bitmap_address[0]),
    .write_data(bitmap_write_data),
    .read_valid(bitmap_read_valid[0]),
    .read_data(bitmap_read_data[0])
  );

  bitmap_bank u_bitmap_bank1 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(bitmap_request[1]),
    .write(bitmap_write_request[1]),
    .address(bitmap_address[1]),
    .write_data(bitmap_write_data),
    .read_valid(bitmap_read_valid[1]),
    .read_data(bitmap_read_data[1])
  );

  bitmap_bank u_bitmap_bank2 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(bitmap_request[2]),
    .write(bitmap_write_request[2]),
    .address(bitmap_address[2]),
    .write_data(bitmap_write_data),
    .read_valid(bitmap_read_valid[2]),
    .read_data(bitmap_read_data[2])
  );

  bitmap_bank u_bitmap_bank3 (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(bitmap_request[3]),
    .write(bitmap_write_request[3]),
    .address(bitmap_address[3]),
    .write_data(bitmap_write_data),
    .read_valid(bitmap_read_valid[3]),
    .read_data(bitmap_read_data[3])
  );

  // Share the pointer RAM. The writer wins. Both users count the fixed read
  // latency themselves, so the wrapper's read strobe is left open.
  assign intake_pointer_grant = !writer_pointer_request;
  assign pointer_request = writer_pointer_request | intake_pointer_request;
  assign pointer_write = writer_pointer_request & writer_pointer_write;
  assign pointer_address = writer_pointer_request ? writer_pointer_address : intake_pointer_address;

  /* verilator lint_off PINCONNECTEMPTY */
  pointer_ram u_pointer_ram (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(pointer_request),
    .write(pointer_write),
    .address(pointer_address),
    .write_data(writer_pointer_write_data),
    .read_valid(),
    .read_data(pointer_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  link_ram u_link_ram (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(link_request),
    .write(link_write),
    .address(link_address),
    .write_data(link_write_data),
    .read_valid(link_read_valid),
    .read_data(link_read_data)
  );

  assign scan_out = 8'd0;

endmodule
