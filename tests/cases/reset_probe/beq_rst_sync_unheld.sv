// Broken input for the reset probe's failure test: beq_rst_sync without its two held flops
module beq_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The assertion reaches the logic at once, between clock edges
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
