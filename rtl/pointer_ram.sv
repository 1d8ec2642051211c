// Chunk pointer RAM

module pointer_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic         read_valid,
  output logic [63:0]  read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [63:0]  macro_write_data;
  logic [63:0]  macro_read_data;
  logic         data_ready;
  logic         request_clk;
  logic         write_clk;
  logic         read_clk;

  // Register the request beside the macro pins
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= request;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    macro_write <= write;
    macro_address <= address;
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(request & write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_data <= write_data;
  end

  // Access the macro
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  // Track the read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      data_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      data_ready <= macro_enable & !macro_write;
      read_valid <= data_ready;
    end
  end

  // Capture the read data only in the cycle after a read, since the macro
  // output is unknown after a cycle without chip enable
  clock_gate u_read_gate (
    .clk(clk),
    .enable(data_ready),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
