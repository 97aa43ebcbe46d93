// Output stream master that joins the four coset results behind credit-managed FIFOs.
module afft_stream_out #(
  parameter int CREDITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_last,
  input  logic [511:0] res_data,   // coset c in bits 128c+127 to 128c
  output logic [3:0]   res_credit,

  output logic [511:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,

  output logic         empty
);

  // OUTPUT HANDSHAKE
  logic       out_valid_q;
  logic       taken;
  logic       load;
  logic [3:0] head_valid;
  logic [3:0] head_last;
  logic [3:0] coset_empty;

  assign out_tvalid = port_enable & out_valid_q;
  assign taken = out_tvalid & out_tready;
  assign load = (&head_valid) & (~out_valid_q | taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_tlast <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~taken);
      if (load) begin
        out_tlast <= head_last[0];
      end
    end
  end

  assign empty = (&coset_empty) & ~out_valid_q;

  // COSET LANES
  for (genvar c = 0; c < 4; c++) begin : g_coset
    logic               arrive_valid;
    logic               arrive_last;
    logic [127:0]       arrive_data;
    logic               arrive_clk;
    logic [CREDITS-1:0] write_select;  // one-hot
    logic [CREDITS-1:0] read_select;   // one-hot
    logic [CREDITS-1:0] entry_valid;
    logic [CREDITS-1:0] entry_valid_next;
    logic               head_valid_q;
    logic [CREDITS-1:0] entry_last;
    logic [127:0]       entry_data [CREDITS];
    logic [127:0]       head_data;
    logic               credit_q;
    logic               out_clk;
    logic [127:0]       out_data_q;

    // Arrival register
    afft_clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (res_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clk)
    );

    always_ff @(posedge arrive_clk) begin
      arrive_data <= res_data[128*c +: 128];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid <= 1'b0;
        arrive_last <= 1'b0;
      end else begin
        arrive_valid <= res_valid[c];
        arrive_last <= res_last[c];
      end
    end

    // FIFO pointers and occupancy
    // The head is valid whenever any entry is, so that flag is kept in its
    // own flop to shorten the path from out_tready to the load.
    assign entry_valid_next = (entry_valid & ~(load ? read_select : '0)) | (arrive_valid ? write_select : '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= CREDITS'(1);
        read_select <= CREDITS'(1);
        entry_valid <= '0;
        head_valid_q <= 1'b0;
      end else begin
        if (arrive_valid) begin
          write_select <= {write_select[CREDITS-2:0], write_select[CREDITS-1]};
        end
        if (load) begin
          read_select <= {read_select[CREDITS-2:0], read_select[CREDITS-1]};
        end
        entry_valid <= entry_valid_next;
        head_valid_q <= |entry_valid_next;
      end
    end

    // FIFO storage, one clock gate per entry
    for (genvar e = 0; e < CREDITS; e++) begin : g_entry
      logic         entry_clk;
      logic [127:0] data_q;
      logic         last_q;

      afft_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrive_valid & write_select[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= arrive_data;
        last_q <= arrive_last;
      end

      assign entry_data[e] = data_q;
      assign entry_last[e] = last_q;
    end

    // Head of FIFO
    always_comb begin
      head_data = '0;
      for (int e = 0; e < CREDITS; e++) begin
        head_data = head_data | (read_select[e] ? entry_data[e] : '0);
      end
    end

    assign head_valid[c] = head_valid_q;
    assign head_last[c] = |(read_select & entry_last);
    assign coset_empty[c] = ~arrive_valid & ~(|entry_valid);

    // Credit return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= load;
      end
    end

    assign res_credit[c] = credit_q;

    // Output register
    // Cleared in reset so that the tile port never shows unknown data.
    afft_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        out_data_q <= '0;
      end else begin
        out_data_q <= head_data;
      end
    end

    assign out_tdata[128*c +: 128] = out_data_q;

    // Credits bound the FIFO, so a beat never arrives at a full entry.
    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(arrive_valid && (|(write_select & entry_valid))));
    a_head_valid: assert property (@(posedge clk) disable iff (!rst_n)
      head_valid_q == (|(read_select & entry_valid)));
  end

  // ASSERTIONS
  a_aligned_last: assert property (@(posedge clk) disable iff (!rst_n)
    !load || (&head_last) || !(|head_last));

endmodule
