// Top level of the equalizer slice. The ingress keeps each vector in a ring and finds its largest magnitude, the
// replay sends it to the eight partitions at a fixed offset with its beam flags, and the egress returns the sixteen
// estimates in user order. Config packets cross from the config clock through a FIFO into the decoder, which drives
// the partitions' write bus, and status responses cross back through a second FIFO.
module beq_slice (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        beam_valid,
  input  logic        beam_start,
  input  logic [3:0]  beam_tag,
  input  logic [63:0] beam_data,

  output logic        est_valid,
  output logic [3:0]  est_user,
  output logic [3:0]  est_tag,
  output logic [23:0] est_data,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 55:40 of a packet are ignored, so the crossing does not carry them.
  input  logic [63:0] cfg_in_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chain 8 holds only config-domain flops, which the flow stitches in.
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  localparam int PARTS = 8;

  logic core_run;
  logic core_run_cfg;
  logic cfg_run;
  logic cfg_run_core;

  // Reset synchronizers
  beq_rst_sync u_core_rst_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_run)
  );

  beq_rst_sync u_core_rst_cfg (
    .clk        (cfg_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_run_cfg)
  );

  beq_rst_sync u_cfg_rst_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_run)
  );

  beq_rst_sync u_cfg_rst_core (
    .clk        (core_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_run_core)
  );

  logic rst_q;
  logic core_enable;

  // Core reset
  // The synchronizer's held output changes only at an edge, so it gates beats and pops directly.
  assign rst_q = ~core_run;
  assign core_enable = core_run;

  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        tag_write;
  logic [3:0]  tag_value;
  logic        vector_done;
  logic        vector_short;
  logic        beat_stray;
  logic [4:0]  vector_base;
  logic [4:0]  read_slot;
  logic [63:0] read_data;

  // Ingress
  beq_ingress u_ingress (
    .clk          (core_clk),
    .rst          (rst_q),
    .take_enable  (core_enable),
    .scan_en      (scan_en),
    .beam_valid   (beam_valid),
    .beam_start   (beam_start),
    .beam_tag     (beam_tag),
    .beam_data    (beam_data),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_data    (beat_data),
    .tag_write    (tag_write),
    .tag_value    (tag_value),
    .vector_done  (vector_done),
    .vector_short (vector_short),
    .beat_stray   (beat_stray),
    .vector_base  (vector_base),
    .read_slot    (read_slot),
    .read_data    (read_data)
  );

  logic [7:0] maximum;

  beq_beam_max u_beam_max (
    .clk        (core_clk),
    .rst        (rst_q),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .maximum    (maximum)
  );

  logic       replay_advance;
  logic       egress_advance;
  logic [3:0] replay_tag;
  logic [3:0] egress_tag;

  beq_tag_queue u_tag_queue (
    .clk            (core_clk),
    .rst            (rst_q),
    .write_enable   (tag_write),
    .write_tag      (tag_value),
    .write_advance  (vector_done),
    .replay_advance (replay_advance),
    .egress_advance (egress_advance),
    .replay_tag     (replay_tag),
    .egress_tag     (egress_tag)
  );

  logic [7:0]  fraction;
  logic        boundary;
  logic        swap_launch;
  logic        vec_valid;
  logic        vec_first;
  logic        vec_swap;
  logic [3:0]  vec_tag;
  logic [63:0] vec_data;
  logic [7:0]  vec_flag;

  // Replay
  beq_replay u_replay (
    .clk         (core_clk),
    .rst         (rst_q),
    .vector_done (vector_done),
    .vector_base (vector_base),
    .maximum     (maximum),
    .fraction    (fraction),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .replay_tag  (replay_tag),
    .tag_advance (replay_advance),
    .boundary    (boundary),
    .swap_launch (swap_launch),
    .vec_valid   (vec_valid),
    .vec_first   (vec_first),
    .vec_swap    (vec_swap),
    .vec_tag     (vec_tag),
    .vec_data    (vec_data),
    .vec_flag    (vec_flag)
  );

  logic        packet_offer;
  logic        packet_valid;
  logic        packet_ready;
  logic [47:0] packet;
  logic        packet_in_ready;
  logic        response_valid;
  logic        response_ready;
  logic [31:0] response;
  logic [31:0] response_out;

  // Config crossing
  beq_cfg_fifo #(
    .WIDTH (48),
    .DEPTH (8)
  ) u_packet_fifo (
    .scan_en  (scan_en),
    .wr_clk   (cfg_clk),
    .wr_rst   (~cfg_run),
    .wr_valid (packet_offer),
    .wr_ready (packet_in_ready),
    .wr_data  ({cfg_in_data[63:56], cfg_in_data[39:0]}),
    .rd_clk   (core_clk),
    .rd_rst   (~cfg_run_core),
    .rd_valid (packet_valid),
    .rd_ready (packet_ready),
    .rd_data  (packet)
  );

  beq_cfg_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_response_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst   (~cfg_run_core),
    .wr_valid (response_valid),
    .wr_ready (response_ready),
    .wr_data  (response),
    .rd_clk   (cfg_clk),
    .rd_rst   (~cfg_run),
    .rd_valid (cfg_rsp_valid),
    .rd_ready (cfg_rsp_ready),
    .rd_data  (response_out)
  );

  // Config link handshake
  // A core reset also closes the packet port, because the decoder behind it stops executing. The push is gated
  // like the ready, so that no packet enters the FIFO without a handshake.
  assign packet_offer = cfg_in_valid & core_run_cfg;
  assign cfg_in_ready = packet_in_ready & core_run_cfg;
  assign cfg_rsp_data = response_out & {32{cfg_rsp_valid}};

  logic        wr_valid;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;

  // Decoder
  beq_decoder u_decoder (
    .clk            (core_clk),
    .rst            (rst_q),
    .run            (core_enable),
    .packet_valid   (packet_valid),
    .packet_ready   (packet_ready),
    .packet         (packet),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response       (response),
    .vector_done    (vector_done),
    .vector_short   (vector_short),
    .beat_stray     (beat_stray),
    .boundary       (boundary),
    .swap_launch    (swap_launch),
    .fraction       (fraction),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  logic                   part_rst;
  logic                   part_vec_valid;
  logic                   part_vec_first;
  logic                   part_vec_swap;
  logic [3:0]             part_vec_tag;
  logic [63:0]            part_vec_data;
  logic [7:0]             part_vec_flag;
  logic                   part_wr_valid;
  logic [15:0]            part_wr_addr;
  logic [31:0]            part_wr_data;
  logic [PARTS-1:0]       res_valid;
  logic [PARTS-1:0][23:0] res_data;
  logic [PARTS-1:0]       ret_valid;
  logic [PARTS-1:0][23:0] ret_data;

  // Spine
  beq_spine #(
    .PARTS (PARTS)
  ) u_spine (
    .clk            (core_clk),
    .rst            (rst_q),
    .vec_valid      (vec_valid),
    .vec_first      (vec_first),
    .vec_swap       (vec_swap),
    .vec_tag        (vec_tag),
    .vec_data       (vec_data),
    .vec_flag       (vec_flag),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .part_rst       (part_rst),
    .part_vec_valid (part_vec_valid),
    .part_vec_first (part_vec_first),
    .part_vec_swap  (part_vec_swap),
    .part_vec_tag   (part_vec_tag),
    .part_vec_data  (part_vec_data),
    .part_vec_flag  (part_vec_flag),
    .part_wr_valid  (part_wr_valid),
    .part_wr_addr   (part_wr_addr),
    .part_wr_data   (part_wr_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data)
  );

  logic [7:0] part_scan [PARTS+1];

  // Partitions
  // Chain k runs through chain k of every partition in order, and the flow adds the top's own flops later.
  assign part_scan[0] = scan_in[7:0];

  for (genvar i = 0; i < PARTS; i++) begin : g_part
    beq_part u_part (
      .core_clk  (core_clk),
      .core_rst  (part_rst),
      .part_id   (3'(i)),
      .vec_valid (part_vec_valid),
      .vec_first (part_vec_first),
      .vec_swap  (part_vec_swap),
      .vec_tag   (part_vec_tag),
      .vec_data  (part_vec_data),
      .vec_flag  (part_vec_flag),
      .wr_valid  (part_wr_valid),
      .wr_addr   (part_wr_addr),
      .wr_data   (part_wr_data),
      .res_valid (res_valid[i]),
      .res_data  (res_data[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (part_scan[i]),
      .scan_out  (part_scan[i+1])
    );
  end

  assign scan_out = {1'b0, part_scan[PARTS]};

  // Egress
  beq_egress #(
    .PARTS (PARTS)
  ) u_egress (
    .clk         (core_clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .egress_tag  (egress_tag),
    .tag_advance (egress_advance),
    .est_valid   (est_valid),
    .est_user    (est_user),
    .est_tag     (est_tag),
    .est_data    (est_data)
  );

endmodule
