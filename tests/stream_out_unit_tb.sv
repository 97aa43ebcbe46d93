// Unit testbench for the output FIFOs, beat packing, credits and output stalls.
`timescale 1ps / 1ps

module stream_out_unit_tb;

  localparam int CREDITS = 10;
  localparam int BEATS = 2048;        // four codewords per coset
  localparam int RESULT_DELAY = 2;    // partition output register and wire
  localparam int CREDIT_DELAY = 3;    // partition input register and drain decision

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
  logic [3:0]   res_valid = 4'b0;
  logic [3:0]   res_last = 4'b0;
  logic [511:0] res_data = '0;
  logic [3:0]   res_credit;
  logic [511:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'b0;
  logic         empty;

  afft_stream_out #(
    .CREDITS (CREDITS)
  ) u_stream_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .port_enable (port_enable),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .empty       (empty)
  );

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

  function automatic logic [127:0] symbol_pair(input int coset, input int beat);
    return {32'(coset), 32'(beat), ~32'(coset), ~32'(beat)};
  endfunction

  // PARTITION MODELS
  // Signals change at the falling edge only, so the values seen there are
  // the ones the next rising edge samples.
  int  credits [4] = '{CREDITS, CREDITS, CREDITS, CREDITS};
  int  sent [4] = '{0, 0, 0, 0};
  int  send_percent = 0;
  int  send_limit = BEATS;
  bit  result_line [4][RESULT_DELAY];
  bit  credit_line [4][CREDIT_DELAY];
  int  result_beat [4][RESULT_DELAY];
  int  credit_errors = 0;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (credit_line[c][CREDIT_DELAY-1]) begin
        credits[c]++;
      end
      for (int d = CREDIT_DELAY - 1; d > 0; d--) begin
        credit_line[c][d] = credit_line[c][d-1];
      end
      credit_line[c][0] = res_credit[c] && rst_n;
      if (credits[c] > CREDITS) begin
        credit_errors++;
      end

      res_valid[c] = result_line[c][RESULT_DELAY-1];
      res_last[c] = (result_beat[c][RESULT_DELAY-1] % 512) == 511;
      res_data[128*c +: 128] = symbol_pair(c, result_beat[c][RESULT_DELAY-1]);
      for (int d = RESULT_DELAY - 1; d > 0; d--) begin
        result_line[c][d] = result_line[c][d-1];
        result_beat[c][d] = result_beat[c][d-1];
      end
      result_line[c][0] = 1'b0;
      if (rst_n && credits[c] > 0 && sent[c] < send_limit && ($urandom_range(99) < send_percent)) begin
        result_line[c][0] = 1'b1;
        result_beat[c][0] = sent[c];
        sent[c]++;
        credits[c]--;
      end
    end
  end

  // OUTPUT CONSUMER
  // Ready patterns: random, alternate cycles, or low on the first cycle of
  // every beat shown, so that each beat is held once.
  typedef enum {READY_RANDOM, READY_TOGGLE, READY_SECOND_CYCLE} ready_mode_t;

  ready_mode_t  ready_mode = READY_RANDOM;
  int           ready_percent = 100;
  int           received = 0;
  int           data_errors = 0;
  int           hold_errors = 0;
  int           first_beat_cycle = 0;
  int           last_beat_cycle = 0;
  int           phase_start = 0;
  int           cycle = 0;
  bit           held = 1'b0;
  logic [511:0] held_data;
  bit           held_last;

  always @(negedge clk) begin
    cycle++;
    case (ready_mode)
      READY_TOGGLE:       out_tready = ~out_tready;
      READY_SECOND_CYCLE: out_tready = held;
      default:            out_tready = ($urandom_range(99) < ready_percent);
    endcase
    if (held && reset_port_n && !(out_tvalid && out_tdata == held_data && out_tlast == held_last)) begin
      hold_errors++;
    end
    held = 1'b0;
    if (out_tvalid && out_tready) begin
      for (int c = 0; c < 4; c++) begin
        if (out_tdata[128*c +: 128] != symbol_pair(c, received)) begin
          data_errors++;
        end
      end
      if (out_tlast != ((received % 512) == 511)) begin
        data_errors++;
      end
      if (received == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      received++;
    end else if (out_tvalid) begin
      held = 1'b1;
      held_data = out_tdata;
      held_last = out_tlast;
    end
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    failed++;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (10) @(negedge clk);
    reset_port_n = 1'b1;
    repeat (10) @(negedge clk);
    check(empty && !out_tvalid && out_tdata == '0, "empty after reset");
    send_percent = 100;

    // Full rate: one beat a cycle through the credit loop
    while (received < 512) begin
      @(negedge clk);
    end
    check(last_beat_cycle - first_beat_cycle == 511, "512 beats in 512 cycles with out_tready high");

    // out_tready toggling every cycle
    ready_mode = READY_TOGGLE;
    phase_start = last_beat_cycle;
    while (received < 1024) begin
      @(negedge clk);
    end
    check(last_beat_cycle - phase_start <= 1025, "one beat every second cycle with out_tready toggling");

    // out_tready low on the cycle each beat appears
    ready_mode = READY_SECOND_CYCLE;
    phase_start = last_beat_cycle;
    while (received < 1536) begin
      @(negedge clk);
    end
    check(last_beat_cycle - phase_start <= 1025, "one beat every second cycle with each beat stalled once");

    // Random stalls on both sides
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_percent = 70;
    while (received < BEATS) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    check(data_errors == 0, "beats packed by coset, in order, with out_tlast on beat 511");
    check(hold_errors == 0, "data and last held while out_tready is low");
    check(credit_errors == 0, "credits never exceed the FIFO depth");
    check(credits[0] == CREDITS && credits[1] == CREDITS && credits[2] == CREDITS && credits[3] == CREDITS, "every credit returned");
    check(empty, "empty after the drain");

    // Beats held only in the output stage
    sent = '{0, 0, 0, 0};
    received = 0;
    ready_percent = 0;
    send_percent = 100;
    send_limit = 1;
    repeat (20) @(negedge clk);
    check(out_tvalid && !empty, "first beat shown at the port and counted in empty");
    check(credits[0] == CREDITS && credits[3] == CREDITS, "credit returned when the first beat leaves the FIFO");
    send_limit = 2;
    repeat (20) @(negedge clk);
    check(!empty && credits[1] == CREDITS && credits[2] == CREDITS, "second beat held behind the port with its credit returned");
    send_limit = BEATS;
    repeat (40) @(negedge clk);
    check(sent[0] == CREDITS + 2 && sent[3] == CREDITS + 2 && credits[0] == 0 && credits[3] == 0, "FIFO full behind the two held beats");
    ready_percent = 100;
    send_limit = 100;
    while (received < 100) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    check(empty && !out_tvalid, "empty once the output stage is drained");
    check(data_errors == 0 && hold_errors == 0 && credit_errors == 0, "no beat lost, repeated or changed while held");
    check(credits[0] == CREDITS && credits[1] == CREDITS && credits[2] == CREDITS && credits[3] == CREDITS, "every credit returned after the held beats");

    // Reset with the FIFOs part full
    sent = '{0, 0, 0, 0};
    received = 0;
    ready_percent = 0;
    send_limit = BEATS;
    repeat (40) @(negedge clk);
    check(!empty, "FIFOs hold beats while out_tready is low");
    reset_port_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!out_tvalid, "out_tvalid low by the fourth edge of reset");
    repeat (10) @(negedge clk);
    check(empty && out_tdata == '0, "reset empties the FIFOs and clears the output");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
