// Stream pass datapath of the Taylor engine: read register, operand select, XOR and write register.
module afft_taylor_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read request from the sequencer
  input  logic         request_valid,
  input  logic [7:0]   request_address,
  input  logic [2:0]   request_source,
  input  logic [1:0]   request_target,
  input  logic         request_group,
  input  logic         request_first,
  input  logic [3:0]   request_high,
  input  logic [1:0]   request_low,
  input  logic         request_keep,
  input  logic         request_sum,
  input  logic [1:0]   request_shift,

  // SRAM read data, valid the cycle after the request
  input  logic [255:0] row_data,
  input  logic [255:0] intermediate0_data,
  input  logic [255:0] intermediate1_data,

  // Write back to an intermediate SRAM
  output logic         store_valid,
  output logic [1:0]   store_target,
  output logic [7:0]   store_address,
  output logic [255:0] store_data,

  // Group pass words
  output logic         group_valid,
  output logic [1:0]   group_index,
  output logic         group_first,
  output logic [255:0] group_word,

  output logic         busy
);

  // ACCESS STAGE
  logic       access_valid;
  logic [2:0] access_source;
  logic [1:0] access_target;
  logic [7:0] access_address;
  logic       access_group;
  logic       access_first;
  logic [3:0] access_high;
  logic [1:0] access_low;
  logic       access_keep;
  logic       access_sum;
  logic [1:0] access_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_source <= 3'b000;
      access_target <= 2'b00;
      access_group <= 1'b0;
      access_high <= 4'b0000;
      access_low <= 2'b00;
      access_keep <= 1'b0;
      access_sum <= 1'b0;
    end else begin
      access_valid <= request_valid;
      access_source <= request_source;
      access_target <= request_target;
      access_group <= request_group;
      access_high <= request_high;
      access_low <= request_low;
      access_keep <= request_keep;
      access_sum <= request_sum;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= request_address;
    access_first <= request_first;
    access_shift <= request_shift;
  end

  // LANE SELECT DECODE
  // Lanes below B take the low operand, and B is at most 2. The read
  // operand is rotated by B, so each lane picks one of three read lanes.
  logic [3:0] next_select_previous;
  logic [3:0] next_select_sum;
  logic [3:0] next_select_write;
  logic [3:0] next_select_read [3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    logic use_low;
    logic read_lane;

    if (lane < 2) begin : g_low
      assign use_low = (access_shift > 2'(lane));
    end else begin : g_high
      assign use_low = 1'b0;
    end
    assign read_lane = use_low ? access_low[1] : access_high[2];
    assign next_select_previous[lane] = ~use_low & access_high[0];
    assign next_select_sum[lane] = use_low ? access_low[0] : access_high[1];
    assign next_select_write[lane] = ~use_low & access_high[3];
    assign next_select_read[0][lane] = read_lane & (access_shift == 2'd0);
    assign next_select_read[1][lane] = read_lane & (access_shift == 2'd1);
    assign next_select_read[2][lane] = read_lane & (access_shift == 2'd2);
  end

  // WORD STAGE CONTROL
  logic       word_valid;
  logic [1:0] word_target;
  logic [7:0] word_address;
  logic       word_group;
  logic       word_first;
  logic       word_keep;
  logic       word_sum;
  logic [2:0] word_rotate;
  logic [3:0] select_previous;
  logic [3:0] select_sum;
  logic [3:0] select_write;
  logic [3:0] select_read [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_target <= 2'b00;
      word_group <= 1'b0;
      word_keep <= 1'b0;
      word_sum <= 1'b0;
      select_previous <= 4'b0000;
      select_sum <= 4'b0000;
      select_write <= 4'b0000;
      select_read[0] <= 4'b0000;
      select_read[1] <= 4'b0000;
      select_read[2] <= 4'b0000;
    end else begin
      word_valid <= access_valid;
      word_target <= access_target;
      word_group <= access_group;
      word_keep <= access_keep;
      word_sum <= access_sum;
      select_previous <= next_select_previous;
      select_sum <= next_select_sum;
      select_write <= next_select_write;
      select_read[0] <= next_select_read[0];
      select_read[1] <= next_select_read[1];
      select_read[2] <= next_select_read[2];
    end
  end

  always_ff @(posedge clk) begin
    word_address <= access_address;
    word_first <= access_first;
    word_rotate[0] <= (access_shift == 2'd0);
    word_rotate[1] <= (access_shift == 2'd1);
    word_rotate[2] <= (access_shift == 2'd2);
  end

  // STORE STAGE CONTROL
  logic       store_sum;
  logic [2:0] store_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_target <= 2'b00;
      store_sum <= 1'b0;
    end else begin
      store_valid <= word_valid & ~word_group;
      store_target <= word_group ? 2'b00 : word_target;
      store_sum <= word_valid & word_sum;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= word_address;
    store_rotate <= word_rotate;
  end

  // CLOCK GATES
  // Data registers carry no reset and are clocked only while their stage
  // holds a word.
  logic read_clk;
  logic stream_clk;
  logic previous_clk;
  logic sum_clk;

  afft_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  afft_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (access_valid | word_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  afft_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (word_valid & word_keep),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  afft_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (store_valid & store_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // READ REGISTER
  logic [255:0] read_word;

  always_ff @(posedge read_clk) begin
    read_word <= ({256{access_source[0]}} & row_data)
               | ({256{access_source[1]}} & intermediate0_data)
               | ({256{access_source[2]}} & intermediate1_data);
  end

  // OPERAND AND WRITE WORD
  // The operand register holds the value that the word now in the read
  // register XORs in. It is loaded while the previous word of the column
  // passes, from prev, S, the rotated read word or, for t = 2, the word
  // being written.
  logic [255:0] operand;
  logic [255:0] write_word;
  logic [255:0] previous;
  logic [255:0] sum;
  logic [255:0] write_next;
  logic [255:0] operand_next;
  logic [255:0] read_rotated;
  logic [255:0] write_rotated;

  assign write_next = read_word ^ operand;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int LOW = 64 * lane;
    localparam int BACK1 = 64 * ((lane + 3) % 4);
    localparam int BACK2 = 64 * ((lane + 2) % 4);

    assign operand_next[LOW +: 64] = ({64{select_previous[lane]}} & previous[LOW +: 64])
                                   | ({64{select_sum[lane]}} & sum[LOW +: 64])
                                   | ({64{select_read[0][lane]}} & read_word[LOW +: 64])
                                   | ({64{select_read[1][lane]}} & read_word[BACK1 +: 64])
                                   | ({64{select_read[2][lane]}} & read_word[BACK2 +: 64])
                                   | ({64{select_write[lane]}} & write_next[LOW +: 64]);

    assign read_rotated[LOW +: 64] = ({64{word_rotate[0]}} & read_word[LOW +: 64])
                                   | ({64{word_rotate[1]}} & read_word[BACK1 +: 64])
                                   | ({64{word_rotate[2]}} & read_word[BACK2 +: 64]);

    assign write_rotated[LOW +: 64] = ({64{store_rotate[0]}} & write_word[LOW +: 64])
                                    | ({64{store_rotate[1]}} & write_word[BACK1 +: 64])
                                    | ({64{store_rotate[2]}} & write_word[BACK2 +: 64]);
  end

  always_ff @(posedge stream_clk) begin
    operand <= operand_next;
    write_word <= write_next;
  end

  // PREV AND S
  // Both are stored rotated by B, so that the operand select needs no shift.
  always_ff @(posedge previous_clk) begin
    previous <= read_rotated;
  end

  always_ff @(posedge sum_clk) begin
    sum <= write_rotated;
  end

  // OUTPUTS
  assign store_data = write_word;
  assign group_valid = word_valid & word_group;
  assign group_index = word_address[1:0];
  assign group_first = word_first;
  assign group_word = read_word;
  assign busy = access_valid | word_valid | store_valid;

  // CHECKS
  // The checks are armed by a reset at least two edges long. From a random
  // power-up state rst_n can fall for one edge alone, before the logic that
  // feeds this module has been reset.
  logic [1:0] reset_history = 2'b00;   // reset seen on each recent edge, newest in bit 0
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], ~rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  logic source_single;
  logic target_single;

  assign source_single = (access_source == 3'b001) | (access_source == 3'b010) | (access_source == 3'b100);
  assign target_single = (store_target == 2'b01) | (store_target == 2'b10);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !access_valid || source_single);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !store_valid || target_single);

endmodule
