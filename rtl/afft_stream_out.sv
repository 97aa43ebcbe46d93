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

  // OUTPUT STAGE CONTROL
  // A spare register behind the port register lets the FIFOs pop on
  // registered state alone. out_tready only decides whether the port
  // register advances and stays a few gates from the clock gates and flags,
  // because its port budget leaves under half a cycle inside the tile.
  logic       port_valid_q;   // out_tdata holds a beat
  logic       spare_free_q;   // no second beat waits behind it
  logic       spare_valid_q;  // data select copy of ~spare_free_q
  logic       spare_last_q;
  logic       pop;
  logic       pending;
  logic       advance;
  logic       port_load;
  logic       spare_load;
  logic [3:0] head_valid;
  logic [3:0] head_last;
  logic [3:0] coset_empty;

  assign pop = (&head_valid) & spare_free_q;
  assign pending = ~spare_free_q | pop;
  assign advance = ~port_valid_q | (out_tready & port_enable);
  assign port_load = advance & pending;
  assign spare_load = ~advance & pop;

  assign out_tvalid = port_enable & port_valid_q;

  // The spare flag is held twice, inverted for the pop and the flags, and
  // true for the 513 data selects, so that the pop never waits for the
  // buffer tree of the selects. Being complements, the copies never merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      spare_free_q <= 1'b1;
      spare_valid_q <= 1'b0;
      out_tlast <= 1'b0;
    end else begin
      port_valid_q <= pending | ~advance;
      spare_free_q <= ~pending | advance;
      spare_valid_q <= pending & ~advance;
      if (port_load) begin
        out_tlast <= spare_valid_q ? spare_last_q : head_last[0];
      end
    end
  end

  // Last flag of the spare beat
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last_q <= head_last[0];
    end
  end

  assign empty = (&coset_empty) & ~port_valid_q & spare_free_q;

  // CHECK ARMING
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
    logic               more_waiting;  // an entry besides the head holds a beat
    logic [CREDITS-1:0] entry_last;
    logic [127:0]       entry_data [CREDITS];
    logic [127:0]       head_data;
    logic               credit_q;
    logic               spare_clk;
    logic [127:0]       spare_data_q;
    logic               port_clk;
    logic [127:0]       port_data_q;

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
    // The head is valid whenever any entry is. That flag has its own flop,
    // and its next value is chosen by the pop last, so the pop stays short
    // on both sides.
    assign entry_valid_next = (entry_valid & ~(pop ? read_select : '0)) | (arrive_valid ? write_select : '0);
    assign more_waiting = |(entry_valid & ~read_select);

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
        if (pop) begin
          read_select <= {read_select[CREDITS-2:0], read_select[CREDITS-1]};
        end
        entry_valid <= entry_valid_next;
        head_valid_q <= arrive_valid | (pop ? more_waiting : head_valid_q);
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
        credit_q <= pop;
      end
    end

    assign res_credit[c] = credit_q;

    // Spare register
    afft_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data_q <= head_data;
    end

    // Output register
    // Cleared in reset so that the tile port never shows unknown data.
    afft_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (port_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        port_data_q <= '0;
      end else if (spare_valid_q) begin
        port_data_q <= spare_data_q;
      end else begin
        port_data_q <= head_data;
      end
    end

    assign out_tdata[128*c +: 128] = port_data_q;

    // Credits bound the FIFO, so a beat never arrives at a full entry.
    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(arrive_valid && (|(write_select & entry_valid))));
    a_head_valid: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      head_valid_q == (|(read_select & entry_valid)));
  end

  // ASSERTIONS
  a_aligned_last: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !pop || (&head_last) || !(|head_last));
  a_spare_behind_port: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    spare_free_q || port_valid_q);
  a_spare_copies: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    spare_valid_q == !spare_free_q);

endmodule
