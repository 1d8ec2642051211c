// Kit cell models for the mutant proof

// Clock gate, kept as a cell and made a flip-flop enable after flattening
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

// Link RAM macro, read before write. The output holds without a chip enable,
// where the kit model gives unknowns, because the link RAM wrapper captures it
// only in the cycle after a read.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
