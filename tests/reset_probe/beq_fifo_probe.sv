// Reset probe: pushes, pops and pointers of the config FIFOs move only at an edge of their own clock
module beq_fifo_probe;
  timeunit 1ps;
  timeprecision 1ps;

  beq_slice_tb tb ();

  longint changes;
  longint misplaced;

  // Edge times
  // A push or take on the config side follows cfg_in_valid or cfg_rsp_ready at once, and the bench drives those
  // 100 or 110 ps after a config edge, so those two phases count as edges there.
  function automatic bit at_config_edge(bit follows_inputs);
    longint phase;
    if ($time < tb.CFG_FIRST_EDGE)
      return 0;
    phase = ($time - tb.CFG_FIRST_EDGE) % tb.CFG_PERIOD;
    return phase == 0 || (follows_inputs && (phase == tb.DRIVE_DELAY || phase == tb.DRIVE_DELAY + 10));
  endfunction

  function automatic bit at_core_edge();
    longint first;
    first = longint'(tb.core_period - tb.core_period / 2);
    return tb.core_period > 0 && $time >= first && ($time - first) % tb.core_period == 0;
  endfunction

  function automatic void note(string name, bit at_edge);
    if ($time == 0)
      return;
    changes++;
    if (!at_edge) begin
      misplaced++;
      if (misplaced <= 20)
        $display("PROBE %s changed at %0t ps, between edges of its clock", name, $time);
    end
  endfunction

  // Packet FIFO, written on cfg_clk and read on core_clk
  always @(tb.dut.u_packet_fifo.push) note("u_packet_fifo.push", at_config_edge(1));
  always @(tb.dut.u_packet_fifo.wr_bin) note("u_packet_fifo.wr_bin", at_config_edge(0));
  always @(tb.dut.u_packet_fifo.take) note("u_packet_fifo.take", at_core_edge());
  always @(tb.dut.u_packet_fifo.load) note("u_packet_fifo.load", at_core_edge());
  always @(tb.dut.u_packet_fifo.rd_bin) note("u_packet_fifo.rd_bin", at_core_edge());

  // Response FIFO, written on core_clk and read on cfg_clk
  always @(tb.dut.u_response_fifo.push) note("u_response_fifo.push", at_core_edge());
  always @(tb.dut.u_response_fifo.wr_bin) note("u_response_fifo.wr_bin", at_core_edge());
  always @(tb.dut.u_response_fifo.take) note("u_response_fifo.take", at_config_edge(1));
  always @(tb.dut.u_response_fifo.load) note("u_response_fifo.load", at_config_edge(1));
  always @(tb.dut.u_response_fifo.rd_bin) note("u_response_fifo.rd_bin", at_config_edge(0));

  // Verdict
  final begin
    $display("PROBE %0d changes, %0d between edges", changes, misplaced);
    if (changes == 0)
      $display("PROBE FAIL no change seen");
    else if (misplaced != 0)
      $display("PROBE FAIL changes between edges");
    else
      $display("PROBE PASS");
  end

endmodule
