// Self-checking top-level testbench of the slice, one test per +test= run
module beq_slice_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import beq_model_pkg::*;

  localparam int CFG_PERIOD = 2000;
  localparam int CFG_FIRST_EDGE = 1373;
  localparam int DRIVE_DELAY = 100;
  localparam longint FOREVER = 64'h7fff_ffff_ffff;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic beam_valid;
  logic beam_start;
  logic [3:0] beam_tag;
  logic [63:0] beam_data;
  logic est_valid;
  logic [3:0] est_user;
  logic [3:0] est_tag;
  logic [23:0] est_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic cfg_rsp_valid;
  logic cfg_rsp_ready;
  logic [31:0] cfg_rsp_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  beq_slice dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .beam_valid(beam_valid),
    .beam_start(beam_start),
    .beam_tag(beam_tag),
    .beam_data(beam_data),
    .est_valid(est_valid),
    .est_user(est_user),
    .est_tag(est_tag),
    .est_data(est_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  slice_model model;

  string test_name;
  string then_name;
  bit failed;
  int core_period;
  longint core_edge;
  longint cfg_edge;

  // Judging and timing windows
  bit est_judge;
  bit cfg_judge;
  longint est_grace_until;
  longint ready_low_from;
  longint ready_low_until;
  longint ready_hold_edge;
  bit ready_at_fall;
  bit taken_first_edge;
  longint release_cfg_edge;
  bit release_exact;
  string release_name;
  longint cfg_fall_edge;
  string timing_fault;
  bit response_must_stay;

  // Drivers
  beam_list beam_queue;
  packet_list packet_queue;
  bit presenting;
  int cfg_gap_percent;
  int rsp_ready_mode;
  bit hold_packets;
  packet_list held;
  longint packets_taken;
  longint stall_edges;

  // Ingress model
  int since_release;
  bit vector_open;
  int open_count;
  logic [3:0] open_tag;
  logic [63:0] open_beats [BEATS];
  longint open_start_edge;
  longint previous_last_edge;
  int counter_value [4];
  int counter_history [4][256];

  // Estimate checking
  vector_record pending [$];
  longint vectors_checked;
  longint estimates_seen;
  longint vectors_ambiguous;
  longint vectors_in_window;

  // Response checking
  bit response_waiting;
  logic [31:0] response_waiting_data;
  longint responses_checked;

  // Case files
  bit file_mode;
  int file_index;
  int file_expected_count;
  logic [31:0] case_sizes [0:2];
  logic [63:0] case_packets [0:8191];
  logic [71:0] case_beats [0:16383];
  logic [31:0] case_expected [0:8191];

  // Figures of the workload
  longint stream_first_ps = -1;
  longint stream_last_ps = -1;
  longint first_estimate_edges [$];
  bit back_to_back_flags [$];
  longint latency_values [$];

  // Beam-threshold and status-read pairs of the reset_phase run
  typedef struct {
    logic [7:0] value;
    int fraction_index;
    bit lost_ok;
  } pair_read;

  bit pair_mode;
  bit pair_feed;
  int pair_next;
  logic [7:0] pair_fraction;
  int fractions_taken;
  bit fraction_last;
  int fractions_at_core_reset;
  int zero_budget;
  pair_read pair_reads [$];
  longint pairs_matched;
  longint pairs_lost;

  // Traffic generator
  bit traffic_on;
  logic [3:0] traffic_tags [$];
  int traffic_style;
  int traffic_next;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (core edge %0d, time %0t ps)", test_name, message, core_edge, $time);
    failed = 1;
    $finish;
  endfunction

  // Window faults are reported at the end of the run, so that the checks after them still run
  function automatic void note_timing_fault(string message);
    if (timing_fault == "")
      timing_fault = message;
    $display("timing fault: %s (config edge %0d)", message, cfg_edge);
  endfunction

  // Clocks
  initial begin
    real period_ns;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    core_period = int'(period_ns * 1000.0);
    forever begin
      #(core_period - core_period / 2);
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2);
      cfg_clk = 0;
      #(CFG_PERIOD / 2);
    end
  end

  // Watchdog
  initial begin
    #(30_000_000);
    fail("watchdog: the run did not finish");
  end

  // Beam driver
  always @(posedge core_clk) begin
    beam_entry entry;
    #(DRIVE_DELAY);
    entry = stimulus::idle();
    if (beam_queue.size() > 0) begin
      entry = beam_queue[0];
      beam_queue.delete(0);
    end
    if (entry.valid) begin
      if (stream_first_ps < 0)
        stream_first_ps = $time;
      stream_last_ps = $time;
    end
    beam_valid = entry.valid;
    beam_start = entry.start;
    beam_tag = entry.tag;
    beam_data = entry.data;
  end

  // Config drivers
  always @(posedge cfg_clk) begin
    #(DRIVE_DELAY);
    if (!presenting && packet_queue.size() > 0 && int'($urandom_range(99)) >= cfg_gap_percent)
      presenting = 1;
    if (presenting) begin
      cfg_in_valid = 1;
      cfg_in_data = packet_queue[0];
    end else begin
      cfg_in_valid = 0;
      cfg_in_data = {$urandom, $urandom};
    end
    case (rsp_ready_mode)
      0: cfg_rsp_ready = 0;
      1: cfg_rsp_ready = 1;
      default: cfg_rsp_ready = 1'($urandom);
    endcase
  end

  // Core edge: ingress model and estimate check
  always @(posedge core_clk) begin
    core_edge++;
    ingress_edge();
    estimate_edge();
    for (int c = 1; c < 4; c++)
      counter_history[c][core_edge % 256] = counter_value[c];
  end

  function automatic void ingress_edge();
    bit take;
    vector_record v;
    if (!core_rst_n) begin
      since_release = 0;
      vector_open = 0;
      for (int c = 1; c < 4; c++)
        counter_value[c] = 0;
      return;
    end
    if (since_release < 1000)
      since_release++;
    take = since_release >= 5;
    if (!take || !beam_valid)
      return;
    if (beam_start) begin
      if (vector_open)
        counter_value[REG_SHORT] = (counter_value[REG_SHORT] + 1) & 16'hffff;
      vector_open = 1;
      open_count = 0;
      open_tag = beam_tag;
      open_start_edge = core_edge;
    end else if (!vector_open) begin
      counter_value[REG_STRAY] = (counter_value[REG_STRAY] + 1) & 16'hffff;
      return;
    end
    open_beats[open_count] = beam_data;
    open_count++;
    if (open_count == BEATS) begin
      vector_open = 0;
      counter_value[REG_VECTORS] = (counter_value[REG_VECTORS] + 1) & 16'hffff;
      v = new();
      v.tag = open_tag;
      for (int k = 0; k < BEATS; k++)
        v.beat[k] = open_beats[k];
      v.start_edge = open_start_edge;
      v.last_edge = core_edge;
      v.back_to_back = open_start_edge == previous_last_edge + 1;
      previous_last_edge = core_edge;
      pending.push_back(v);
    end
  endfunction

  function automatic void estimate_edge();
    vector_record v;
    int index;
    int low;
    int high;
    int kept [$];
    logic [23:0] result [USERS];
    bit all_known;
    logic [31:0] line;
    if (!est_judge || core_edge <= est_grace_until)
      return;
    if (pending.size() > 0 && core_edge >= pending[0].last_edge + LATENCY + 1) begin
      v = pending[0];
      index = int'(core_edge - (v.last_edge + LATENCY + 1));
      if (index == 0) begin
        model.candidate_range(v.last_edge, low, high);
        v.candidate.delete();
        for (int e = low; e <= high; e++)
          v.candidate.push_back(e);
        if (v.candidate.size() > 8)
          fail($sformatf("bench: %0d candidate epochs for one vector", v.candidate.size()));
        for (int c = 0; c < v.candidate.size(); c++) begin
          model.estimate(model.epochs[v.candidate[c]], v.tag, v.beat, result, all_known);
            if (!all_known)
            fail($sformatf("bench: vector with tag %0d reads weights never written", v.tag));
          for (int u = 0; u < USERS; u++)
            v.expected[c][u] = result[u];
        end
        if (v.candidate.size() > 1)
          vectors_in_window++;
        first_estimate_edges.push_back(core_edge);
        back_to_back_flags.push_back(v.back_to_back);
        latency_values.push_back(core_edge - v.last_edge - 1);
      end
      if (!est_valid)
        fail($sformatf("est_valid low where user %0d of the vector with tag %0d whose sixteenth beat was sampled at edge %0d is due",
                       index, v.tag, v.last_edge));
      if (est_user != 4'(index) || est_tag != v.tag)
        fail($sformatf("estimate of the vector whose sixteenth beat was sampled at edge %0d: expected user %0d tag %0d, seen user %0d tag %0d",
                       v.last_edge, index, v.tag, est_user, est_tag));
      kept.delete();
      for (int c = 0; c < v.candidate.size(); c++) begin
        if (v.expected[c][index] == est_data)
          kept.push_back(c);
      end
      if (kept.size() == 0) begin
        string choices;
        choices = "";
        for (int c = 0; c < v.candidate.size(); c++)
          choices = {choices, $sformatf(" %06h (after %s)", v.expected[c][index], model.epochs[v.candidate[c]].cause)};
        choices = {choices, other_tag_match(v, index)};
        fail($sformatf("est_data of user %0d, tag %0d, sixteenth beat at edge %0d: seen %06h (I %0d Q %0d), expected%s",
                       index, v.tag, v.last_edge, est_data, $signed(est_data[11:0]), $signed(est_data[23:12]), choices));
        return;
      end
      begin
        int narrowed [$];
        logic [23:0] narrowed_expected [8][USERS];
        foreach (kept[i]) begin
          narrowed.push_back(v.candidate[kept[i]]);
          for (int u = 0; u < USERS; u++)
            narrowed_expected[i][u] = v.expected[kept[i]][u];
        end
        v.candidate = narrowed;
        v.expected = narrowed_expected;
      end
      if (file_mode) begin
        if (file_index >= file_expected_count)
          fail("more estimates than expected.hex holds");
        line = case_expected[file_index];
        if (line != {est_user, est_tag, est_data})
          fail($sformatf("estimate %0d differs from expected.hex: expected user %0d tag %0d data %06h, seen user %0d tag %0d data %06h",
                         file_index, line[31:28], line[27:24], line[23:0], est_user, est_tag, est_data));
        file_index++;
      end
      estimates_seen++;
      if (index == USERS - 1) begin
        if (v.candidate.size() > 1)
          vectors_ambiguous++;
        model.committed = v.candidate[0];
        vectors_checked++;
        void'(pending.pop_front());
      end
    end else begin
      if (est_valid || est_user != 0 || est_tag != 0 || est_data != 0)
        fail($sformatf("estimate port not idle where no estimate is due: valid %0d user %0d tag %0d data %06h",
                       est_valid, est_user, est_tag, est_data));
    end
  endfunction

  // Names a bundle whose weights would give the estimate seen, to tell a tag fault from a data fault
  function automatic string other_tag_match(vector_record v, int user);
    epoch e;
    bit all_known;
    int beam_threshold;
    int largest;
    e = model.epochs[v.candidate[0]];
    largest = 0;
    foreach (v.beat[k])
      for (int i = 0; i < 8; i++)
        if (magnitude(v.beat[k][8*i +: 8]) > largest)
          largest = magnitude(v.beat[k][8*i +: 8]);
    beam_threshold = (largest * e.fraction) >> 8;
    for (int t = 0; t < 16; t++) begin
      all_known = 1;
      if (4'(t) != v.tag && model.user_estimate(e, user, 4'(t), v.beat, beam_threshold, all_known) == est_data && all_known)
        return $sformatf("; the value seen matches the weights of bundle %0d", t);
    end
    return "";
  endfunction

  // Config edge: takes, ready windows and responses
  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (cfg_judge) begin
      if (cfg_edge >= ready_low_from && cfg_edge <= ready_low_until && cfg_in_ready)
        note_timing_fault($sformatf("cfg_in_ready high at config edge %0d, inside a reset window from edge %0d to %0d",
                                    cfg_edge, ready_low_from, ready_low_until));

      // Without a packet taken at edge 1 the FIFO cannot have filled, so only the reset can lower the ready there
      if (cfg_edge == ready_hold_edge - 1)
        taken_first_edge = cfg_in_valid && cfg_in_ready;
      if (cfg_edge == ready_hold_edge && ready_at_fall && !taken_first_edge && !cfg_in_ready)
        note_timing_fault("cfg_in_ready fell at the first config edge after a reset port fell, before the second");

      if (release_cfg_edge >= 0 && cfg_in_valid && cfg_in_ready) begin
        $display("packet offered since the release of %s taken at config edge %0d after it", release_name,
                 cfg_edge - release_cfg_edge);
        if (cfg_edge - release_cfg_edge < 5 || (release_exact && cfg_edge - release_cfg_edge != 5))
          note_timing_fault($sformatf("packet offered from the first config cycle after the release of %s taken at edge %0d after it, not the fifth",
                                      release_name, cfg_edge - release_cfg_edge));
        release_cfg_edge = -1;
      end
      response_edge();
    end
    if (cfg_in_valid && cfg_in_ready) begin
      if (!presenting || packet_queue.size() == 0 || packet_queue[0] != cfg_in_data)
        fail("bench: taken packet is not the one presented");
      take_packet(packet_queue.pop_front());
      presenting = 0;
      stall_edges = 0;
    end else if (cfg_in_valid) begin
      stall_edges++;
    end
  end

  function automatic void take_packet(logic [63:0] packet);
    pair_read r;
    packets_taken++;
    if (pair_mode) begin
      if (packet[63:60] == OP_BEAM_THRESHOLD) begin
        pair_fraction = packet[7:0];
        fractions_taken++;
        fraction_last = 1;
      end else begin
        r.value = pair_fraction;
        r.fraction_index = fractions_taken;
        r.lost_ok = cfg_fall_edge >= 0;
        pair_reads.push_back(r);
        fraction_last = 0;
      end
      return;
    end
    if (hold_packets)
      held.push_back(packet);
    else
      apply_packet(packet, core_edge);
  endfunction

  function automatic void apply_packet(logic [63:0] packet, longint take_edge);
    response_record r;
    longint lower_edge;
    r = model.apply(packet, take_edge);
    if (r != null && r.counter != 0) begin
      lower_edge = take_edge - COUNTER_SLACK;
      if (lower_edge < 0)
        lower_edge = 0;
      r.value = 32'(counter_history[r.counter][lower_edge % 256]);
    end
  endfunction

  function automatic void response_edge();
    response_record r;
    bit in_range;
    bit withdraw_ok;

    // A config reset withdraws the response at edge 2 or 3 after the port falls and loses every response behind it
    withdraw_ok = cfg_fall_edge >= 0 && cfg_edge >= cfg_fall_edge + 3;
    if (cfg_fall_edge >= 0 && cfg_edge >= cfg_fall_edge + 4) begin
      if (cfg_rsp_valid)
        note_timing_fault($sformatf("cfg_rsp_valid high at config edge %0d after cfg_rst_n fell", cfg_edge - cfg_fall_edge));
      model.responses.delete();
      response_waiting = 0;
    end

    if (!cfg_rsp_valid) begin
      if (cfg_rsp_data != 0)
        fail($sformatf("cfg_rsp_data %08h while cfg_rsp_valid is low", cfg_rsp_data));
      if ((response_waiting || response_must_stay) && !withdraw_ok)
        fail($sformatf("response withdrawn without a handshake%s", cfg_fall_edge >= 0 ?
                       $sformatf(" at config edge %0d after cfg_rst_n fell, before the second", cfg_edge - cfg_fall_edge - 1) : ""));
      response_waiting = 0;
      return;
    end
    if (response_waiting && cfg_rsp_data != response_waiting_data)
      fail($sformatf("presented response changed from %08h to %08h before the handshake",
                     response_waiting_data, cfg_rsp_data));

    if (pair_mode) begin
      if (cfg_rsp_ready) begin
        pair_response(cfg_rsp_data);
        responses_checked++;
        response_waiting = 0;
      end else begin
        response_waiting = 1;
        response_waiting_data = cfg_rsp_data;
      end
      return;
    end
    if (model.responses.size() == 0) begin
      fail($sformatf("response %08h with no status read outstanding", cfg_rsp_data));
      return;
    end
    r = model.responses[0];
    if (r.counter != 0)
      in_range = cfg_rsp_data[31:16] == 0 && int'(cfg_rsp_data) >= int'(r.value)
                 && int'(cfg_rsp_data) <= counter_value[r.counter];
    else
      in_range = cfg_rsp_data == r.value;
    if (!in_range) begin
      if (r.counter != 0)
        fail($sformatf("%s: read %08h, expected %0d to %0d", r.cause, cfg_rsp_data, r.value, counter_value[r.counter]));
      else
        fail($sformatf("%s: read %08h, expected %08h", r.cause, cfg_rsp_data, r.value));
    end
    if (cfg_rsp_ready) begin
      void'(model.responses.pop_front());
      responses_checked++;
      response_waiting = 0;
    end else begin
      response_waiting = 1;
      response_waiting_data = cfg_rsp_data;
    end
  endfunction

  // Each response answers the oldest read not known to be lost. It holds the fraction of the packet just before the
  // read, or 0 once per core reset for a pair that the reset split. Reads taken before a config reset may be lost.
  function automatic void pair_response(logic [31:0] value);
    pair_read r;
    while (pair_reads.size() > 0) begin
      r = pair_reads[0];
      void'(pair_reads.pop_front());
      if (value == 32'(r.value)) begin
        pairs_matched++;
        return;
      end
      if (value == 0 && r.fraction_index <= fractions_at_core_reset && zero_budget > 0) begin
        zero_budget--;
        pairs_matched++;
        return;
      end
      if (!r.lost_ok) begin
        fail($sformatf("status read after beam-threshold packet %0d returned %08h, expected %02h%s", r.fraction_index,
                       value, r.value, r.fraction_index <= fractions_at_core_reset ? " or 0 across a core reset" : ""));
        return;
      end
      pairs_lost++;
    end
    fail($sformatf("response %08h with no status read outstanding", value));
  endfunction

  // Stimulus tasks
  task automatic send(logic [63:0] value);
    packet_queue.push_back(value);
  endtask

  task automatic push_random_vector(logic [3:0] tag, int style);
    logic [63:0] beat [BEATS];
    stimulus::random_vector(style, beat);
    stimulus::vector(beam_queue, tag, beat);
  endtask

  task automatic push_idle(int cycles);
    repeat (cycles)
      beam_queue.push_back(stimulus::idle());
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_until_taken(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (packet_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("packets not taken after %0d core cycles (%0d left)", limit_cycles, packet_queue.size()));
    end
  endtask

  task automatic wait_packets();
    wait_until_taken();
    wait_core(2 * EXECUTE_EDGES);
  endtask

  task automatic wait_beams();
    int waited;
    waited = 0;
    while (beam_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000)
        fail("beam queue did not drain");
    end
  endtask

  task automatic wait_estimates();
    int waited;
    wait_beams();
    waited = 0;
    while (pending.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        fail("estimates of a completed vector never arrived");
    end
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (model.responses.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000)
        fail($sformatf("%0d status reads never answered", model.responses.size()));
    end
  endtask

  task automatic quiesce();
    wait_until_taken();
    wait_estimates();
    wait_core(2 * EXECUTE_EDGES);
    wait_responses();
  endtask

  // Back-to-back vectors over the traffic tags until traffic_on falls
  task automatic traffic_process();
    while (traffic_on) begin
      if (beam_queue.size() < 32) begin
        push_random_vector(traffic_tags[traffic_next % traffic_tags.size()], traffic_style);
        traffic_next++;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic(int style);
    traffic_style = style;
    traffic_on = 1;
    fork
      traffic_process();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_beams();
  endtask

  // Reads until the packet FIFO is full behind a waiting response; fails if the input never stalls
  task automatic fill_until_stalled(int address);
    int sent;
    sent = 0;
    stall_edges = 0;
    while (stall_edges < 20) begin
      if (packet_queue.size() == 0) begin
        send(stimulus::status_read(address));
        sent++;
        if (sent > 200)
          fail("cfg_in_ready never fell with cfg_rsp_ready held low");
      end
      @(posedge cfg_clk);
    end
  endtask

  // One response handshake with cfg_rsp_ready pulsed for one config cycle
  task automatic pop_one_response();
    int waited;
    waited = 0;
    while (!cfg_rsp_valid) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200)
        fail("no response presented");
    end
    @(posedge cfg_clk);
    #(DRIVE_DELAY + 10);
    rsp_ready_mode = 1;
    cfg_rsp_ready = 1;
    @(posedge cfg_clk);
    #(DRIVE_DELAY + 10);
    rsp_ready_mode = 0;
    cfg_rsp_ready = 0;
  endtask

  task automatic flush_held();
    foreach (held[i])
      apply_packet(held[i], core_edge);
    held.delete();
    hold_packets = 0;
  endtask

  // A core edge after which +offset ps lies at least 150 ps from any config edge
  task automatic align_core_edge(int offset);
    longint t;
    longint phase;
    forever begin
      @(posedge core_clk);
      t = $time + offset;
      phase = (t - CFG_FIRST_EDGE) % CFG_PERIOD;
      if (phase >= 150 && phase <= CFG_PERIOD - 150)
        break;
    end
  endtask

  // Next rising edge of core_clk or cfg_clk at or after a time
  function automatic longint next_rise(bit core, longint after);
    longint first;
    longint period;
    first = core ? longint'(core_period - core_period / 2) : longint'(CFG_FIRST_EDGE);
    period = core ? longint'(core_period) : longint'(CFG_PERIOD);
    if (after <= first)
      return first;
    return first + ((after - first + period - 1) / period) * period;
  endfunction

  function automatic bit at_rise(bit core, longint t);
    return next_rise(core, t) == t;
  endfunction

  // Waits until a given number of ps before the next edge of a clock that lies that far ahead
  task automatic wait_before_edge(bit core, int offset);
    longint target;
    target = next_rise(core, $time + offset + 1) - offset;
    #(target - $time);
  endtask

  // Handshake and estimate outputs change only at an edge of their own clock
  always @(cfg_in_ready or cfg_rsp_valid or cfg_rsp_data) begin
    if ($time > 0 && !at_rise(0, $time))
      note_timing_fault($sformatf("a config handshake output changed at %0t ps, between edges of cfg_clk", $time));
  end

  always @(est_valid or est_user or est_tag or est_data) begin
    if (core_period > 0 && $time > 0 && !at_rise(1, $time))
      note_timing_fault($sformatf("an estimate output changed at %0t ps, between edges of core_clk", $time));
  end

  // Reset windows of cfg_in_ready in config edges: low from edge 3 or 4 after a reset port falls (it falls at edge 2 or
  // 3) to edge 4 after both are high again
  function automatic void open_reset_window();
    if (core_rst_n && cfg_rst_n) begin
      ready_low_from = cfg_edge + 4;
      ready_hold_edge = cfg_edge + 2;
      ready_at_fall = cfg_in_ready;
    end
    ready_low_until = FOREVER;
  endfunction

  // A packet waiting at the release is taken at the fifth edge, or later only when the packet FIFO may be full
  function automatic void close_reset_window(string name, bit exact);
    ready_low_until = cfg_edge + 4;
    if (packet_queue.size() > 0 && cfg_gap_percent == 0) begin
      release_cfg_edge = cfg_edge;
      release_exact = exact;
      release_name = name;
    end
  endfunction

  task automatic assert_core_reset();
    $display("core_rst_n falls after core edge %0d and config edge %0d", core_edge, cfg_edge);
    open_reset_window();
    core_rst_n = 0;
    est_grace_until = core_edge + 4;
    pending.delete();
    model.core_reset(core_edge);
    fractions_at_core_reset = fractions_taken;
    zero_budget++;
  endtask

  task automatic release_core_reset(bit exact);
    core_rst_n = 1;
    $display("core_rst_n rises after core edge %0d and config edge %0d", core_edge, cfg_edge);
    if (cfg_rst_n)
      close_reset_window("core_rst_n", exact);
  endtask

  task automatic assert_cfg_reset();
    $display("cfg_rst_n falls after core edge %0d and config edge %0d", core_edge, cfg_edge);
    open_reset_window();
    cfg_rst_n = 0;
    cfg_fall_edge = cfg_edge;
    foreach (pair_reads[i])
      pair_reads[i].lost_ok = 1;
  endtask

  // A read whose beam-threshold packet was taken before a config reset is not sent, so that pairs stay whole
  task automatic release_cfg_reset();
    cfg_rst_n = 1;
    cfg_fall_edge = -1;
    $display("cfg_rst_n rises after core edge %0d and config edge %0d", core_edge, cfg_edge);
    if (pair_mode && fraction_last && packet_queue.size() > 0 && packet_queue[0][63:60] == OP_STATUS_READ)
      void'(packet_queue.pop_front());
    if (core_rst_n)
      close_reset_window("cfg_rst_n", 1);
  endtask

  task automatic power_on();
    core_rst_n = 1;
    cfg_rst_n = 1;
    beam_valid = 0;
    beam_start = 0;
    beam_tag = 0;
    beam_data = 0;
    cfg_in_valid = 0;
    cfg_in_data = 0;
    cfg_rsp_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    #(500);
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (6)
      @(posedge cfg_clk);
    est_judge = 1;
    cfg_judge = 1;
    ready_low_from = 0;
    ready_low_until = FOREVER;
    rsp_ready_mode = 1;
    repeat (2)
      @(posedge cfg_clk);
    #(700);
    cfg_rst_n = 1;
    align_core_edge(300);
    #(300);
    core_rst_n = 1;
    ready_low_until = cfg_edge + 4;
    repeat (6)
      @(posedge cfg_clk);
  endtask

  // Runs one case of tests/cases: packets first, then the beats, against expected.hex and the model
  task automatic run_case(string name);
    string directory;
    int fd;
    directory = {"tests/cases/", name, "/"};
    fd = $fopen({directory, "sizes.hex"}, "r");
    if (fd == 0)
      fail({"case file missing: ", directory, "sizes.hex"});
    $fclose(fd);
    $readmemh({directory, "sizes.hex"}, case_sizes);
    if (case_sizes[0] > 8192 || case_sizes[1] > 16384 || case_sizes[2] > 8192)
      fail("case larger than the bench's arrays");
    $readmemh({directory, "packets.hex"}, case_packets, 0, case_sizes[0] - 1);
    $readmemh({directory, "beats.hex"}, case_beats, 0, case_sizes[1] - 1);
    $readmemh({directory, "expected.hex"}, case_expected, 0, case_sizes[2] - 1);
    for (int i = 0; i < int'(case_sizes[0]); i++)
      send(case_packets[i]);
    wait_packets();
    file_expected_count = int'(case_sizes[2]);
    file_index = 0;
    file_mode = 1;
    for (int i = 0; i < int'(case_sizes[1]); i++)
      beam_queue.push_back(beam_entry'(case_beats[i][69:0]));
    wait_estimates();
    wait_core(60);
    if (file_index != file_expected_count)
      fail($sformatf("%0d estimates seen, expected.hex holds %0d", file_index, file_expected_count));
    file_mode = 0;
  endtask

  // Tests

  task automatic test_workload();
    longint spacing;
    longint latency;
    run_case("workload");
    if (vectors_checked < 4)
      fail("too few vectors for the figures");
    spacing = -1;
    for (int i = 1; i < first_estimate_edges.size(); i++) begin
      if (back_to_back_flags[i]) begin
        if (spacing >= 0 && first_estimate_edges[i] - first_estimate_edges[i - 1] != spacing)
          fail("first estimates of back-to-back vectors not evenly spaced");
        spacing = first_estimate_edges[i] - first_estimate_edges[i - 1];
      end
    end
    if (spacing < 0)
      fail("no back-to-back vectors in the workload");
    latency = latency_values[0];
    foreach (latency_values[i]) begin
      if (latency_values[i] != latency)
        fail("latency not constant");
    end
    $display("FIGURE cycles_per_vector %0d", spacing);
    $display("FIGURE latency_cycles %0d", latency);
    // Times at which the first and the last beat of the stream are presented, which bound the power window
    $display("FIGURE stream_first_ns %0.3f", real'(stream_first_ps) / 1000.0);
    $display("FIGURE stream_last_ns %0.3f", real'(stream_last_ps) / 1000.0);
    if (spacing != 16)
      fail($sformatf("%0d cycles per vector, the specification's is 16", spacing));
    stimulus::registers(packet_queue);
  endtask

  task automatic test_sparse();
    run_case("sparse");
    stimulus::registers(packet_queue);
  endtask

  // Swap in traffic followed at once by row-scale writes, and weight writes into the loading bank during traffic
  task automatic test_swap();

    // Both banks loaded while idle, four bundles each
    traffic_tags = '{4'h3, 4'h7, 4'h8, 4'hc};
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    send(stimulus::status_read(REG_ACTIVE_BANK));
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    wait_packets();

    // Swap in traffic with the next interval's row-scale factors right behind it
    start_traffic(STYLE_FULL);
    wait_core(40);
    send(stimulus::swap());
    stimulus::scales(packet_queue, 0);
    wait_until_taken();
    wait_core(100);

    // Loading-bank writes during traffic, then two more swaps in traffic
    stimulus::bundle(packet_queue, traffic_tags[0], STYLE_FULL, 0);
    stimulus::bundle(packet_queue, traffic_tags[2], STYLE_FULL, 0);
    wait_until_taken();
    wait_core(80);
    send(stimulus::swap());
    stimulus::scales(packet_queue, 1);
    wait_until_taken();
    wait_core(120);
    send(stimulus::swap());
    wait_until_taken();
    wait_core(120);
    stop_traffic();

    // Swap while idle, then traffic on the bank it made active
    quiesce();
    send(stimulus::swap());
    send(stimulus::status_read(REG_ACTIVE_BANK));
    wait_packets();
    start_traffic(STYLE_EXTREME);
    wait_core(100);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // A static test input changed while the slice is idle, mirrored in the model's banks
  task automatic set_test_mode(bit value);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    test_mode = value;
    model.banks_disabled = value;
    $display("test_mode %0d after core edge %0d", value, core_edge);
  endtask

  // Weight writes sent while test_mode holds the banks disabled are lost, in either loading bank
  task automatic test_test_mode();

    // Both banks loaded in functional mode
    traffic_tags = '{4'hd, 4'h2};
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    wait_packets();

    // New weights sent in test mode with both resets high and no beat in flight, then the swap to the bank they missed
    for (int round = 0; round < 2; round++) begin
      set_test_mode(1);
      foreach (traffic_tags[i])
        stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, round == 1);
      wait_packets();
      set_test_mode(0);
      send(stimulus::swap());
      send(stimulus::status_read(REG_ACTIVE_BANK));
      wait_packets();
      start_traffic(STYLE_FULL);
      wait_core(100);
      stop_traffic();
      quiesce();
    end
    stimulus::registers(packet_queue);
  endtask

  // Weight-threshold writes during sustained traffic, each vector with one value
  task automatic test_wthresh();
    int values [] = '{40, 129, 10, 90, 255, 0, 64, 20, 200, 3, 100, 128, 60, 1};
    traffic_tags = '{4'h9, 4'h2};
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_VARIED, 1);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    send(stimulus::fraction(160));
    wait_packets();
    start_traffic(STYLE_VARIED);
    foreach (values[i]) begin
      wait_core(70 + $urandom_range(20));
      send(stimulus::weight_threshold(values[i]));
      if (i % 4 == 3)
        send(stimulus::status_read(REG_WEIGHT_THRESHOLD));
    end
    wait_until_taken();
    wait_core(60);
    stop_traffic();
    quiesce();
    send(stimulus::weight_threshold(31));
    send(stimulus::fraction(200));
    wait_packets();
    start_traffic(STYLE_VARIED);
    wait_core(80);
    send(stimulus::weight_threshold(3));
    wait_core(80);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Config reset alone in mid-traffic with packets queued behind a waiting response
  task automatic test_cfg_reset();
    traffic_tags = '{4'h6};
    stimulus::bundle(packet_queue, 4'h6, STYLE_VARIED, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    stimulus::bundle(packet_queue, 4'h6, STYLE_VARIED, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::fraction(96));
    send(stimulus::weight_threshold(10));
    // Reserved packets pad the count, so that the FIFO pointers stand at 6 (mod 16) after the six packets and the reads below
    while ((packets_taken + packet_queue.size()) % 16 != 8)
      send(stimulus::reserved(4'h8));
    wait_packets();

    // Six packets that change state if executed again
    send(stimulus::reserved(4'h9));
    send(stimulus::swap());
    send(stimulus::weight_threshold(23));
    send(stimulus::reserved(4'hc));
    send(stimulus::fraction(77));
    send(stimulus::swap());
    wait_packets();
    stimulus::registers(packet_queue);
    quiesce();

    // Responses back up, then packets queue behind the waiting read
    start_traffic(STYLE_VARIED);
    rsp_ready_mode = 0;
    fill_until_stalled(REG_IDENTIFICATION);
    hold_packets = 1;
    send(stimulus::weight_threshold(8'h77));
    send(stimulus::swap());
    send(stimulus::reserved(4'hf));
    send(stimulus::fraction(8'h11));
    send(stimulus::status_read(REG_RESERVED));
    for (int i = 0; i < 6; i++)
      pop_one_response();
    wait_until_taken();
    wait_core(40);

    // Reset asserted between edges; the waiting response stays until edge 2 or 3 of cfg_clk, then is lost
    #(317);
    assert_cfg_reset();
    #(50);
    if (!cfg_rsp_valid || cfg_rsp_data == 0)
      fail("response withdrawn between edges of cfg_clk after cfg_rst_n fell");
    $display("config reset with %0d packets taken", packets_taken);
    held.delete();
    hold_packets = 0;
    repeat (5)
      @(posedge cfg_clk);
    rsp_ready_mode = 1;
    stop_traffic();

    // Release with a packet offered and a start beat at the first core edge after it
    send(stimulus::weight_threshold(8'h2a));
    align_core_edge(300);
    push_random_vector(4'h6, STYLE_VARIED);
    #(300);
    release_cfg_reset();
    start_traffic(STYLE_VARIED);
    wait_core(120);
    stimulus::registers(packet_queue);
    send(stimulus::status_read(REG_IDENTIFICATION));
    wait_core(200);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Core reset alone: a waiting response survives, queued packets run after release, beats restart at the fifth edge,
  // and a reset at any phase of the vector period loses the vectors in flight
  task automatic test_core_reset();
    logic [63:0] beat [BEATS];
    traffic_tags = '{4'hb};
    stimulus::bundle(packet_queue, 4'hb, STYLE_VARIED, 0);
    stimulus::scales(packet_queue, 1);
    send(stimulus::swap());
    stimulus::bundle(packet_queue, 4'hb, STYLE_VARIED, 0);
    stimulus::scales(packet_queue, 1);
    send(stimulus::fraction(100));
    send(stimulus::weight_threshold(20));
    wait_packets();

    // Response waiting and packets queued behind it
    start_traffic(STYLE_VARIED);
    rsp_ready_mode = 0;
    fill_until_stalled(REG_IDENTIFICATION);
    hold_packets = 1;
    send(stimulus::weight_threshold(8'h33));
    send(stimulus::weight_high(5, 8'hb3, 32'hc3a5_7f81));
    send(stimulus::status_read(REG_WEIGHT_THRESHOLD));
    send(stimulus::status_read(REG_ACTIVE_BANK));
    repeat (5)
      pop_one_response();
    wait_until_taken();
    wait_core(40);

    // Reset with traffic running; the waiting response must stay presented throughout
    #(211);
    assert_core_reset();
    flush_held();
    response_must_stay = 1;
    repeat (5)
      @(posedge cfg_clk);
    #(400);
    release_core_reset(0);
    wait_core(30);
    response_must_stay = 0;
    rsp_ready_mode = 1;
    wait_core(300);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
    quiesce();

    // Banks kept their contents, the weight high after the reset wrote nothing, and both scale copies are 1.0
    send(stimulus::swap());
    send(stimulus::status_read(REG_ACTIVE_BANK));
    wait_packets();
    start_traffic(STYLE_VARIED);
    wait_core(100);

    // Packets offered across a second reset, and start beats at the first and fifth edges after release
    repeat (40)
      send(stimulus::status_read($urandom_range(1) == 0 ? REG_IDENTIFICATION : REG_RESERVED));
    wait_core(50);
    align_core_edge(300);
    #(300);
    begin
      bit ready_before;
      ready_before = cfg_in_ready;
      assert_core_reset();
      #(1);
      if (cfg_in_ready != ready_before)
        note_timing_fault("cfg_in_ready changed right after core_rst_n fell, between edges of cfg_clk");
    end
    repeat (5)
      @(posedge cfg_clk);
    stop_traffic();
    align_core_edge(300);
    beam_queue.push_back(stimulus::beat(1, 4'hb, {$urandom, $urandom}));
    repeat (3)
      beam_queue.push_back(stimulus::beat(0, 4'hb, {$urandom, $urandom}));
    stimulus::random_vector(STYLE_VARIED, beat);
    stimulus::vector(beam_queue, 4'hb, beat);
    #(300);
    release_core_reset(1);
    quiesce();
    stimulus::registers(packet_queue);
    quiesce();
    if (vectors_checked == 0)
      fail("bench: no vector checked");
    start_traffic(STYLE_VARIED);
    wait_core(60);

    // One reset at each phase of the vector period in back-to-back traffic, counted from the last sixteenth beat
    for (int phase = 0; phase < BEATS; phase++) begin
      wait_core(90);
      do begin
        align_core_edge(300);
        #(300);
      end while ((core_edge - previous_last_edge) % BEATS != phase);
      $display("reset %0d edges after the sixteenth beat of the last vector, %0d vectors awaiting estimates",
               core_edge - previous_last_edge, pending.size());
      assert_core_reset();
      repeat (5)
        @(posedge cfg_clk);
      align_core_edge(300);
      #(300);
      release_core_reset(0);
    end
    wait_core(90);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Short vectors, extra beats, gaps and starts with valid low
  task automatic test_link_errors();
    logic [63:0] beat [BEATS];
    run_case("gaps");
    $display("after the gaps case the model counts %0d vectors, %0d short vectors and %0d stray beats",
             counter_value[REG_VECTORS], counter_value[REG_SHORT], counter_value[REG_STRAY]);
    stimulus::registers(packet_queue);
    quiesce();
    stimulus::bundle(packet_queue, 4'h4, STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    wait_packets();

    // Stray beats with no vector open
    beam_queue.push_back(stimulus::beat(0, 4'h4, {$urandom, $urandom}));
    push_idle(3);
    beam_queue.push_back(stimulus::beat(0, 4'h4, {$urandom, $urandom}));

    // Short vector cut by a start, then a full one
    stimulus::random_vector(STYLE_FULL, beat);
    for (int k = 0; k < 6; k++)
      beam_queue.push_back(stimulus::beat(k == 0, 4'h4, beat[k]));
    push_random_vector(4'h4, STYLE_FULL);

    // Extra beats after the sixteenth
    for (int i = 0; i < 3; i++)
      beam_queue.push_back(stimulus::beat(0, 4'h4, {$urandom, $urandom}));

    // Gaps inside a vector, with beam_start high on invalid cycles
    stimulus::random_vector(STYLE_FULL, beat);
    for (int k = 0; k < BEATS; k++) begin
      beam_entry gap;
      beam_queue.push_back(stimulus::beat(k == 0, 4'h4, beat[k]));
      repeat ($urandom_range(3)) begin
        gap = stimulus::idle();
        gap.start = 1;
        beam_queue.push_back(gap);
      end
    end

    // Fifteen beats, then a start right away
    stimulus::random_vector(STYLE_FULL, beat);
    for (int k = 0; k < 15; k++)
      beam_queue.push_back(stimulus::beat(k == 0, 4'h4, beat[k]));
    push_random_vector(4'h4, STYLE_FULL);
    push_random_vector(4'h4, STYLE_FULL);

    // A single start beat cut by another start after a gap
    beam_queue.push_back(stimulus::beat(1, 4'h4, {$urandom, $urandom}));
    push_idle(2);
    push_random_vector(4'h4, STYLE_FULL);
    push_idle(20);
    wait_estimates();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Threshold, rounding and saturation edges with crafted weights
  task automatic push_filled_vector(logic [7:0] i_value, logic [7:0] q_value);
    logic [63:0] beat [BEATS];
    stimulus::filled_vector(i_value, q_value, beat);
    stimulus::vector(beam_queue, 4'h0, beat);
  endtask

  task automatic edge_vectors();
    logic [63:0] beat [BEATS];

    // One -128 among small components, then 127 and -127 at the maximum
    stimulus::random_vector(STYLE_VARIED, beat);
    foreach (beat[k])
      beat[k] = beat[k] & 64'h1f1f_1f1f_1f1f_1f1f;
    beat[5][23:16] = 8'h80;
    stimulus::vector(beam_queue, 4'h0, beat);
    beat[5][23:16] = 8'h7f;
    beat[9][7:0] = 8'h81;
    stimulus::vector(beam_queue, 4'h0, beat);

    // All zero, full scale both ways, and the rounding pattern of users 1 and 2
    push_filled_vector(8'h00, 8'h00);
    push_filled_vector(8'h7f, 8'h7f);
    push_filled_vector(8'h80, 8'h80);
    push_filled_vector(8'h80, 8'h7f);
    push_filled_vector(8'h7f, 8'h80);
    push_random_vector(4'h0, STYLE_EXTREME);
    push_random_vector(4'h0, STYLE_VARIED);
    push_idle(5);
    quiesce();
  endtask

  // A scaled sum that lies within the window of a rounding step and does not saturate
  function automatic bit near_step(int sum, logic [15:0] factor);
    longint product;
    longint offset;
    longint rounded;
    product = longint'(sum) * longint'({1'b0, factor});
    offset = ((product % 64'sd1048576) + 64'sd1048576) % 64'sd1048576 - 64'sd524288;
    rounded = (product + 64'sd524288) >>> 20;
    return offset >= -ROUNDING_WINDOW && offset < ROUNDING_WINDOW && rounded >= -2047 && rounded <= 2046;
  endfunction

  // New odd factors for every user, and weights of two bundles whose sums, scaled, land just below or just above a
  // rounding step in I and Q. Each user stages one low half for all its words. The model checks the sums for the
  // unturned beams.
  task automatic rounding_load(logic [3:0] tags [2], inout int largest);
    logic [15:0] factor [USERS];
    logic [63:0] word [BEATS];
    logic [63:0] beat [BEATS];
    int target_i;
    int target_q;
    int sum_i;
    int sum_q;
    for (int u = 0; u < USERS; u++) begin
      factor[u] = stimulus::rounding_scale();
      send(stimulus::row_scale(u, factor[u]));
    end
    stimulus::rounding_vector(0, beat);
    foreach (tags[t]) begin
      for (int u = 0; u < USERS; u++) begin
        target_i = stimulus::rounding_target(factor[u]);
        target_q = stimulus::rounding_target(factor[u]);
        stimulus::rounding_words(target_i, target_q, word);
        sum_i = 0;
        sum_q = 0;
        send(stimulus::weight_low(u, word[0][31:0]));
        for (int k = 0; k < BEATS; k++) begin
          model.beat_sum({word[k][63:32], word[0][31:0]}, beat[k], 0, 0, sum_i, sum_q);
          send(stimulus::weight_high(u, {tags[t], 4'(k)}, word[k][63:32]));
        end
        if (sum_i != target_i || sum_q != target_q || !near_step(sum_i, factor[u]) || !near_step(sum_q, factor[u]))
          fail($sformatf("bench: rounding sums %0d and %0d of user %0d miss their targets %0d and %0d or a step of factor %04h",
                         sum_i, sum_q, u, target_i, target_q, factor[u]));
        largest = sum_i > largest ? sum_i : largest;
        largest = -sum_i > largest ? -sum_i : largest;
        largest = sum_q > largest ? sum_q : largest;
        largest = -sum_q > largest ? -sum_q : largest;
      end
    end
  endtask

  // Rounding sweep over 16 swaps, each bundle sent with its beams turned by 1, j, -1 and -j. The next loading goes into
  // the loading bank while the vectors run, and its swap waits until they are done.
  task automatic rounding_sweep();
    logic [3:0] tags [2] = '{4'h5, 4'ha};
    logic [63:0] beat [BEATS];
    int sweep_vectors;
    int largest;
    sweep_vectors = 0;
    largest = 0;
    send(stimulus::fraction(0));
    send(stimulus::weight_threshold(0));
    rounding_load(tags, largest);
    for (int interval = 0; interval < 16; interval++) begin
      send(stimulus::swap());
      wait_packets();
      foreach (tags[t]) begin
        for (int turn = 0; turn < 4; turn++) begin
          stimulus::rounding_vector(turn, beat);
          stimulus::vector(beam_queue, tags[t], beat);
          sweep_vectors++;
        end
      end
      if (interval < 15)
        rounding_load(tags, largest);
      wait_estimates();
    end
    $display("rounding sweep: %0d vectors, every sum within %0d of a rounding step when scaled, largest sum %0d",
             sweep_vectors, ROUNDING_WINDOW, largest);
  endtask

  task automatic test_edges();
    int fractions [] = '{0, 255, 255, 0, 128, 128, 1, 254};
    int thresholds [] = '{0, 0, 255, 255, 128, 129, 1, 127};
    stimulus::edge_bundle(packet_queue, 4'h0);
    send(stimulus::swap());
    wait_packets();
    foreach (fractions[i]) begin
      send(stimulus::fraction(fractions[i]));
      send(stimulus::weight_threshold(thresholds[i]));
      wait_packets();
      edge_vectors();
    end
    rounding_sweep();
    stimulus::registers(packet_queue);
    quiesce();
  endtask

  // Every packet type, reserved opcodes and addresses, and back-pressure on both config channels
  task automatic test_packets();
    logic [3:0] reserved [] = '{4'h0, 4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf};
    int addresses [] = '{8'h08, 8'h09, 8'h0f, 8'h10, 8'h17, 8'h40, 8'h80, 8'h87, 8'hff};
    stimulus::registers(packet_queue);
    foreach (addresses[i])
      send(stimulus::status_read(addresses[i]));
    quiesce();

    // Loading with reserved packets in between that mimic real ones
    stimulus::mixed_bundle(packet_queue, 4'h1);
    stimulus::scales(packet_queue, 0);
    foreach (reserved[i])
      send(stimulus::reserved(reserved[i]));
    stimulus::registers(packet_queue);
    send(stimulus::swap());
    send(stimulus::fraction(50));
    send(stimulus::weight_threshold(12));
    stimulus::registers(packet_queue);
    foreach (addresses[i])
      send(stimulus::status_read(addresses[i]));
    wait_packets();
    traffic_tags = '{4'h1};
    start_traffic(STYLE_VARIED);
    wait_core(120);
    stop_traffic();
    quiesce();

    // Response channel held off until the packet channel backs up, then random handshakes on both
    rsp_ready_mode = 0;
    fill_until_stalled(REG_RESERVED);
    wait_core(50);
    rsp_ready_mode = 2;
    cfg_gap_percent = 30;
    repeat (48) begin
      case ($urandom_range(4))
        0: send(stimulus::reserved(stimulus::reserved_opcode()));
        1: send(stimulus::weight_threshold($urandom_range(255)));
        2: send(stimulus::fraction($urandom_range(255)));
        default: send(stimulus::status_read($urandom_range(9)));
      endcase
    end
    stimulus::registers(packet_queue);
    quiesce();
    rsp_ready_mode = 1;
    cfg_gap_percent = 0;
    send(stimulus::swap());
    send(stimulus::swap());
    stimulus::registers(packet_queue);
    quiesce();
  endtask

  // Vector A completes, B stops after ten beats, C starts at once, then vectors back to back with distinct tags. Every
  // bundle holds its own weights, so a vector given another vector's tag shows in its estimates as well as in est_tag.
  task automatic test_short_tag();
    logic [63:0] beat [BEATS];
    for (int t = 0; t < 16; t++)
      stimulus::bundle(packet_queue, 4'(t), STYLE_FULL, 0);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    wait_packets();

    for (int round = 0; round < 3; round++) begin
      push_random_vector(4'h1, STYLE_FULL);
      stimulus::random_vector(STYLE_FULL, beat);
      for (int k = 0; k < 10; k++)
        beam_queue.push_back(stimulus::beat(k == 0, 4'h2, beat[k]));
      if (round == 1)
        push_idle(3);
      push_random_vector(4'h3, STYLE_FULL);
      for (int t = 4; t < 4 + 6; t++)
        push_random_vector(4'(t + round), STYLE_FULL);
      push_idle(40);
      wait_estimates();
    end

    // Short vectors of one and fifteen beats cut into sustained traffic
    for (int length = 1; length < BEATS; length += 14) begin
      push_random_vector(4'h7, STYLE_FULL);
      stimulus::random_vector(STYLE_FULL, beat);
      for (int k = 0; k < length; k++)
        beam_queue.push_back(stimulus::beat(k == 0, 4'h8, beat[k]));
      for (int t = 0; t < 5; t++)
        push_random_vector(4'(9 + t), STYLE_FULL);
    end
    wait_estimates();

    // Sixty-four vectors at full rate through all sixteen tags, checking est_tag of every estimate
    for (int i = 0; i < 64; i++)
      push_random_vector(4'((i * 7) % 16), STYLE_FULL);
    wait_estimates();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Weight words split across resets. Word 20 (bundle 1, beat 4) of users 3 and 9 is written in two halves around a
  // core reset, and the high half must write nothing: the vectors of bundle 1 then read the old word.
  task automatic test_split_write();
    logic [63:0] word;

    // A high half with no low half since power-on is only counted
    send(stimulus::weight_high(3, 8'h14, $urandom));
    send(stimulus::weight_high(12, 8'hf0, $urandom));
    send(stimulus::status_read(REG_UNPAIRED));
    wait_packets();

    // Both banks loaded for bundle 1, bank 1 active
    stimulus::bundle(packet_queue, 4'h1, STYLE_FULL, 1);
    stimulus::scales(packet_queue, 0);
    send(stimulus::swap());
    stimulus::bundle(packet_queue, 4'h1, STYLE_FULL, 1);
    wait_packets();
    traffic_tags = '{4'h1};
    start_traffic(STYLE_FULL);
    wait_core(80);
    stop_traffic();
    quiesce();

    // Low halves executed, then a core reset, then the high halves into bank 1, which the reset made loading
    word = stimulus::random_word(STYLE_FULL);
    send(stimulus::weight_low(3, word[31:0]));
    send(stimulus::weight_low(9, word[63:32]));
    wait_packets();
    align_core_edge(300);
    #(300);
    assert_core_reset();
    repeat (5)
      @(posedge cfg_clk);
    release_core_reset(0);
    wait_core(20);
    send(stimulus::weight_high(3, 8'h14, word[63:32]));
    send(stimulus::weight_high(9, 8'h14, word[31:0]));
    send(stimulus::status_read(REG_UNPAIRED));
    send(stimulus::swap());
    send(stimulus::status_read(REG_ACTIVE_BANK));
    wait_packets();
    start_traffic(STYLE_FULL);
    wait_core(80);
    stop_traffic();
    quiesce();

    // Interleaved halves of users 5 and 6, one low half serving several highs, into bank 0
    send(stimulus::weight_high(6, 8'h14, $urandom));
    send(stimulus::weight_low(5, $urandom));
    send(stimulus::weight_low(6, $urandom));
    send(stimulus::weight_high(5, 8'h14, $urandom));
    send(stimulus::weight_high(6, 8'h15, $urandom));
    send(stimulus::weight_high(5, 8'h16, $urandom));
    send(stimulus::weight_low(5, $urandom));
    send(stimulus::weight_high(6, 8'h17, $urandom));
    send(stimulus::weight_high(5, 8'h1f, $urandom));
    send(stimulus::weight_high(6, 8'h10, $urandom));
    send(stimulus::status_read(REG_UNPAIRED));
    wait_packets();

    // A config reset between the halves leaves the staged half, so the high half after it still pairs
    send(stimulus::weight_low(7, $urandom));
    send(stimulus::weight_low(3, $urandom));
    wait_packets();
    #(317);
    assert_cfg_reset();
    repeat (5)
      @(posedge cfg_clk);
    release_cfg_reset();
    send(stimulus::weight_high(7, 8'h14, $urandom));
    send(stimulus::weight_high(3, 8'h14, $urandom));
    send(stimulus::weight_high(3, 8'h1b, $urandom));
    send(stimulus::status_read(REG_UNPAIRED));
    send(stimulus::swap());
    send(stimulus::status_read(REG_ACTIVE_BANK));
    wait_packets();
    start_traffic(STYLE_FULL);
    wait_core(80);
    stop_traffic();
    quiesce();
    stimulus::registers(packet_queue);
  endtask

  // Beam-threshold and status-read pairs kept queued while pair_feed is high
  task automatic pair_process();
    while (pair_feed) begin
      if (packet_queue.size() < 6) begin
        send(stimulus::fraction(pair_next % 255 + 1));
        send(stimulus::status_read(REG_FRACTION));
        pair_next++;
      end
      @(posedge cfg_clk);
    end
  endtask

  // Resets asserted and released at many phases of both clocks, with vectors, packets and responses in flight. The
  // weight threshold stays 0, so the fractions of the pairs never change an estimate.
  task automatic test_reset_phase();
    int offsets [] = '{1, 2, 7, 100, 250, 471, 700, 942, 1000, 1500, 1999};
    bit core_side;
    bit core_clock;
    int offset;
    int core_resets;
    int cfg_resets;
    traffic_tags = '{4'h4, 4'he};
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 1);
    send(stimulus::swap());
    foreach (traffic_tags[i])
      stimulus::bundle(packet_queue, traffic_tags[i], STYLE_FULL, 0);
    stimulus::scales(packet_queue, 1);
    wait_packets();

    start_traffic(STYLE_FULL);
    pair_mode = 1;
    pair_feed = 1;
    rsp_ready_mode = 2;
    fork
      pair_process();
    join_none
    core_resets = 0;
    cfg_resets = 0;
    for (int i = 0; i < 44; i++) begin
      wait_core(50 + $urandom_range(100));
      core_side = i % 2 == 0;
      core_clock = (i / 2) % 2 == 0;
      offset = offsets[(i / 4) % offsets.size()];
      if (core_clock && offset >= core_period)
        offset = offset % core_period + 1;
      wait_before_edge(core_clock, offset);
      $display("reset %0d: %s falls %0d ps before an edge of %s", i, core_side ? "core_rst_n" : "cfg_rst_n", offset,
               core_clock ? "core_clk" : "cfg_clk");
      if (core_side) begin
        assert_core_reset();
        core_resets++;
      end else begin
        assert_cfg_reset();
        cfg_resets++;
      end

      // At least four config cycles, released at a phase of the other clock
      #(4 * CFG_PERIOD + $urandom_range(3000));
      offset = offsets[(i + 3) % offsets.size()];
      if (!core_clock && offset >= core_period)
        offset = offset % core_period + 1;
      wait_before_edge(!core_clock, offset);
      if (core_side)
        release_core_reset(0);
      else
        release_cfg_reset();
    end

    pair_feed = 0;
    wait_core(200);
    stop_traffic();
    quiesce();
    wait_core(200);
    foreach (pair_reads[i])
      if (!pair_reads[i].lost_ok)
        fail($sformatf("status read after beam-threshold packet %0d never answered", pair_reads[i].fraction_index));
    pairs_lost += pair_reads.size();
    pair_reads.delete();
    $display("reset_phase: %0d core and %0d config resets, %0d pairs answered, %0d lost to config resets, %0d vectors checked",
             core_resets, cfg_resets, pairs_matched, pairs_lost, vectors_checked);
    if (pairs_matched < 100 || vectors_checked < 40)
      fail("bench: too little traffic across the resets");

    // Back to the model with the fraction it holds
    pair_mode = 0;
    rsp_ready_mode = 1;
    send(stimulus::fraction(0));
    stimulus::registers(packet_queue);
    quiesce();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "sparse": test_sparse();
      "swap": test_swap();
      "test_mode": test_test_mode();
      "wthresh": test_wthresh();
      "cfg_reset": test_cfg_reset();
      "core_reset": test_core_reset();
      "link_errors": test_link_errors();
      "edges": test_edges();
      "packets": test_packets();
      "reset_phase": test_reset_phase();
      "short_tag": test_short_tag();
      "split_write": test_split_write();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Main
  initial begin
    failed = 0;
    core_edge = 0;
    cfg_edge = 0;
    est_judge = 0;
    cfg_judge = 0;
    est_grace_until = 0;
    ready_low_from = FOREVER;
    ready_low_until = -1;
    ready_hold_edge = -1;
    ready_at_fall = 0;
    taken_first_edge = 0;
    release_exact = 0;
    cfg_fall_edge = -1;
    pair_mode = 0;
    pair_feed = 0;
    pair_next = 0;
    pair_fraction = 0;
    fractions_taken = 0;
    fraction_last = 0;
    fractions_at_core_reset = 0;
    zero_budget = 0;
    pairs_matched = 0;
    pairs_lost = 0;
    release_cfg_edge = -1;
    release_name = "";
    timing_fault = "";
    response_must_stay = 0;
    presenting = 0;
    cfg_gap_percent = 0;
    rsp_ready_mode = 0;
    hold_packets = 0;
    packets_taken = 0;
    stall_edges = 0;
    since_release = 0;
    vector_open = 0;
    open_count = 0;
    open_tag = 0;
    open_start_edge = 0;
    previous_last_edge = -10;
    for (int c = 0; c < 4; c++) begin
      counter_value[c] = 0;
      for (int i = 0; i < 256; i++)
        counter_history[c][i] = 0;
    end
    vectors_checked = 0;
    estimates_seen = 0;
    vectors_ambiguous = 0;
    vectors_in_window = 0;
    response_waiting = 0;
    response_waiting_data = 0;
    responses_checked = 0;
    file_mode = 0;
    file_index = 0;
    file_expected_count = 0;
    traffic_on = 0;
    traffic_style = STYLE_FULL;
    traffic_next = 0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    power_on();
    run_test(test_name);

    // A second test may follow in the same run, since the sign-off allows twelve runs
    if ($value$plusargs("then=%s", then_name)) begin
      quiesce();
      $display("test %s done, %s follows", test_name, then_name);
      test_name = then_name;
      run_test(test_name);
    end
    quiesce();
    if (held.size() != 0 || packet_queue.size() != 0)
      fail("bench: packets left over");
    if (timing_fault != "")
      fail(timing_fault);
    $display("checked %0d vectors, %0d estimates, %0d responses, %0d packets taken, %0d core edges",
             vectors_checked, estimates_seen, responses_checked, packets_taken, core_edge);
    $display("%0d vectors near a threshold or swap packet, %0d of them with the same estimates either side of it",
             vectors_in_window, vectors_ambiguous);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
