// Unit testbench of the row buffer and the Taylor engine against the reference conversion.
`timescale 1ns / 1ps

module taylor_unit_tb;

  localparam int ROWS = 6;              // rows in the vector files
  localparam int STEADY_ROWS = 4;       // first rows, sent with broadcast_allow held high
  localparam int OUTPUTS = ROWS + 1;    // the row sent after the core reset comes out last
  localparam int TIMEOUT = 60000;

  // Row that each broadcast must carry, and the cycles for which
  // broadcast_allow drops after its broadcast_start
  localparam int ORDER [OUTPUTS] = '{0, 1, 2, 3, 4, 5, 4};
  localparam int HOLD [OUTPUTS] = '{0, 0, 0, 1, 4000, 200, 0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [255:0] rows [ROWS * 256];
  logic [255:0] expected [ROWS * 256];
  string        cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/taylor_rows.hex"}, rows);
    $readmemh({cases, "/taylor_broadcast.hex"}, expected);
  end

  // DEVICE UNDER TEST
  logic         wr_valid = 1'b0;
  logic [7:0]   wr_index = 8'd0;
  logic [255:0] wr_data = '0;
  logic         wr_commit = 1'b0;
  logic         wr_discard = 1'b0;
  logic         wr_ready;
  logic         rd_row_valid;
  logic         rd_enable;
  logic [7:0]   rd_address;
  logic [255:0] rd_data;
  logic         rd_row_done;
  logic         row_buffer_empty;
  logic         broadcast_allow = 1'b1;
  logic         broadcast_start;
  logic         bc_valid;
  logic         bc_first;
  logic [255:0] bc_data;
  logic         idle;

  afft_row_buffer u_row_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data),
    .wr_commit    (wr_commit),
    .wr_discard   (wr_discard),
    .wr_ready     (wr_ready),
    .rd_row_valid (rd_row_valid),
    .rd_enable    (rd_enable),
    .rd_address   (rd_address),
    .rd_data      (rd_data),
    .rd_row_done  (rd_row_done),
    .empty        (row_buffer_empty)
  );

  afft_taylor u_taylor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rd_row_valid    (rd_row_valid),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (rd_data),
    .rd_row_done     (rd_row_done),
    .broadcast_allow (broadcast_allow),
    .broadcast_start (broadcast_start),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_data         (bc_data),
    .idle            (idle)
  );

  // STREAM SIDE
  // Inputs change 100 ps after the edge. Beat 0 waits for wr_ready, later
  // beats come with random gaps.
  task automatic send_beats(input int row, input int beats, input int gap_percent);
    int beat;
    beat = 0;
    while (beat < beats) begin
      @(posedge clk);
      #0.1;
      wr_valid = 1'b0;
      wr_commit = 1'b0;
      if ((beat > 0 || wr_ready) && $urandom_range(99) >= gap_percent) begin
        wr_valid = 1'b1;
        wr_index = 8'(beat);
        wr_data = rows[256 * row + beat];
        wr_commit = (beat == 255);
        beat++;
      end
    end
    @(posedge clk);
    #0.1;
    wr_valid = 1'b0;
    wr_commit = 1'b0;
  endtask

  int row_out = 0;

  // Rows 0 to 5 in order, a discarded part row before row 5. Then row 3 is
  // sent again and lost to a core reset in its fourth pass, and row 4 follows.
  initial begin
    void'($urandom(7));
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      if (row == ROWS - 1) begin
        send_beats(ROWS - 2, 77, 0);
        @(posedge clk);
        #0.1;
        wr_discard = 1'b1;
        @(posedge clk);
        #0.1;
        wr_discard = 1'b0;
      end
      send_beats(row, 256, (row < STEADY_ROWS) ? 0 : 30);
    end
    wait (row_out == ROWS);
    send_beats(3, 256, 0);
    @(posedge rd_row_done);
    repeat (2 * 259 + 100) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    send_beats(4, 256, 10);
  end

  // BROADCAST PERMISSION
  // Held high for the first rows to measure the row time, then dropped at
  // every broadcast_start for a while, as the control does.
  initial begin
    int started;
    started = 0;
    forever begin
      @(posedge clk);
      if (broadcast_start) begin
        if (HOLD[started] > 0) begin
          #0.1;
          broadcast_allow = 1'b0;
          repeat (HOLD[started]) @(posedge clk);
          #0.1;
          broadcast_allow = 1'b1;
        end
        started++;
      end
    end
  end

  // BROADCAST CHECK
  int cycle = 0;
  int word_out = 0;
  int row_errors [OUTPUTS];
  int protocol_errors = 0;
  int last_start = -1;
  int row_cycles = 0;
  int starts = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      word_out = 0;
    end else begin
      if (broadcast_start) begin
        if (last_start >= 0 && starts < STEADY_ROWS) begin
          row_cycles = cycle - last_start;
          $display("row %0d started %0d cycles after the previous one", starts, row_cycles);
        end
        last_start = cycle;
        starts++;
      end
      if (bc_valid) begin
        if (bc_first != (word_out == 0)) begin
          protocol_errors++;
          $display("ERROR: bc_first %0b on word %0d of output %0d", bc_first, word_out, row_out);
        end
        if (row_out >= OUTPUTS) begin
          protocol_errors++;
          $display("ERROR: unexpected broadcast word");
        end else if (bc_data !== expected[256 * ORDER[row_out] + word_out]) begin
          if (row_errors[row_out] < 4) begin
            $display("ERROR: output %0d word %0d is %h, expected %h", row_out, word_out, bc_data,
                     expected[256 * ORDER[row_out] + word_out]);
          end
          row_errors[row_out]++;
        end
        word_out++;
        if (word_out == 256) begin
          word_out = 0;
          row_out++;
        end
      end else if (word_out != 0) begin
        protocol_errors++;
        $display("ERROR: bc_valid low at word %0d of output %0d", word_out, row_out);
      end
    end
  end

  // RESULT
  initial begin
    int passed;
    int failed;
    wait (row_out == OUTPUTS || cycle == TIMEOUT);
    repeat (20) @(posedge clk);
    if (!idle || !row_buffer_empty) begin
      protocol_errors++;
      $display("ERROR: engine idle %0b, row buffer empty %0b after the last row", idle, row_buffer_empty);
    end
    passed = 0;
    failed = 0;
    for (int output_row = 0; output_row < OUTPUTS; output_row++) begin
      if (output_row < row_out && row_errors[output_row] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("output %0d (row %0d) failed: %0d wrong words", output_row, ORDER[output_row],
                 row_errors[output_row]);
      end
    end
    if (protocol_errors != 0) begin
      failed++;
      $display("%0d protocol errors", protocol_errors);
    end
    $display("FIGURE taylor_row_cycles %0d", row_cycles);
    $display("taylor_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "taylor unit test failed");
    end
    $finish;
  end

endmodule
