// Control and status registers

module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  // No register holds writable bits above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,

  // Configuration
  output logic [15:0] run_base,
  output logic [15:0] bitmap_base,
  output logic [15:0] pointer_base,
  output logic [5:0]  pool_blocks,
  output logic [15:0] ack_timeout,
  output logic [15:0] ack_quiet,
  output logic        init_start,
  output logic        init_pending,

  // Events
  input  logic        ev_update_accepted,
  input  logic        ev_bad_command,
  input  logic        ev_pool_exhausted,
  input  logic        ev_swap_done,
  input  logic        ev_ack_done,
  input  logic        ev_ack_timeout,
  input  logic        ev_ack_mismatch,
  input  logic        ev_ack_extra,
  input  logic        ev_leaked,
  input  logic        link_access,

  // Status
  input  logic [10:0] free_words,
  input  logic        ready,
  input  logic        init_active,
  input  logic        busy,
  input  logic        recovery,
  output logic        status_busy,
  output logic        status_error
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
  localparam logic [15:0] ADDRESS_RUN_BASE = 16'h0010;
  localparam logic [15:0] ADDRESS_BITMAP_BASE = 16'h0014;
  localparam logic [15:0] ADDRESS_POINTER_BASE = 16'h0018;
  localparam logic [15:0] ADDRESS_POOL_BLOCKS = 16'h001C;
  localparam logic [15:0] ADDRESS_ACK_TIMEOUT = 16'h0020;
  localparam logic [15:0] ADDRESS_ACK_QUIET = 16'h0024;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;
  localparam logic [15:0] ADDRESS_FREE_WORDS = 16'h0060;

  localparam logic [31:0] BLOCK_ID = 32'h5242_0001;
  localparam int COUNTERS = 8;

  logic                      write_access;
  logic                      read_access;
  logic                      write_run_base;
  logic                      write_bitmap_base;
  logic                      write_pointer_base;
  logic                      write_ack_timeout;
  logic                      write_ack_quiet;
  logic                      write_pool_blocks;
  logic                      write_error;
  logic                      init_request;
  logic [1:0]                init_wait;
  logic                      init_decide;
  logic                      init_accept;
  logic [5:0]                pool_setting;
  logic [5:0]                error;
  logic [5:0]                error_set;
  logic [5:0]                error_next;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0]       count_clear;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0]               read_value;
  logic                      run_base_clk;
  logic                      bitmap_base_clk;
  logic                      pointer_base_clk;
  logic                      ack_timeout_clk;
  logic                      ack_quiet_clk;
  logic                      read_clk;

  // Decode writes
  assign write_access = access_valid & access_write;
  assign read_access = access_valid & !access_write;
  assign write_run_base = write_access & (access_address == ADDRESS_RUN_BASE);
  assign write_bitmap_base = write_access & (access_address == ADDRESS_BITMAP_BASE);
  assign write_pointer_base = write_access & (access_address == ADDRESS_POINTER_BASE);
  assign write_ack_timeout = write_access & (access_address == ADDRESS_ACK_TIMEOUT);
  assign write_ack_quiet = write_access & (access_address == ADDRESS_ACK_QUIET);
  assign write_pool_blocks = write_access & (access_address == ADDRESS_POOL_BLOCKS);
  assign write_error = write_access & (access_address == ADDRESS_ERROR);
  assign init_request = write_access & (access_address == ADDRESS_CONTROL) & access_write_data[0];

  // Hold the table bases
  clock_gate u_run_base_gate (
    .clk(clk),
    .enable(write_run_base),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(run_base_clk)
  );

  always_ff @(posedge run_base_clk) begin
    if (reset) begin
      run_base <= '0;
    end else begin
      run_base <= access_write_data[15:0];
    end
  end

  clock_gate u_bitmap_base_gate (
    .clk(clk),
    .enable(write_bitmap_base),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(bitmap_base_clk)
  );

  always_ff @(posedge bitmap_base_clk) begin
    if (reset) begin
      bitmap_base <= '0;
    end else begin
      bitmap_base <= access_write_data[15:0];
    end
  end

  clock_gate u_pointer_base_gate (
    .clk(clk),
    .enable(write_pointer_base),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pointer_base_clk)
  );

  always_ff @(posedge pointer_base_clk) begin
    if (reset) begin
      pointer_base <= '0;
    end else begin
      pointer_base <= access_write_data[15:0];
    end
  end

  // Hold the acknowledge settings
  clock_gate u_ack_timeout_gate (
    .clk(clk),
    .enable(write_ack_timeout),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(ack_timeout_clk)
  );

  always_ff @(posedge ack_timeout_clk) begin
    if (reset) begin
      ack_timeout <= 16'h0400;
    end else begin
      ack_timeout <= access_write_data[15:0];
    end
  end

  clock_gate u_ack_quiet_gate (
    .clk(clk),
    .enable(write_ack_quiet),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(ack_quiet_clk)
  );

  always_ff @(posedge ack_quiet_clk) begin
    if (reset) begin
      ack_quiet <= 16'h0800;
    end else begin
      ack_quiet <= access_write_data[15:0];
    end
  end

  // Decide a CONTROL.INIT write two cycles after it is carried out, while
  // upd_ready is held low. BUSY then covers an update accepted in the cycle
  // of the write, which would otherwise proceed beside the initialization.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_wait <= 2'd0;
    end else begin
      init_wait <= {init_wait[0], init_request};
    end
  end

  assign init_decide = init_wait[1];
  assign init_pending = init_request | |init_wait | init_start;

  // Check and start initialization
  assign init_accept = !status_busy & (pool_setting >= 6'd2) & (pool_setting <= 6'd32);

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_setting <= 6'd32;
    end else if (write_pool_blocks) begin
      pool_setting <= access_write_data[5:0];
    end
  end

  // Hand initialization a copy taken with the start, so that a later write
  // to POOL_BLOCKS cannot change a pool build in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_blocks <= 6'd32;
    end else if (init_decide & init_accept) begin
      pool_blocks <= pool_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_start <= 1'b0;
    end else begin
      init_start <= init_decide & init_accept;
    end
  end

  // Set error bits, which win over a clearing write in the same cycle
  assign error_set[0] = ev_bad_command;
  assign error_set[1] = ev_pool_exhausted;
  assign error_set[2] = ev_ack_timeout;
  assign error_set[3] = ev_ack_mismatch;
  assign error_set[4] = ev_ack_extra;
  assign error_set[5] = init_decide & !init_accept;
  assign error_next = error_set | (error & ~({6{write_error}} & access_write_data[5:0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
      status_error <= 1'b0;
    end else begin
      error <= error_next;
      status_error <= |error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= busy;
    end
  end

  // Count events, which win over a clearing write in the same cycle
  assign count_event[0] = ev_update_accepted;
  assign count_event[1] = ev_swap_done;
  assign count_event[2] = ev_ack_done;
  assign count_event[3] = ev_bad_command;
  assign count_event[4] = ev_pool_exhausted;
  assign count_event[5] = ev_ack_timeout | ev_ack_mismatch | ev_ack_extra;
  assign count_event[6] = ev_leaked;
  assign count_event[7] = link_access;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic        low_full;

    assign count_clear[i] = write_access & (access_address == ADDRESS_COUNTERS + 16'(4 * i));

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(count_event[i] | count_clear[i]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    assign counter[i] = count;

    // Carry into the upper half from a registered all-ones flag of the lower
    // half. ABC with its default script maps a 32-bit increment to a ripple
    // chain of about 780 ps at SS, over the logic budget of a stage.
    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
        low_full <= 1'b0;
      end else if (count_clear[i]) begin
        count <= {31'd0, count_event[i]};
        low_full <= 1'b0;
      end else begin
        count[15:0] <= count[15:0] + 16'd1;
        count[31:16] <= count[31:16] + {15'd0, low_full};
        low_full <= count[15:0] == 16'hFFFE;
      end
    end
  end

  // Select and hold the read data
  always_comb begin
    read_value = '0;
    unique case (access_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value[3:0] = {recovery, status_busy, init_active, ready};
      ADDRESS_ERROR: read_value[5:0] = error;
      ADDRESS_RUN_BASE: read_value[15:0] = run_base;
      ADDRESS_BITMAP_BASE: read_value[15:0] = bitmap_base;
      ADDRESS_POINTER_BASE: read_value[15:0] = pointer_base;
      ADDRESS_POOL_BLOCKS: read_value[5:0] = pool_setting;
      ADDRESS_ACK_TIMEOUT: read_value[15:0] = ack_timeout;
      ADDRESS_ACK_QUIET: read_value[15:0] = ack_quiet;
      ADDRESS_COUNTERS + 16'h00: read_value = counter[0];
      ADDRESS_COUNTERS + 16'h04: read_value = counter[1];
      ADDRESS_COUNTERS + 16'h08: read_value = counter[2];
      ADDRESS_COUNTERS + 16'h0C: read_value = counter[3];
      ADDRESS_COUNTERS + 16'h10: read_value = counter[4];
      ADDRESS_COUNTERS + 16'h14: read_value = counter[5];
      ADDRESS_COUNTERS + 16'h18: read_value = counter[6];
      ADDRESS_COUNTERS + 16'h1C: read_value = counter[7];
      ADDRESS_FREE_WORDS: read_value[10:0] = free_words;
      default: read_value = '0;
    endcase
  end

  // Leave the read data without reset, so that a read carried out just
  // before a core reset still returns its value to the control port
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_access),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= read_value;
  end

endmodule
