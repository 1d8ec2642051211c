// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage;

  // Assert and release on clock edges, because the scan flip-flops of the
  // kit have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= !reset_n;
    reset <= stage;
  end

endmodule
