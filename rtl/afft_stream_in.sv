// Input stream slave with row framing and the external-to-internal basis change.
module afft_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         accept_rows,

  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,

  output logic         wr_valid,
  output logic [7:0]   wr_index,
  output logic [255:0] wr_data,
  output logic         wr_commit,
  output logic         wr_discard,
  input  logic         wr_ready,

  output logic         early_last,
  output logic         missing_last,
  output logic         between_rows
);

  // A row end must reach the row buffer before wr_ready is trusted again.
  // That takes two pipeline edges, one for the buffer state and one spare.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // PORT HANDSHAKE
  logic ready_q;
  logic accept;

  assign in_tready = port_enable & ready_q;
  assign accept = in_tvalid & in_tready;

  // FRAMING
  logic [7:0] count_q;     // beat number within the row
  logic       discarding_q;
  logic       row_open_q;  // a row or a discard has started and not ended
  logic [2:0] settle_q;

  logic       expect_last;
  logic       framed;
  logic       write_beat;
  logic       commit_beat;
  logic       early;
  logic       missing;
  logic       ending;
  logic       row_open_next;
  logic [2:0] settle_next;
  logic       start_allowed;

  assign expect_last = (count_q == 8'd255);
  assign framed = accept & ~discarding_q;
  assign write_beat = framed & ~in_tlast & ~expect_last;
  assign commit_beat = framed & in_tlast & expect_last;
  assign early = framed & in_tlast & ~expect_last;
  assign missing = framed & ~in_tlast & expect_last;
  assign ending = accept & in_tlast;

  assign row_open_next = (row_open_q | accept) & ~ending;
  assign settle_next = ending ? SETTLE_CYCLES : (settle_q == 3'd0 ? 3'd0 : settle_q - 3'd1);
  assign start_allowed = (settle_next == 3'd0) & accept_rows & wr_ready;

  // Ready is registered, so a new row is admitted only from the cycle after
  // the previous row end and only while enabled with a free buffer half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd0;
      discarding_q <= 1'b0;
      row_open_q <= 1'b0;
      settle_q <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (framed) begin
        count_q <= early ? 8'd0 : count_q + 8'd1;
      end
      discarding_q <= missing | (discarding_q & ~ending);
      row_open_q <= row_open_next;
      settle_q <= settle_next;
      ready_q <= row_open_next | start_allowed;
    end
  end

  assign between_rows = ~row_open_q & (settle_q == 3'd0);

  // INPUT REGISTER
  logic         input_clk;
  logic [255:0] input_data;
  logic         input_write;
  logic         input_commit;
  logic         input_discard;
  logic         input_early;
  logic         input_missing;
  logic [7:0]   input_index;

  afft_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_tdata;
  end

  // An early last on beat 0 leaves nothing in the row buffer to discard.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= 1'b0;
      input_commit <= 1'b0;
      input_discard <= 1'b0;
      input_early <= 1'b0;
      input_missing <= 1'b0;
    end else begin
      input_write <= write_beat | commit_beat;
      input_commit <= commit_beat;
      input_discard <= missing | (early & (count_q != 8'd0));
      input_early <= early;
      input_missing <= missing;
    end
  end

  always_ff @(posedge clk) begin
    if (framed) begin
      input_index <= count_q;
    end
  end

  // BASIS CHANGE
  logic [255:0] internal_data;

  afft_basis_change #(
    .TO_EXTERNAL (1'b0)
  ) u_basis0 (
    .value_in  (input_data[63:0]),
    .value_out (internal_data[63:0])
  );

  afft_basis_change #(
    .TO_EXTERNAL (1'b0)
  ) u_basis1 (
    .value_in  (input_data[127:64]),
    .value_out (internal_data[127:64])
  );

  afft_basis_change #(
    .TO_EXTERNAL (1'b0)
  ) u_basis2 (
    .value_in  (input_data[191:128]),
    .value_out (internal_data[191:128])
  );

  afft_basis_change #(
    .TO_EXTERNAL (1'b0)
  ) u_basis3 (
    .value_in  (input_data[255:192]),
    .value_out (internal_data[255:192])
  );

  // ROW BUFFER WRITE REGISTER
  logic write_clk;

  afft_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (input_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= internal_data;
    wr_index <= input_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_commit <= 1'b0;
      wr_discard <= 1'b0;
      early_last <= 1'b0;
      missing_last <= 1'b0;
    end else begin
      wr_valid <= input_write;
      wr_commit <= input_commit;
      wr_discard <= input_discard;
      early_last <= input_early;
      missing_last <= input_missing;
    end
  end

  // ASSERTIONS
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

  a_ready_gate: assert property (@(posedge clk) port_enable || !in_tready);
  a_commit_is_last: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !wr_commit || (wr_valid && wr_index == 8'd255));
  a_discard_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(wr_discard && wr_valid));

endmodule
