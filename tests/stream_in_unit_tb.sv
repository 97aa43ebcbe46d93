// Unit testbench for input stream framing, enable gating and reset.
`timescale 1ps / 1ps

module stream_in_unit_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;

  always #500 clk = ~clk;

  logic reset_port_n = 1'b0;
  logic rst_n;
  logic port_enable;

  afft_reset_sync u_reset (
    .clk         (clk),
    .reset_in_n  (reset_port_n),
    .test_mode   (1'b0),
    .rst_n       (rst_n),
    .port_enable (port_enable)
  );

  // DEVICE UNDER TEST
  logic         accept_rows = 1'b0;
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  logic         in_tready;
  logic         wr_valid;
  logic [7:0]   wr_index;
  logic [255:0] wr_data;
  logic         wr_commit;
  logic         wr_discard;
  logic         wr_ready = 1'b0;
  logic         early_last;
  logic         missing_last;
  logic         between_rows;

  afft_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port_enable  (port_enable),
    .accept_rows  (accept_rows),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (in_tready),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data),
    .wr_commit    (wr_commit),
    .wr_discard   (wr_discard),
    .wr_ready     (wr_ready),
    .early_last   (early_last),
    .missing_last (missing_last),
    .between_rows (between_rows)
  );

  // REFERENCE BASIS CHANGE
  logic [255:0] reference_in;
  logic [255:0] reference_out;

  for (genvar k = 0; k < 4; k++) begin : g_reference
    afft_basis_change #(
      .TO_EXTERNAL (1'b0)
    ) u_reference (
      .value_in  (reference_in[64*k +: 64]),
      .value_out (reference_out[64*k +: 64])
    );
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // SOURCE
  // Inputs change only at the falling edge, so the values seen there are the
  // ones the next rising edge samples.
  logic [256:0] source_queue [$];   // {last, data}
  logic [255:0] expected_raw [$];   // raw beats of every row that must be encoded
  int           valid_percent = 80;
  bit           taken;
  int           accepted_beats = 0;
  int           gate_violations = 0;

  always @(negedge clk) begin
    if (taken) begin
      void'(source_queue.pop_front());
      accepted_beats++;
    end
    if (!(in_tvalid && !taken)) begin
      in_tvalid = 1'b0;
      if (source_queue.size() != 0 && ($urandom_range(99) < valid_percent)) begin
        in_tvalid = 1'b1;
        {in_tlast, in_tdata} = source_queue[0];
      end
    end
    taken = in_tvalid && in_tready;
    if (taken && !port_enable) begin
      gate_violations++;
    end
  end

  function automatic logic [255:0] beat_pattern(input int row, input int beat);
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 16'(row), 16'(beat)};
  endfunction

  task automatic send_row(input int row, input bit good, input int last_beat, input int extra_beats);
    logic [255:0] data;
    for (int beat = 0; beat <= last_beat; beat++) begin
      data = beat_pattern(row, beat);
      source_queue.push_back({beat == last_beat && extra_beats == 0, data});
      if (good) begin
        expected_raw.push_back(data);
      end
    end
    for (int beat = 1; beat <= extra_beats; beat++) begin
      source_queue.push_back({beat == extra_beats, beat_pattern(row, 256 + beat)});
    end
  endtask

  task automatic wait_drained();
    while (source_queue.size() != 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  // ROW BUFFER MODEL
  // Two halves, wr_ready one cycle late as a registered flag would be, and a
  // reader that frees a committed half after consume_delay cycles.
  logic [255:0] half_words [2][256];
  int           half_state [2];       // 0 free, 1 filling, 2 committed
  int           fill_half = 0;
  int           next_index = 0;
  int           read_half = 0;
  int           consume_timer = 0;
  int           consume_delay = 20;
  logic [255:0] committed_words [$];
  int           commits = 0;
  int           discards = 0;
  int           protocol_errors = 0;
  int           early_pulses = 0;
  int           missing_pulses = 0;
  bit           ready_now;

  always @(negedge clk) begin
    if (!rst_n) begin
      half_state = '{0, 0};
      fill_half = 0;
      next_index = 0;
      read_half = 0;
      consume_timer = 0;
    end else begin
      early_pulses += int'(early_last);
      missing_pulses += int'(missing_last);
      if (wr_discard) begin
        discards++;
        if (half_state[fill_half] != 1) begin
          protocol_errors++;
          $display("ERROR discard without a partial row at %0t", $time);
        end
        half_state[fill_half] = 0;
        next_index = 0;
      end
      if (wr_valid) begin
        if (wr_index == 0 && half_state[fill_half] != 0) begin
          fill_half = 1 - fill_half;
        end
        if (half_state[fill_half] == 2 || wr_index != 8'(next_index)) begin
          protocol_errors++;
          $display("ERROR write index %0d expected %0d half state %0d at %0t", wr_index, next_index, half_state[fill_half], $time);
        end
        half_state[fill_half] = 1;
        half_words[fill_half][wr_index] = wr_data;
        next_index = int'(wr_index) + 1;
        if (wr_commit) begin
          half_state[fill_half] = 2;
          commits++;
          next_index = 0;
          fill_half = 1 - fill_half;
        end
      end
      if (half_state[read_half] == 2) begin
        consume_timer++;
        if (consume_timer >= consume_delay) begin
          for (int w = 0; w < 256; w++) begin
            committed_words.push_back(half_words[read_half][w]);
          end
          half_state[read_half] = 0;
          read_half = 1 - read_half;
          consume_timer = 0;
        end
      end
    end
    wr_ready = ready_now;
    ready_now = (half_state[0] != 2) || (half_state[1] != 2);
  end

  // WATCHDOG
  initial begin
    #50_000_000;
    failed++;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // SEQUENCE
  int mark;

  initial begin
    repeat (10) @(negedge clk);
    reset_port_n = 1'b1;
    repeat (10) @(negedge clk);

    // Disabled tile takes nothing
    send_row(0, 1'b1, 255, 0);
    repeat (100) @(negedge clk);
    check(accepted_beats == 0 && !in_tready, "no beat accepted while disabled");
    check(between_rows, "between rows while disabled");

    // Normal rows with a slow reader, so both halves fill
    consume_delay = 700;
    accept_rows = 1'b1;
    send_row(1, 1'b1, 255, 0);
    send_row(2, 1'b1, 255, 0);
    send_row(3, 1'b1, 255, 0);
    repeat (700) @(negedge clk);
    check(commits == 2 && !in_tready, "third row held off while both halves are full");
    wait_drained();
    consume_delay = 20;
    check(commits == 4, "four good rows committed");

    // Early last
    send_row(4, 1'b0, 10, 0);
    send_row(5, 1'b1, 255, 0);
    send_row(6, 1'b0, 0, 0);
    send_row(7, 1'b1, 255, 0);
    wait_drained();
    check(early_pulses == 2, "EARLY_LAST pulses for beat 10 and beat 0");
    check(discards == 1, "discard only for the row with beats written");
    check(commits == 6, "rows after early last are encoded");

    // Missing and late last
    send_row(8, 1'b0, 255, 5);
    send_row(9, 1'b1, 255, 0);
    send_row(10, 1'b0, 255, 1);
    send_row(11, 1'b1, 255, 0);
    wait_drained();
    check(missing_pulses == 2 && early_pulses == 2, "MISSING_LAST pulses once per row");
    check(commits == 8, "rows after missing last are encoded");

    // Disable in the middle of a row
    valid_percent = 100;
    mark = accepted_beats;
    send_row(12, 1'b1, 255, 0);
    send_row(13, 1'b1, 255, 0);
    while (accepted_beats < mark + 100) begin
      @(negedge clk);
    end
    accept_rows = 1'b0;
    repeat (400) @(negedge clk);
    check(commits == 9, "row started mark disable is finished");
    check(source_queue.size() == 256 && between_rows && !in_tready, "next row waits while disabled");
    accept_rows = 1'b1;
    wait_drained();
    check(commits == 10, "row accepted after enable");

    // Disable during a discard
    mark = accepted_beats;
    send_row(14, 1'b0, 255, 40);
    send_row(15, 1'b1, 255, 0);
    while (accepted_beats < mark + 270) begin
      @(negedge clk);
    end
    accept_rows = 1'b0;
    repeat (100) @(negedge clk);
    check(source_queue.size() == 256 && missing_pulses == 3, "discard runs to its last beat while disabled");
    accept_rows = 1'b1;
    wait_drained();
    check(commits == 11, "row after the discard is encoded");

    // Reset in the middle of a row, the source then finishes the old row
    valid_percent = 80;
    mark = accepted_beats;
    send_row(16, 1'b0, 255, 0);
    while (accepted_beats < mark + 150) begin
      @(negedge clk);
    end
    reset_port_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!in_tready, "in_tready low by the fourth edge of reset");
    accept_rows = 1'b0;
    repeat (10) @(negedge clk);
    reset_port_n = 1'b1;
    repeat (20) @(negedge clk);
    check(!in_tready, "tile disabled after reset");
    mark = commits;
    send_row(17, 1'b1, 255, 0);
    accept_rows = 1'b1;
    wait_drained();
    check(early_pulses == 3, "rest of the old row ends early and is dropped");
    check(commits == mark + 1, "first full row after reset is encoded");
    repeat (40) @(negedge clk);

    // Every committed word against the reference conversion
    check(committed_words.size() == expected_raw.size(), "number of rows read equals good rows sent");
    mark = failed;
    for (int w = 0; w < committed_words.size() && w < expected_raw.size(); w++) begin
      reference_in = expected_raw[w];
      #1;
      if (reference_out != committed_words[w]) begin
        failed++;
        $display("FAIL word %0d differs", w);
        break;
      end
    end
    check(failed == mark, "row data converted in order");
    check(protocol_errors == 0, "row buffer write protocol");
    check(gate_violations == 0, "no beat accepted with the port gate closed");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
