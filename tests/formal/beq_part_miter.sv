// Miter of beq_part and one mutant of it, both driven by the same legal partition inputs
module beq_part_miter (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [2:0]  part_id,
  input  logic        vec_valid,
  input  logic        vec_first,
  input  logic        vec_swap,
  input  logic [3:0]  vec_tag,
  input  logic [63:0] vec_data,
  input  logic [7:0]  vec_flag,
  input  logic        wr_valid,
  input  logic [15:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [63:0] read_word [2][2]
);

  logic        original_res_valid;
  logic [23:0] original_res_data;
  logic [7:0]  original_scan_out;
  logic        mutant_res_valid;
  logic [23:0] mutant_res_data;
  logic [7:0]  mutant_scan_out;

  beq_part original (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .part_id   (part_id),
    .vec_valid (vec_valid),
    .vec_first (vec_first),
    .vec_swap  (vec_swap),
    .vec_tag   (vec_tag),
    .vec_data  (vec_data),
    .vec_flag  (vec_flag),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .res_valid (original_res_valid),
    .res_data  (original_res_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (original_scan_out)
  );

  beq_part_mutant mutant (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .part_id   (part_id),
    .vec_valid (vec_valid),
    .vec_first (vec_first),
    .vec_swap  (vec_swap),
    .vec_tag   (vec_tag),
    .vec_data  (vec_data),
    .vec_flag  (vec_flag),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .res_valid (mutant_res_valid),
    .res_data  (mutant_res_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (mutant_scan_out)
  );

  // Bank reads
  // A read returns any word, and both copies get the same one. This stands for every content of the banks, which
  // the two copies share because they write alike (checked below).
  assign original.user_banks[0].bank[0].weight_bank.ram.read_word = read_word[0][0];
  assign original.user_banks[0].bank[1].weight_bank.ram.read_word = read_word[0][1];
  assign original.user_banks[1].bank[0].weight_bank.ram.read_word = read_word[1][0];
  assign original.user_banks[1].bank[1].weight_bank.ram.read_word = read_word[1][1];
  assign mutant.user_banks[0].bank[0].weight_bank.ram.read_word = read_word[0][0];
  assign mutant.user_banks[0].bank[1].weight_bank.ram.read_word = read_word[0][1];
  assign mutant.user_banks[1].bank[0].weight_bank.ram.read_word = read_word[1][0];
  assign mutant.user_banks[1].bank[1].weight_bank.ram.read_word = read_word[1][1];

  logic       started = 1'b0;
  logic [2:0] strap;
  logic       in_replay = 1'b0;
  logic       replay_cut;
  logic [3:0] replay_beat;
  logic [3:0] replay_tag;
  logic       continuing;
  logic       idle;
  logic       threshold_write;

  // Replay monitor
  // A replay is 16 consecutive valid beats with vec_first on the first and the tag held. A core reset may stop it
  // at any cycle while the reset is high, and the replay may also go on into the reset, which the spine never does
  // but which is the only way to reach the mutated term. Once the reset falls, beats come only as a new beat 0.
  assign continuing = in_replay & (~replay_cut | core_rst);
  assign idle = ~continuing & ~vec_valid;
  assign threshold_write = wr_valid & (wr_addr[11:10] == 2'd2) & (wr_addr[7:0] == 8'h01);

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    strap <= part_id;
    if (vec_valid && vec_first) begin
      in_replay <= 1'b1;
      replay_cut <= core_rst;
      replay_beat <= 4'd1;
      replay_tag <= vec_tag;
    end else if (continuing && vec_valid) begin
      in_replay <= (replay_beat != 4'd15);
      replay_cut <= replay_cut | core_rst;
      replay_beat <= replay_beat + 4'd1;
    end else begin
      in_replay <= 1'b0;
    end
  end

  // Legal partition inputs
  always_comb begin
    if (!started)
      assume (core_rst);
    else
      assume (part_id == strap);
    if (vec_first)
      assume (vec_valid);
    if (continuing && !core_rst)
      assume (vec_valid);
    if (vec_valid && continuing)
      assume (!vec_first && vec_tag == replay_tag);
    if (vec_valid && !continuing)
      assume (vec_first);
    if (vec_swap || threshold_write)
      assume ((vec_valid && vec_first) || idle);
  end

  // Output difference
  always_comb begin
    if (started) begin
      assert (original_res_valid == mutant_res_valid);
      assert (original_scan_out == mutant_scan_out);
    end
  end

  // Bank ports
  // Both copies must write alike, and read one address when both read, for the shared read word to stand for
  // banks of equal content.
  for (genvar u = 0; u < 2; u++) begin : user
    for (genvar b = 0; b < 2; b++) begin : bank
      logic original_write;
      logic mutant_write;
      logic both_read;

      assign original_write = original.user_banks[u].bank[b].weight_bank.ce & original.user_banks[u].bank[b].weight_bank.we;
      assign mutant_write = mutant.user_banks[u].bank[b].weight_bank.ce & mutant.user_banks[u].bank[b].weight_bank.we;
      assign both_read = original.user_banks[u].bank[b].weight_bank.ce & ~original.user_banks[u].bank[b].weight_bank.we
        & mutant.user_banks[u].bank[b].weight_bank.ce & ~mutant.user_banks[u].bank[b].weight_bank.we;

      always_comb begin
        assert (original_write == mutant_write);
        if (original_write) begin
          assert (original.user_banks[u].bank[b].weight_bank.addr == mutant.user_banks[u].bank[b].weight_bank.addr);
          assert (original.user_banks[u].bank[b].weight_bank.wdata == mutant.user_banks[u].bank[b].weight_bank.wdata);
        end
        if (both_read)
          assert (original.user_banks[u].bank[b].weight_bank.addr == mutant.user_banks[u].bank[b].weight_bank.addr);
      end
    end
  end

  // Datapath captures
  // We compare what each datapath stage takes in while it holds a valid beat or a turn, and not the sums and
  // products behind it, because no solver here matches the two copies of that arithmetic in minutes. The
  // accumulators add a column sum only under stage_valid[4], and an estimate leaves two cycles after its turn, so
  // both follow from the values compared here.
`define SAME(name) (original.name == mutant.name)

  logic [1:0] turn_history;
  logic       original_turn;
  logic       last_pending;

  assign original_turn = original.acc_done | original.odd_turn;
  assign last_pending = |(original.stage_valid & original.stage_last) | original.acc_done;

  always_ff @(posedge core_clk) begin
    turn_history <= {turn_history[0], original_turn};
  end

  for (genvar u = 0; u < 2; u++) begin : user_capture
    always_comb begin
      if (original.stage_valid[1])
        assert (`SAME(user_weights[u]));
      assert (`SAME(staged_low[u]));
      assert (`SAME(scale_copy[u][0]));
      assert (`SAME(scale_copy[u][1]));
    end

    for (genvar j = 0; j < 4; j++) begin : column
      for (genvar x = 0; x < 2; x++) begin : weight_part
        for (genvar y = 0; y < 2; y++) begin : beam_part
          always_comb begin
            assert (`SAME(user[u].datapath.column[j].weight_part[x].beam_part[y].multiply.weight_q));
            assert (`SAME(user[u].datapath.column[j].weight_part[x].beam_part[y].multiply.beam_q));
            if (original.stage_valid[1])
              assert (`SAME(user[u].datapath.column[j].weight_part[x].beam_part[y].multiply.mute));
            if (original.stage_valid[2])
              assert (`SAME(user[u].datapath.column[j].weight_part[x].beam_part[y].multiply.mute_q));
          end
        end
      end
    end
  end

  // Control registers and row-scale turns
  always_comb begin
    assert (`SAME(rst_q));
    assert (`SAME(part_id_q));
    assert (`SAME(vec_valid_q));
    assert (`SAME(vec_first_q));
    assert (`SAME(vec_swap_q));
    assert (`SAME(vec_tag_q));
    assert (`SAME(vec_data_q));
    assert (`SAME(vec_flag_q));
    assert (`SAME(wr_valid_q));
    assert (`SAME(wr_part_q));
    assert (`SAME(wr_odd_q));
    assert (`SAME(wr_space_q));
    assert (`SAME(wr_index_q));
    assert (`SAME(wr_data_q));
    assert (`SAME(beat_count));
    assert (`SAME(bank_sel));
    assert (`SAME(weight_threshold));
    assert (`SAME(threshold_less_one));
    assert (`SAME(beam_data_s1));
    assert (`SAME(beam_below_s1));
    assert (`SAME(stage_valid));
    assert (`SAME(stage_first));
    assert (`SAME(stage_last));
    assert (`SAME(acc_done));
    assert (`SAME(odd_turn));
    assert (`SAME(carry_save_valid));
    assert (`SAME(product_valid));
    if (last_pending) begin
      assert (`SAME(factor_even));
      assert (`SAME(factor_odd_hold));
    end
    if (original_turn) begin
      assert (`SAME(factor_even));
      assert (`SAME(factor_odd));
    end
    if (original.carry_save_valid)
      assert (turn_history[0]);
    if (started && original.product_valid)
      assert (turn_history[1]);
  end

endmodule
