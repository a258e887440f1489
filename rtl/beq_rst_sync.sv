// Reset synchronizer. Two flops with an asynchronous clear assert at once and release after two edges, and two
// plain flops behind them give the logic a reset that changes only at a clock edge. The first plain flop takes the
// metastability of an assertion that lands inside its setup window.
module beq_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands the port straight to the held reset, so that the tester controls reset during scan.
  logic cleared;
  logic held1;
  logic held2;

  assign cleared = test_mode ? rst_n : stage2;

  // Held reset
  always_ff @(posedge clk) begin
    held1 <= cleared;
    held2 <= held1;
  end

  assign rst_n_sync = held2;

endmodule
