// Reference model of the slice as seen at its ports, used by the top-level testbench
package beq_model_pkg;

  localparam int USERS = 16;
  localparam int WORDS = 256;
  localparam int BEATS = 16;
  localparam int LATENCY = 33;
  localparam logic [31:0] IDENTIFICATION = 32'h4245_5101;

  localparam logic [3:0] OP_WEIGHT_LOW = 4'h1;
  localparam logic [3:0] OP_WEIGHT_HIGH = 4'h2;
  localparam logic [3:0] OP_ROW_SCALE = 4'h3;
  localparam logic [3:0] OP_WEIGHT_THRESHOLD = 4'h4;
  localparam logic [3:0] OP_BEAM_THRESHOLD = 4'h5;
  localparam logic [3:0] OP_BANK_SWAP = 4'h6;
  localparam logic [3:0] OP_STATUS_READ = 4'h7;

  localparam int REG_IDENTIFICATION = 0;
  localparam int REG_VECTORS = 1;
  localparam int REG_SHORT = 2;
  localparam int REG_STRAY = 3;
  localparam int REG_RESERVED = 4;
  localparam int REG_FRACTION = 5;
  localparam int REG_WEIGHT_THRESHOLD = 6;
  localparam int REG_ACTIVE_BANK = 7;
  localparam int REG_UNPAIRED = 8;

  // Edges by which a packet taken at the config port has surely executed in the core
  localparam int EXECUTE_EDGES = 32;

  // Edges after a vector's sixteenth beat by which its beat 0 has surely been replayed
  localparam int REPLAY_EDGES = 17;

  // Edges of slack for the counter pipeline when bounding a counter read from below
  localparam int COUNTER_SLACK = 12;

  // Largest sum of the rounding sweep, within reach of its beams, and the half-width of its window around a step
  localparam int ROUNDING_REACH = 1_000_000;
  localparam int ROUNDING_WINDOW = 1 << 14;

  localparam int STYLE_FULL = 0;
  localparam int STYLE_VARIED = 1;
  localparam int STYLE_SPARSE = 2;
  localparam int STYLE_EXTREME = 3;

  // One core cycle of the beam link, laid out as a line of beats.hex
  typedef struct packed {
    logic valid;
    logic start;
    logic [3:0] tag;
    logic [63:0] data;
  } beam_entry;

  typedef beam_entry beam_list [$];
  typedef logic [63:0] packet_list [$];

  function automatic int magnitude(logic [7:0] c);
    return c[7] ? 256 - int'(c) : int'(c);
  endfunction

  function automatic int component(logic [7:0] c);
    return int'($signed(c));
  endfunction

  function automatic logic [11:0] scale_round(int sum, logic [15:0] factor);
    longint product;
    longint rounded;
    product = longint'(sum) * longint'({1'b0, factor});
    rounded = (product + 64'sd524288) >>> 20;
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded[11:0];
  endfunction

  // Active bank of every user, as a swap or a reset leaves it
  class bank_image;
    logic [63:0] word [USERS][WORDS];
    bit known [USERS][WORDS];
  endclass

  // Values that a vector reads, after a given number of timing-sensitive packets
  class epoch;
    bank_image image;
    logic [15:0] scale [USERS];
    int weight_threshold;
    int fraction;
    longint take_edge;
    string cause;
  endclass

  // A vector completed at the ingress, with its expected estimates
  class vector_record;
    logic [3:0] tag;
    logic [63:0] beat [BEATS];
    longint start_edge;
    longint last_edge;
    bit back_to_back;
    int candidate [$];
    logic [23:0] expected [8][USERS];
  endclass

  // A status read that awaits its response
  class response_record;
    logic [31:0] value;
    int counter;
    string cause;
  endclass

  class slice_model;
    logic [63:0] bank [USERS][2][WORDS];
    bit known [USERS][2][WORDS];
    bit banks_disabled;
    logic [31:0] staged [USERS];
    bit staged_valid [USERS];
    logic [15:0] scale [USERS][2];
    int active_bank;
    int weight_threshold;
    int fraction;
    int reserved_count;
    int unpaired_count;
    epoch epochs [$];
    int committed;
    response_record responses [$];

    function new();
      for (int u = 0; u < USERS; u++) begin
        for (int b = 0; b < 2; b++) begin
          for (int w = 0; w < WORDS; w++) begin
            bank[u][b][w] = '0;
            known[u][b][w] = 0;
          end
        end
      end
      banks_disabled = 0;
      committed = 0;
      core_reset(0);
    endfunction

    function bank_image snapshot(int which);
      bank_image image;
      image = new();
      for (int u = 0; u < USERS; u++) begin
        for (int w = 0; w < WORDS; w++) begin
          image.word[u][w] = bank[u][which][w];
          image.known[u][w] = known[u][which][w];
        end
      end
      return image;
    endfunction

    function void push_epoch(longint take_edge, string cause, bit new_image);
      epoch e;
      e = new();
      if (new_image || epochs.size() == 0)
        e.image = snapshot(active_bank);
      else
        e.image = epochs[epochs.size() - 1].image;
      for (int u = 0; u < USERS; u++)
        e.scale[u] = scale[u][active_bank];
      e.weight_threshold = weight_threshold;
      e.fraction = fraction;
      e.take_edge = take_edge;
      e.cause = cause;
      epochs.push_back(e);
    endfunction

    function void core_reset(longint edge_now);
      for (int u = 0; u < USERS; u++) begin
        staged[u] = '0;
        staged_valid[u] = 0;
        scale[u][0] = 16'h1000;
        scale[u][1] = 16'h1000;
      end
      active_bank = 0;
      weight_threshold = 0;
      fraction = 0;
      reserved_count = 0;
      unpaired_count = 0;
      push_epoch(edge_now, "core reset", 1);
      committed = epochs.size() - 1;
    endfunction

    // Executes one packet in the order taken; returns a status read's record, else null
    function response_record apply(logic [63:0] packet, longint take_edge);
      logic [3:0] opcode;
      logic [3:0] user;
      logic [7:0] address;
      logic [31:0] data;
      response_record r;
      opcode = packet[63:60];
      user = packet[59:56];
      address = packet[39:32];
      data = packet[31:0];
      r = null;
      case (opcode)
        OP_WEIGHT_LOW: begin
          staged[user] = data;
          staged_valid[user] = 1;
        end
        OP_WEIGHT_HIGH: begin
          // Without a low half staged since the last core reset the packet is only counted. A paired write is lost
          // while test_mode holds the banks disabled.
          if (!staged_valid[user])
            unpaired_count = (unpaired_count + 1) & 16'hffff;
          else if (!banks_disabled) begin
            bank[user][1 - active_bank][address] = {data, staged[user]};
            known[user][1 - active_bank][address] = 1;
          end
        end
        OP_ROW_SCALE: scale[user][1 - active_bank] = data[15:0];
        OP_WEIGHT_THRESHOLD: begin
          weight_threshold = int'(data[7:0]);
          push_epoch(take_edge, $sformatf("weight threshold %0d", weight_threshold), 0);
        end
        OP_BEAM_THRESHOLD: begin
          fraction = int'(data[7:0]);
          push_epoch(take_edge, $sformatf("beam fraction %0d", fraction), 0);
        end
        OP_BANK_SWAP: begin
          active_bank = 1 - active_bank;
          push_epoch(take_edge, $sformatf("swap to bank %0d", active_bank), 1);
        end
        OP_STATUS_READ: begin
          r = new();
          r.counter = 0;
          case (int'(address))
            REG_IDENTIFICATION: r.value = IDENTIFICATION;
            REG_VECTORS, REG_SHORT, REG_STRAY: begin
              r.value = '0;
              r.counter = int'(address);
            end
            REG_RESERVED: r.value = 32'(reserved_count & 16'hffff);
            REG_FRACTION: r.value = 32'(fraction);
            REG_WEIGHT_THRESHOLD: r.value = 32'(weight_threshold);
            REG_ACTIVE_BANK: r.value = 32'(active_bank);
            REG_UNPAIRED: r.value = 32'(unpaired_count);
            default: r.value = '0;
          endcase
          r.cause = $sformatf("status read of address 0x%02h", address);
          responses.push_back(r);
        end
        default: reserved_count++;
      endcase
      return r;
    endfunction

    // Muted complex products of one beat for one user
    function void beat_sum(logic [63:0] word, logic [63:0] data, int beam_threshold, int weight_threshold_value,
                           inout int sum_i, inout int sum_q);
      logic [7:0] wi, wq, yi, yq;
      bit wi_below, wq_below, yi_below, yq_below;
      int p_ii, p_qq, p_iq, p_qi;
      for (int j = 0; j < 4; j++) begin
        wi = word[16*j +: 8];
        wq = word[16*j+8 +: 8];
        yi = data[16*j +: 8];
        yq = data[16*j+8 +: 8];
        wi_below = magnitude(wi) < weight_threshold_value;
        wq_below = magnitude(wq) < weight_threshold_value;
        yi_below = magnitude(yi) < beam_threshold;
        yq_below = magnitude(yq) < beam_threshold;
        p_ii = (wi_below && yi_below) ? 0 : component(wi) * component(yi);
        p_qq = (wq_below && yq_below) ? 0 : component(wq) * component(yq);
        p_iq = (wi_below && yq_below) ? 0 : component(wi) * component(yq);
        p_qi = (wq_below && yi_below) ? 0 : component(wq) * component(yi);
        sum_i += p_ii - p_qq;
        sum_q += p_iq + p_qi;
      end
    endfunction

    // Estimate of one user for one vector under one epoch; known is cleared when a weight was never written
    function logic [23:0] user_estimate(epoch e, int user, logic [3:0] tag, logic [63:0] beat [BEATS], int beam_threshold,
                                        inout bit all_known);
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < BEATS; k++) begin
        if (!e.image.known[user][{tag, 4'(k)}])
          all_known = 0;
        beat_sum(e.image.word[user][{tag, 4'(k)}], beat[k], beam_threshold, e.weight_threshold, sum_i, sum_q);
      end
      return {scale_round(sum_q, e.scale[user]), scale_round(sum_i, e.scale[user])};
    endfunction

    // Estimates of all users for one vector under one epoch
    function void estimate(epoch e, logic [3:0] tag, logic [63:0] beat [BEATS], output logic [23:0] result [USERS],
                           output bit all_known);
      int largest;
      int beam_threshold;
      largest = 0;
      for (int k = 0; k < BEATS; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (magnitude(beat[k][8*i +: 8]) > largest)
            largest = magnitude(beat[k][8*i +: 8]);
        end
      end
      beam_threshold = (largest * e.fraction) >> 8;
      all_known = 1;
      for (int u = 0; u < USERS; u++)
        result[u] = user_estimate(e, u, tag, beat, beam_threshold, all_known);
    endfunction

    // Epochs that a vector may have used, from the edges at which packets were taken
    function void candidate_range(longint last_edge, output int low, output int high);
      low = committed;
      high = committed;
      for (int i = committed; i < epochs.size(); i++) begin
        if (epochs[i].take_edge + EXECUTE_EDGES < last_edge)
          low = i;
        if (epochs[i].take_edge <= last_edge + REPLAY_EDGES)
          high = i;
      end
    endfunction

  endclass

  // Packets and beats for the tests; ignored packet fields and idle link cycles carry random values
  class stimulus;

    static function logic [7:0] random_component(int style, int limit);
      int value;
      case (style)
        STYLE_FULL: return 8'($urandom);
        STYLE_VARIED: begin
          value = int'($urandom_range(2 * limit)) - limit;
          if (value > 127)
            value = 127;
          return 8'(value);
        end
        STYLE_SPARSE: begin
          if ($urandom_range(99) < 12)
            return 8'($urandom);
          value = int'($urandom_range(8)) - 4;
          return 8'(value);
        end
        default: begin
          case ($urandom_range(5))
            0: return 8'h80;
            1: return 8'h7f;
            2: return 8'h81;
            3: return 8'h00;
            default: return 8'($urandom);
          endcase
        end
      endcase
    endfunction

    static function logic [63:0] random_word(int style);
      logic [63:0] word;
      for (int i = 0; i < 8; i++)
        word[8*i +: 8] = random_component(style, 128);
      return word;
    endfunction

    // Varied vectors draw one magnitude limit per vector; sparse ones have three strong beams over noise of 3
    static function void random_vector(int style, output logic [63:0] beat [BEATS]);
      int limit;
      int strong_beam [3];
      int beam;
      limit = 1 << $urandom_range(7);
      for (int s = 0; s < 3; s++)
        strong_beam[s] = int'($urandom_range(63));
      for (int k = 0; k < BEATS; k++) begin
        for (int i = 0; i < 8; i++) begin
          beam = 4 * k + i / 2;
          case (style)
            STYLE_VARIED: beat[k][8*i +: 8] = random_component(STYLE_VARIED, limit);
            STYLE_SPARSE: begin
              if (beam == strong_beam[0] || beam == strong_beam[1] || beam == strong_beam[2])
                beat[k][8*i +: 8] = 8'($urandom);
              else
                beat[k][8*i +: 8] = 8'(int'($urandom_range(6)) - 3);
            end
            default: beat[k][8*i +: 8] = random_component(style, 128);
          endcase
        end
      end
    endfunction

    static function void filled_vector(logic [7:0] i_value, logic [7:0] q_value, output logic [63:0] beat [BEATS]);
      for (int k = 0; k < BEATS; k++)
        beat[k] = {4{q_value, i_value}};
    endfunction

    static function logic [63:0] packet(logic [3:0] opcode, int user, int address, logic [31:0] data);
      return {opcode, 4'(user), 16'($urandom), 8'(address), data};
    endfunction

    static function logic [63:0] weight_low(int user, logic [31:0] data);
      return packet(OP_WEIGHT_LOW, user, $urandom, data);
    endfunction

    static function logic [63:0] weight_high(int user, int address, logic [31:0] data);
      return packet(OP_WEIGHT_HIGH, user, address, data);
    endfunction

    static function logic [63:0] row_scale(int user, logic [15:0] factor);
      return packet(OP_ROW_SCALE, user, $urandom, {16'($urandom), factor});
    endfunction

    static function logic [63:0] weight_threshold(int value);
      return packet(OP_WEIGHT_THRESHOLD, $urandom, $urandom, {24'($urandom), 8'(value)});
    endfunction

    static function logic [63:0] fraction(int value);
      return packet(OP_BEAM_THRESHOLD, $urandom, $urandom, {24'($urandom), 8'(value)});
    endfunction

    static function logic [63:0] swap();
      return packet(OP_BANK_SWAP, $urandom, $urandom, $urandom);
    endfunction

    static function logic [63:0] status_read(int address);
      return packet(OP_STATUS_READ, $urandom, address, $urandom);
    endfunction

    static function logic [63:0] reserved(logic [3:0] opcode);
      return packet(opcode, $urandom, $urandom, $urandom);
    endfunction

    // Opcode 0x0 or 0x8 to 0xF
    static function logic [3:0] reserved_opcode();
      return 4'($urandom_range(8, 16));
    endfunction

    // Weights of one bundle for every user; without full writes one weight low serves all 16 words of a user
    static function void bundle(ref packet_list list, input logic [3:0] tag, input int style, input bit full_writes);
      logic [63:0] word;
      for (int u = 0; u < USERS; u++) begin
        if (!full_writes) begin
          word = random_word(style);
          list.push_back(weight_low(u, word[31:0]));
        end
        for (int k = 0; k < BEATS; k++) begin
          word = random_word(style);
          if (full_writes)
            list.push_back(weight_low(u, word[31:0]));
          list.push_back(weight_high(u, {tag, 4'(k)}, word[63:32]));
        end
      end
    endfunction

    // Full writes with reserved packets that mimic real ones in between, and low halves staged for all users at once
    static function void mixed_bundle(ref packet_list list, input logic [3:0] tag);
      logic [63:0] word;
      for (int u = 0; u < USERS; u++) begin
        word = random_word(STYLE_FULL);
        list.push_back(weight_low(u, word[31:0]));
        for (int k = 0; k < BEATS - 1; k++) begin
          word = random_word(STYLE_FULL);
          if (k % 4 == 1)
            list.push_back(weight_low(u, word[31:0]));
          list.push_back(weight_high(u, {tag, 4'(k)}, word[63:32]));
          if ($urandom_range(3) == 0)
            list.push_back(packet(reserved_opcode(), u, {tag, 4'(k)}, $urandom));
        end
      end
      for (int u = USERS - 1; u >= 0; u--) begin
        word = random_word(STYLE_FULL);
        list.push_back(weight_low(u, word[31:0]));
      end
      for (int u = 0; u < USERS; u++) begin
        word = random_word(STYLE_FULL);
        list.push_back(weight_high(u, {tag, 4'hf}, word[63:32]));
      end
    endfunction

    static function void scales(ref packet_list list, input int style);
      for (int u = 0; u < USERS; u++) begin
        if (style == 0)
          list.push_back(row_scale(u, 16'($urandom_range(16'h0400, 16'h2000))));
        else
          list.push_back(row_scale(u, 16'($urandom)));
      end
    endfunction

    static function void registers(ref packet_list list);
      for (int a = 0; a <= REG_UNPAIRED; a++)
        list.push_back(status_read(a));
    endfunction

    // Users 0 to 6 hold weights for saturation, rounding at one half and threshold edges
    static function logic [63:0] edge_word(int user, int k);
      logic [63:0] word;
      int beam;
      for (int j = 0; j < 4; j++) begin
        beam = 4 * k + j;
        case (user)
          0: word[16*j +: 16] = {8'h00, 8'h7f};
          1: word[16*j +: 16] = beam < 32 ? {8'h00, 8'h80} : 16'h0000;
          2: word[16*j +: 16] = beam < 32 ? {8'h80, 8'h00} : 16'h0000;
          3: word[16*j +: 16] = {8'h80, 8'h80};
          4: word[16*j +: 16] = {8'h81, 8'h7f};
          5: word[16*j +: 16] = {8'h7f, 8'h80};
          6: word[16*j +: 16] = {8'(beam), 8'(-beam)};
          default: word[16*j +: 16] = {random_component(STYLE_EXTREME, 128), random_component(STYLE_EXTREME, 128)};
        endcase
      end
      return word;
    endfunction

    static function logic [15:0] edge_scale(int user);
      case (user)
        0: return 16'hffff;
        1: return 16'h0001;
        2: return 16'h0001;
        3: return 16'h1000;
        4: return 16'h8000;
        5: return 16'h0000;
        6: return 16'h0010;
        7: return 16'h0002;
        default: return 16'($urandom);
      endcase
    endfunction

    static function void edge_bundle(ref packet_list list, input logic [3:0] tag);
      logic [63:0] word;
      for (int u = 0; u < USERS; u++) begin
        for (int k = 0; k < BEATS; k++) begin
          word = edge_word(u, k);
          list.push_back(weight_low(u, word[31:0]));
          list.push_back(weight_high(u, {tag, 4'(k)}, word[63:32]));
        end
        list.push_back(row_scale(u, edge_scale(u)));
      end
    endfunction

    // Odd factors of every length from 1 to 16 bits
    static function logic [15:0] rounding_scale();
      int length;
      length = int'($urandom_range(1, 16));
      return 16'((1 << (length - 1)) | int'($urandom_range((1 << (length - 1)) - 1)) | 1);
    endfunction

    // A sum whose product with an odd factor is 2^19 + offset modulo 2^20, which puts it the offset away from a rounding
    // step. Offsets take both signs and sizes up to every power of two below the window, and the estimate never saturates.
    static function int rounding_target(logic [15:0] factor);
      longint inverse;
      longint residue;
      longint sum;
      longint rounded;
      int offset;
      bit negative;

      // Inverse modulo 2^20 by Newton steps, each doubling the bits that are right
      inverse = longint'(factor);
      repeat (3)
        inverse = (inverse * (2 - longint'(factor) * inverse)) & 64'hf_ffff;

      sum = 0;
      repeat (1000) begin
        offset = int'($urandom_range((1 << $urandom_range($clog2(ROUNDING_WINDOW))) - 1));
        if ($urandom_range(1) == 1)
          offset = -offset - 1;
        residue = ((64'sd524288 + longint'(offset)) * inverse) & 64'hf_ffff;
        negative = 1'($urandom);
        for (int side = 0; side < 2; side++) begin
          sum = (negative ^ side[0]) ? residue - 64'sd1048576 : residue;
          rounded = (sum * longint'({1'b0, factor}) + 64'sd524288) >>> 20;
          if (sum >= -ROUNDING_REACH && sum <= ROUNDING_REACH && rounded >= -2047 && rounded <= 2046)
            return int'(sum);
        end
      end
      return int'(sum);
    endfunction

    // Weights of one component for the rounding beams. Beam 2 is the one beam of 1 and takes the remainder by 127.
    // Beams 4k and 4k+1 share the two weights of the staged low half, which count 16 times each, and the other 31
    // beams of the high halves take the rest.
    static function void rounding_part(int target, output int weight [64]);
      int remaining;
      int reach_high;
      int reach_low;
      int count;
      int value;
      weight[2] = target % 127;
      if (weight[2] > 63)
        weight[2] -= 127;
      if (weight[2] < -63)
        weight[2] += 127;
      remaining = (target - weight[2]) / 127;
      reach_high = 127 * (2 * BEATS + 31);
      reach_low = -128 * (2 * BEATS + 31);
      for (int f = 0; f < 33; f++) begin
        count = f < 2 ? BEATS : 1;
        reach_high -= 127 * count;
        reach_low += 128 * count;
        value = int'($urandom_range(255)) - 128;
        while (remaining - count * value > reach_high)
          value++;
        while (remaining - count * value < reach_low)
          value--;
        remaining -= count * value;
        if (f < 2) begin
          for (int k = 0; k < BEATS; k++)
            weight[4*k+f] = value;
        end else if (f == 2) begin
          weight[3] = value;
        end else begin
          weight[4*((f-3)/2+1) + 2 + (f-3)%2] = value;
        end
      end
    endfunction

    static function void rounding_words(int target_i, int target_q, output logic [63:0] word [BEATS]);
      int weight_i [64];
      int weight_q [64];
      rounding_part(target_i, weight_i);
      rounding_part(target_q, weight_q);
      for (int k = 0; k < BEATS; k++) begin
        for (int j = 0; j < 4; j++)
          word[k][16*j +: 16] = {8'(weight_q[4*k+j]), 8'(weight_i[4*k+j])};
      end
    endfunction

    // Beam 2 is 1 and the others 127, turned by j^turn. A turn by j swaps the sums and negates one, which keeps
    // every product just as near its rounding step, on the other side when negated.
    static function void rounding_vector(int turn, output logic [63:0] beat [BEATS]);
      int value;
      for (int k = 0; k < BEATS; k++) begin
        for (int j = 0; j < 4; j++) begin
          value = (k == 0 && j == 2) ? 1 : 127;
          if (turn >= 2)
            value = -value;
          beat[k][16*j +: 16] = turn % 2 == 0 ? {8'h00, 8'(value)} : {8'(value), 8'h00};
        end
      end
    endfunction

    static function beam_entry idle();
      return {1'b0, 1'($urandom), 4'($urandom), $urandom, $urandom};
    endfunction

    // Tags of beats other than a start beat are random, since the slice reads the tag only with a start
    static function beam_entry beat(bit start, logic [3:0] tag, logic [63:0] data);
      return {1'b1, start, start ? tag : 4'($urandom), data};
    endfunction

    static function void vector(ref beam_list list, input logic [3:0] tag, input logic [63:0] data [BEATS]);
      for (int k = 0; k < BEATS; k++)
        list.push_back(beat(k == 0, tag, data[k]));
    endfunction

  endclass

endpackage
