// Two-stage synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  // Leave both stages without reset, so that after a reset of this domain
  // q still follows the other domain's live level
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
