// Taylor engine group pass: the 16 x 16 network per group of four words and the broadcast register.
module afft_taylor_group
  import afft_field_pkg::TAYLOR_GROUP;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Words of the group pass, ascending, one a cycle
  input  logic         group_valid,
  input  logic [1:0]   group_index,   // word within its group
  input  logic         group_first,
  input  logic [255:0] group_word,

  output logic         bc_valid,
  output logic         bc_first,
  output logic [255:0] bc_data,

  output logic         busy
);

  // WORD SELECTS
  // Output word j of a group depends only on input words j to 3. Each
  // arriving input word adds its share to output words 0 to its own index,
  // and output word j is complete once input word 3 has been added.
  logic [3:0] index_select;
  logic [3:0] term_load;

  assign index_select = 4'b0001 << group_index;

  assign term_load[0] = group_valid;
  assign term_load[1] = group_valid & (group_index != 2'd0);
  assign term_load[2] = group_valid & group_index[1];
  assign term_load[3] = group_valid & (group_index == 2'd3);

  // NETWORK TERMS
  // A term register loads only for the input words that reach its output
  // word, so an input lane that those words all use needs no select.
  logic [255:0] term_next [4];

  for (genvar output_word = 0; output_word < 4; output_word++) begin : g_output_word
    localparam logic [3:0] LIVE = 4'b1111 << output_word;

    for (genvar output_lane = 0; output_lane < 4; output_lane++) begin : g_output_lane
      localparam logic [15:0] ROW = TAYLOR_GROUP[16 * (4 * output_word + output_lane) +: 16];
      logic [63:0] share [4];

      for (genvar input_lane = 0; input_lane < 4; input_lane++) begin : g_input_lane
        localparam logic [3:0] TAPS = {ROW[12 + input_lane], ROW[8 + input_lane],
                                       ROW[4 + input_lane], ROW[input_lane]} & LIVE;
        logic pick;

        if (TAPS == LIVE) begin : g_always
          assign pick = 1'b1;
        end else begin : g_selected
          assign pick = |(TAPS & index_select);
        end
        assign share[input_lane] = {64{pick}} & group_word[64 * input_lane +: 64];
      end

      assign term_next[output_word][64 * output_lane +: 64] = share[0] ^ share[1] ^ share[2] ^ share[3];
    end
  end

  // STAGE CONTROL
  logic [3:0] sum_load;
  logic [2:0] sum_clear;
  logic       sum_first;
  logic [1:0] sum_index;
  logic [3:0] delay_valid;
  logic [1:0] delay_index [4];
  logic [3:0] delay_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_load <= 4'b0000;
      sum_clear <= 3'b000;
      sum_first <= 1'b0;
      delay_valid <= 4'b0000;
      delay_first <= 4'b0000;
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
    end else begin
      sum_load <= term_load;
      sum_clear <= group_valid ? index_select[2:0] : 3'b000;
      sum_first <= group_valid & group_first;
      delay_valid <= {delay_valid[2:0], sum_load[0]};
      delay_first <= {delay_first[2:0], sum_first};
      bc_valid <= delay_valid[3];
      bc_first <= delay_first[3];
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= group_index;
    delay_index[0] <= sum_index;
    delay_index[1] <= delay_index[0];
    delay_index[2] <= delay_index[1];
    delay_index[3] <= delay_index[2];
  end

  // TERM AND ACCUMULATOR REGISTERS
  // Accumulator j restarts with input word j of the next group in the same
  // cycle that the broadcast register takes its finished value.
  logic [255:0] accumulator [4];

  for (genvar output_word = 0; output_word < 4; output_word++) begin : g_register
    logic         term_clk;
    logic         sum_clk;
    logic [255:0] term;
    logic [255:0] sum;

    afft_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (term_load[output_word]),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    afft_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_load[output_word]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge term_clk) begin
      term <= term_next[output_word];
    end

    if (output_word == 3) begin : g_last
      always_ff @(posedge sum_clk) begin
        sum <= term;
      end
    end else begin : g_sum
      always_ff @(posedge sum_clk) begin
        sum <= ({256{~sum_clear[output_word]}} & sum) ^ term;
      end
    end

    assign accumulator[output_word] = sum;
  end

  // BROADCAST REGISTER
  logic output_clk;

  afft_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (delay_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bc_data <= accumulator[delay_index[3]];
  end

  assign busy = group_valid | sum_load[0] | (delay_valid != 4'b0000) | bc_valid;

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

  // A row leaves as 256 consecutive words with bc_first on word 0. The
  // counter exists for the checks only.
  logic [7:0] bc_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_count <= 8'd0;
    end else if (bc_valid) begin
      bc_count <= bc_count + 8'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !bc_valid || (bc_first == (bc_count == 8'd0)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) bc_valid || bc_count == 8'd0);

endmodule
