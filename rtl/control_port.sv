// Control port handshake

module control_port (
  // Configuration side
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic start;
  logic complete;
  logic release_ack;
  logic request_clk;
  logic response_clk;

  // Start a request when the previous handshake has closed and the core is out of reset
  assign start = cfg_req & !request & !cfg_ack & !acknowledge_seen & !core_in_reset;
  assign complete = request & acknowledge_seen;
  assign release_ack = cfg_ack & !cfg_req;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_ack <= 1'b0;
    end else if (complete) begin
      cfg_ack <= 1'b1;
    end else if (release_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // Hold the access fields while the request is up
  clock_gate u_request_gate (
    .clk(clk_cfg),
    .enable(start),
    .reset(1'b0),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_write_data <= cfg_wdata;
  end

  // Return read data with the acknowledge, zero otherwise
  clock_gate u_response_gate (
    .clk(clk_cfg),
    .enable(complete | release_ack),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
    end else if (complete & !access_write) begin
      cfg_rdata <= access_read_data;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Cross the request and the acknowledge
  sync_cell u_request_sync (
    .clk(clk_core),
    .d(request),
    .q(request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk(clk_cfg),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Carry out each request once
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_seen & !acknowledge & !access_valid;
    end
  end

  // Keep the acknowledge through a core reset, because an access carried out
  // before the reset must complete and must not be carried out again
  always_ff @(posedge clk_core) begin
    acknowledge <= (access_valid & !core_reset) | (acknowledge & request_seen);
  end

endmodule
