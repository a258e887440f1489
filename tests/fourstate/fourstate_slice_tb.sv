// Four-state reset check of beq_slice: no control output is unknown after reset
`timescale 1ps/100fs

module fourstate_slice_tb;

  localparam real CORE_PERIOD = 943.0;
  localparam real CFG_PERIOD = 2000.0;
  localparam int  RESET_CFG_CYCLES = 4;
  localparam int  CHECK_FROM = 1;
  localparam int  CORE_CYCLES = 120;
  localparam int  CFG_CYCLES = 60;
  localparam int  REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        beam_valid = 1'b0;
  logic        beam_start = 1'b0;
  logic [3:0]  beam_tag = '0;
  logic [63:0] beam_data = '0;
  logic        est_valid;
  logic [3:0]  est_user;
  logic [3:0]  est_tag;
  logic [23:0] est_data;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b1;
  logic [31:0] cfg_rsp_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  beq_slice dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .beam_valid    (beam_valid),
    .beam_start    (beam_start),
    .beam_tag      (beam_tag),
    .beam_data     (beam_data),
    .est_valid     (est_valid),
    .est_user      (est_user),
    .est_tag       (est_tag),
    .est_data      (est_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  int errors = 0;
  int core_checked = 0;
  int cfg_checked = 0;

  task automatic report(input string clock_name, input int edge_number, input string signal_name,
                        input logic [63:0] value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FOURSTATE ERROR beq_slice %s edge %0d after release (%.1f ps): %s = %h", clock_name, edge_number,
               $realtime, signal_name, value);
  endtask

  // Core outputs
  // Each value is read half a period after the edge that launched it, away from every edge in both RTL and
  // netlist runs.
  task automatic check_core(input int edge_number);
    core_checked++;
    if ($isunknown(est_valid))
      report("core_clk", edge_number, "est_valid", 64'(est_valid));
    if ($isunknown(est_user))
      report("core_clk", edge_number, "est_user", 64'(est_user));
    if ($isunknown(est_tag))
      report("core_clk", edge_number, "est_tag", 64'(est_tag));
    if ($isunknown(est_data))
      report("core_clk", edge_number, "est_data", 64'(est_data));
    if (est_valid === 1'b0 && (est_user !== '0 || est_tag !== '0 || est_data !== '0))
      report("core_clk", edge_number, "est_user/est_tag/est_data not zero while est_valid low",
             64'({est_user, est_tag, est_data}));
  endtask

  // Config outputs
  task automatic check_cfg(input int edge_number);
    cfg_checked++;
    if ($isunknown(cfg_in_ready))
      report("cfg_clk", edge_number, "cfg_in_ready", 64'(cfg_in_ready));
    if ($isunknown(cfg_rsp_valid))
      report("cfg_clk", edge_number, "cfg_rsp_valid", 64'(cfg_rsp_valid));
    if ($isunknown(cfg_rsp_data))
      report("cfg_clk", edge_number, "cfg_rsp_data", 64'(cfg_rsp_data));
    if (cfg_rsp_valid === 1'b0 && cfg_rsp_data !== '0)
      report("cfg_clk", edge_number, "cfg_rsp_data not zero while cfg_rsp_valid low", 64'(cfg_rsp_data));
  endtask

  // Reset, release and idle cycles
  // Both resets are held for exactly the specification's minimum of four cfg_clk cycles with both clocks
  // running, and rise together halfway between cfg_clk edges.
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD / 2.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("FOURSTATE beq_slice reset released at %.1f ps", $realtime);

    fork
      for (int n = 1; n <= CORE_CYCLES; n++) begin
        @(posedge core_clk);
        #(CORE_PERIOD / 2.0);
        if (n >= CHECK_FROM)
          check_core(n);
      end
      for (int n = 1; n <= CFG_CYCLES; n++) begin
        @(posedge cfg_clk);
        #(CFG_PERIOD / 2.0);
        if (n >= CHECK_FROM)
          check_cfg(n);
      end
    join

    if (errors == 0 && core_checked > 0 && cfg_checked > 0) begin
      $display("FOURSTATE PASS beq_slice: est_*, cfg_in_ready and cfg_rsp_* known at %0d core_clk and %0d cfg_clk edges from edge %0d after release",
               core_checked, cfg_checked, CHECK_FROM);
      $finish;
    end
    $display("FOURSTATE FAIL beq_slice: %0d unknown or nonzero output samples", errors);
    $fatal(1, "four-state check failed");
  end

  // Watchdog
  initial begin
    #(200.0 * CFG_PERIOD);
    $display("FOURSTATE FAIL beq_slice: watchdog expired");
    $fatal(1, "four-state check timed out");
  end

endmodule
