// Config packet decoder. Packets execute one at a time from the head of the packet FIFO: weight and row-scale
// packets go out on the write bus, a beam threshold is stored here, and a status read executes only in the cycle in
// which its response enters the response FIFO. A weight threshold or a bank swap is held until the replay reaches a
// boundary, and no later packet executes while it waits. A weight high goes out only when its user has a low half
// staged since the last core reset, so a reset between the two halves never writes a mixed word.
module beq_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        packet_valid,
  output logic        packet_ready,
  input  logic [47:0] packet,

  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response,

  input  logic        vector_done,
  input  logic        vector_short,
  input  logic        beat_stray,

  input  logic        boundary,
  output logic        swap_launch,
  output logic [7:0]  fraction,

  output logic        wr_valid,
  output logic [15:0] wr_addr,
  output logic [31:0] wr_data
);

  localparam logic [3:0]  OP_WEIGHT_LOW = 4'h1;
  localparam logic [3:0]  OP_WEIGHT_HIGH = 4'h2;
  localparam logic [3:0]  OP_ROW_SCALE = 4'h3;
  localparam logic [3:0]  OP_WEIGHT_THRESHOLD = 4'h4;
  localparam logic [3:0]  OP_BEAM_THRESHOLD = 4'h5;
  localparam logic [3:0]  OP_BANK_SWAP = 4'h6;
  localparam logic [3:0]  OP_STATUS_READ = 4'h7;
  localparam logic [31:0] IDENTIFICATION = 32'h4245_5101;

  // Write bus address spaces and registers
  localparam logic [1:0]  SPACE_LOW = 2'd0;
  localparam logic [1:0]  SPACE_HIGH = 2'd1;
  localparam logic [1:0]  SPACE_REGISTER = 2'd2;
  localparam logic [7:0]  REG_ROW_SCALE = 8'h00;
  localparam logic [7:0]  REG_WEIGHT_THRESHOLD = 8'h01;

  logic [3:0] opcode;
  logic [3:0] user;
  logic [7:0] address;
  logic [31:0] data;

  assign opcode = packet[47:44];
  assign user = packet[43:40];
  assign address = packet[39:32];
  assign data = packet[31:0];

  logic swap_pending;
  logic threshold_pending;
  logic [7:0] threshold_next;
  logic execute;
  logic is_status;
  logic is_write;
  logic is_reserved;
  logic threshold_launch;
  logic [15:0] staged;
  logic high_unpaired;
  logic launch;

  // Execute
  assign is_status = (opcode == OP_STATUS_READ);
  assign is_write = (opcode == OP_WEIGHT_LOW) | (opcode == OP_WEIGHT_HIGH) | (opcode == OP_ROW_SCALE);
  assign is_reserved = (opcode == 4'h0) | opcode[3];
  assign packet_ready = run & ~swap_pending & ~threshold_pending & (~is_status | response_ready);
  assign execute = packet_valid & packet_ready;
  assign threshold_launch = threshold_pending & boundary;
  assign swap_launch = swap_pending & boundary;
  assign high_unpaired = (opcode == OP_WEIGHT_HIGH) & ~staged[user];
  assign launch = execute & is_write & ~high_unpaired;

  // Staged halves
  always_ff @(posedge clk) begin
    if (rst)
      staged <= '0;
    else if (execute && opcode == OP_WEIGHT_LOW)
      staged[user] <= 1'b1;
  end

  logic [15:0] vectors_done;
  logic [15:0] vectors_short;
  logic [15:0] beats_stray;
  logic [15:0] packets_reserved;
  logic [15:0] highs_unpaired;
  logic [7:0]  threshold_sent;
  logic        active_bank;

  // Status read
  assign response_valid = execute & is_status;

  always_comb begin
    case (address)
      8'h00: response = IDENTIFICATION;
      8'h01: response = {16'd0, vectors_done};
      8'h02: response = {16'd0, vectors_short};
      8'h03: response = {16'd0, beats_stray};
      8'h04: response = {16'd0, packets_reserved};
      8'h05: response = {24'd0, fraction};
      8'h06: response = {24'd0, threshold_sent};
      8'h07: response = {31'd0, active_bank};
      8'h08: response = {16'd0, highs_unpaired};
      default: response = 32'd0;
    endcase
  end

  // Held weight threshold and swap
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      threshold_pending <= 1'b0;
    end else begin
      swap_pending <= (swap_pending & ~boundary) | (execute & (opcode == OP_BANK_SWAP));
      threshold_pending <= (threshold_pending & ~boundary) | (execute & (opcode == OP_WEIGHT_THRESHOLD));
    end
  end

  always_ff @(posedge clk) begin
    if (execute && opcode == OP_WEIGHT_THRESHOLD)
      threshold_next <= data[7:0];
  end

  // Config registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fraction <= 8'd0;
      threshold_sent <= 8'd0;
      active_bank <= 1'b0;
    end else begin
      if (execute && opcode == OP_BEAM_THRESHOLD)
        fraction <= data[7:0];
      if (threshold_launch)
        threshold_sent <= threshold_next;
      active_bank <= active_bank ^ swap_launch;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      vectors_done <= 16'd0;
      vectors_short <= 16'd0;
      beats_stray <= 16'd0;
      packets_reserved <= 16'd0;
      highs_unpaired <= 16'd0;
    end else begin
      vectors_done <= vectors_done + 16'(vector_done);
      vectors_short <= vectors_short + 16'(vector_short);
      beats_stray <= beats_stray + 16'(beat_stray);
      packets_reserved <= packets_reserved + 16'(execute & is_reserved);
      highs_unpaired <= highs_unpaired + 16'(execute & high_unpaired);
    end
  end

  // Write bus launch registers
  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= launch | threshold_launch;
  end

  always_ff @(posedge clk) begin
    if (threshold_launch) begin
      wr_addr <= {4'd0, SPACE_REGISTER, 2'd0, REG_WEIGHT_THRESHOLD};
      wr_data <= {24'd0, threshold_next};
    end else if (launch) begin
      case (opcode)
        OP_WEIGHT_LOW: wr_addr <= {user, SPACE_LOW, 2'd0, address};
        OP_WEIGHT_HIGH: wr_addr <= {user, SPACE_HIGH, 2'd0, address};
        default: wr_addr <= {user, SPACE_REGISTER, 2'd0, REG_ROW_SCALE};
      endcase
      wr_data <= data;
    end
  end

endmodule
