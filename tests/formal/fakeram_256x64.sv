// Weight bank for the partition's mutant proof: a read returns any word, which the miter gives to both copies
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Driven by the miter through a hierarchical reference
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= read_word;
  end

endmodule
