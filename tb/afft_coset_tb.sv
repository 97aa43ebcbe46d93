`timescale 1ns/1ps

module afft_coset_tb;

  // SIZES AND LIMITS
  localparam int CASES = 4;
  localparam int TABLE_ENTRIES = 64;
  localparam int ROW_BEATS = 256;
  localparam int RESULT_BEATS = 512;
  localparam int CREDITS = 10;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 3;          // rst_n edge to outputs that can be judged
  localparam int START_LATENCY_MAX = 4;      // accepted bc_first to coset_idle low
  localparam int IDLE_LATENCY_MAX = 8;       // last result beat to coset_idle high
  localparam int ERROR_LATENCY_MAX = 8;      // malformed beat to its coset_error pulse
  localparam int STRAY_STOP_BEAT = 480;      // stray beats stop well before the last result beat

  // broadcast model states
  localparam int STATE_IDLE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_BUSY = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_first = 1'b0;
  logic [255:0] bc_data = '0;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         res_credit = 1'b0;
  logic         coset_idle;
  logic         coset_error;
  logic [3:0]   scan_out;

  afft_coset dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_first    (bc_first),
    .bc_data     (bc_data),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .coset_idle  (coset_idle),
    .coset_error (coset_error),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  // TEST VECTORS
  // Case n pairs table n with row n, and its results are the transform of that row.
  logic [63:0]  twiddle [0:CASES*TABLE_ENTRIES-1];
  logic [255:0] row_data [0:CASES*ROW_BEATS-1];
  logic [127:0] result_data [0:CASES*RESULT_BEATS-1];

  // RUN CONFIGURATION
  string test = "malformed";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int watchdog_cycles = 30000;
  bit configured = 1'b0;
  bit failed = 1'b0;

  // TAGS OF THE DRIVEN BEAT
  // Driven beside bc_data so that the monitor knows which case and beat it carries.
  int bc_case = -1;
  int bc_beat = -1;

  // MONITOR STATE
  int unsigned cycle = 0;
  bit checking = 1'b0;
  int unsigned settle_until = 0;
  int state = STATE_IDLE;
  int row_case = -1;
  int row_count = 0;
  int unsigned row_since = 0;
  int unsigned idle_since = 0;
  int received = 0;
  int rows_done[$];
  int beats_checked = 0;
  int pulses_expected = 0;
  int pulses_seen = 0;
  int unsigned last_malformed = 0;
  int beats_out = 0;
  int credits_returned = 0;
  int outstanding = 0;
  int outstanding_max = 0;
  int resets = 0;

  // DRIVER STATE
  int rows_planned[$];
  int pulses_planned = 0;
  int strays_sent = 0;
  bit hold_credits = 1'b0;
  int credit_delay_min = 1;
  int credit_delay_max = 6;
  int unsigned credit_due[$];

  // REPORTING
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  // CONFIGURATION AND VECTORS
  initial begin
    if ($value$plusargs("test=%s", test)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    void'($urandom(seed));

    $readmemh("tests/cases/coset_twiddle.hex", twiddle);
    $readmemh("tests/cases/coset_rows.hex", row_data);
    $readmemh("tests/cases/coset_results.hex", result_data);

    case (test)
      "malformed": watchdog_cycles = 16000;
      "stall":     watchdog_cycles = 30000;
      default: fail($sformatf("unknown test %s", test));
    endcase
    configured = 1'b1;
  end

  // CLOCK
  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    wait (configured);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: test %s still running, %0d rows checked, model state %0d with %0d results",
                   test, rows_done.size(), state, received));
  end

  // CREDIT RETURN
  // Each beat returns its credit after a random delay, at most one credit a
  // cycle, as the output FIFO of the top would. hold_credits stands for a
  // stalled output stream.
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_due.delete();
      res_credit <= 1'b0;
    end else begin
      if (checking && res_valid === 1'b1) begin
        credit_due.push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
      end
      if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        res_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        res_credit <= 1'b0;
      end
    end
  end

  // MONITOR
  // A partition model on the ports: a row starts with bc_first while idle,
  // is complete after 256 beats, and is busy until its last result beat.
  // Every other beat is malformed and must give one coset_error pulse.
  task automatic malformed_beat();
    pulses_expected++;
    last_malformed = cycle;
  endtask

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      checking = 1'b0;
      settle_until = cycle + SETTLE_CYCLES + 1;
      state = STATE_IDLE;
      received = 0;
      pulses_expected = pulses_seen;
      beats_out = 0;
      credits_returned = 0;
    end else if (!checking && cycle >= settle_until) begin
      checking = 1'b1;
      idle_since = cycle;
    end

    if (checking) begin
      // unknown outputs
      if ($isunknown({res_valid, res_last, coset_idle, coset_error}))
        fail($sformatf("control output unknown: res_valid %b res_last %b coset_idle %b coset_error %b",
                       res_valid, res_last, coset_idle, coset_error));

      // credits
      beats_out += int'(res_valid);
      credits_returned += int'(res_credit);
      outstanding = beats_out - credits_returned;
      if (outstanding > CREDITS)
        fail($sformatf("%0d result beats outstanding, only %0d credits", outstanding, CREDITS));
      if (outstanding > outstanding_max) outstanding_max = outstanding;

      // results
      if (res_valid) begin
        if (state != STATE_BUSY)
          fail($sformatf("result beat while no complete row is in the partition (state %0d)", state));
        if (coset_idle)
          fail("coset_idle high with a result beat in the output register");
        if (res_data !== result_data[RESULT_BEATS * row_case + received])
          fail($sformatf("case %0d beat %0d: res_data %h, expected %h", row_case, received, res_data,
                         result_data[RESULT_BEATS * row_case + received]));
        if (res_last !== (received == RESULT_BEATS - 1))
          fail($sformatf("case %0d beat %0d: res_last %b", row_case, received, res_last));
        received++;
        beats_checked++;
        if (received == RESULT_BEATS) begin
          rows_done.push_back(row_case);
          state = STATE_IDLE;
          idle_since = cycle;
        end
      end

      // broadcast beats
      if (bc_valid) begin
        case (state)
          STATE_IDLE: begin
            if (bc_first) begin
              state = STATE_LOADING;
              row_since = cycle;
              row_case = bc_case;
              row_count = 1;
              if (bc_beat != 0) fail("bench error: row started with a beat other than 0");
            end else begin
              malformed_beat();
            end
          end
          STATE_LOADING: begin
            if (bc_first) begin
              malformed_beat();
              row_case = bc_case;
              row_count = 1;
            end else begin
              if (bc_case != row_case || bc_beat != row_count)
                fail($sformatf("bench error: beat %0d of case %0d inside a row of case %0d at beat %0d",
                               bc_beat, bc_case, row_case, row_count));
              row_count++;
              if (row_count == ROW_BEATS) begin
                state = STATE_BUSY;
                received = 0;
              end
            end
          end
          default: malformed_beat();
        endcase
      end

      // error pulses
      if (coset_error) begin
        pulses_seen++;
        if (pulses_seen > pulses_expected)
          fail($sformatf("coset_error pulse %0d with only %0d malformed beats", pulses_seen, pulses_expected));
      end
      if (cycle - last_malformed > ERROR_LATENCY_MAX && pulses_seen != pulses_expected)
        fail($sformatf("%0d coset_error pulses for %0d malformed beats", pulses_seen, pulses_expected));

      // coset_idle
      if (state == STATE_IDLE && cycle - idle_since > IDLE_LATENCY_MAX && !coset_idle)
        fail("coset_idle low with no row in the partition");
      if (state != STATE_IDLE && cycle - row_since > START_LATENCY_MAX && coset_idle)
        fail($sformatf("coset_idle high with a row in the partition (state %0d)", state));
    end
  end

  // STIMULUS
  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // The bus carries random values while bc_valid is low
  task automatic gap(input int count);
    repeat (count) begin
      @(negedge clk);
      bc_valid = 1'b0;
      bc_first = 1'($urandom);
      bc_data = random_beat();
      bc_case = -1;
      bc_beat = -1;
    end
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    hold_credits = 1'b0;
    resets++;
    gap(RESET_CYCLES);
    rst_n = 1'b1;
    gap(SETTLE_CYCLES + IDLE_LATENCY_MAX + 2);
  endtask

  task automatic write_table(input int number);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 6'(entry);
      cfg_data = twiddle[TABLE_ENTRIES * number + entry];
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = 6'($urandom);
    cfg_data = {$urandom, $urandom};
  endtask

  // Beats 0 to count-1 of a case, back to back, without a gap after the last
  task automatic send_row(input int number, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      bc_valid = 1'b1;
      bc_first = beat == 0;
      bc_data = row_data[ROW_BEATS * number + beat];
      bc_case = number;
      bc_beat = beat;
    end
  endtask

  task automatic send_stray(input logic first);
    @(negedge clk);
    bc_valid = 1'b1;
    bc_first = first;
    bc_data = random_beat();
    bc_case = -1;
    bc_beat = -1;
    strays_sent++;
    pulses_planned++;
  endtask

  // Stray beats of either kind at random intervals through the FFT and most of the drain
  task automatic strays_through_row(input int spacing_max);
    gap(1);
    while (state != STATE_IDLE && !(state == STATE_BUSY && received >= STRAY_STOP_BEAT)) begin
      send_stray(1'($urandom));
      gap($urandom_range(spacing_max, 2));
    end
  endtask

  task automatic wait_row_done();
    while (state != STATE_IDLE) @(posedge clk);
    gap(IDLE_LATENCY_MAX + 2);
    if (!coset_idle) fail("coset_idle low after the last result beat");
  endtask

  task automatic wait_results(input int count);
    while (!(state == STATE_BUSY && received >= count)) begin
      if (state == STATE_IDLE) fail($sformatf("bench error: no row in flight while waiting for result beat %0d", count));
      @(posedge clk);
    end
  endtask

  task automatic check_pulses(input string step);
    gap(ERROR_LATENCY_MAX + 2);
    if (pulses_seen != pulses_planned)
      fail($sformatf("%s: %0d coset_error pulses, expected %0d", step, pulses_seen, pulses_planned));
    $display("%s: %0d coset_error pulses as expected", step, pulses_seen);
  endtask

  // Withholds every credit for a long stretch; the partition must then have spent all ten
  task automatic hold_all_credits(input int cycles, input string step);
    hold_credits = 1'b1;
    clock_cycles(cycles);
    if (outstanding != CREDITS)
      fail($sformatf("%s: %0d beats outstanding after %0d cycles without credits, expected %0d", step,
                     outstanding, cycles, CREDITS));
    hold_credits = 1'b0;
  endtask

  // RUN: MALFORMED BROADCASTS
  task automatic run_malformed();
    reset_dut();
    write_table(1);
    gap(4);

    // stray beats while idle
    send_stray(1'b0);
    gap(7);
    send_stray(1'b0);
    gap(3);
    send_stray(1'b0);
    gap(12);
    check_pulses("stray beats while idle");

    // short row of 255 beats, then a full row and a whole row while that one is busy
    send_row(0, ROW_BEATS - 1);
    pulses_planned++;
    send_row(1, ROW_BEATS);
    rows_planned.push_back(1);
    send_row(2, ROW_BEATS);
    pulses_planned += ROW_BEATS;
    strays_through_row(40);
    wait_row_done();
    check_pulses("short row, a row while busy and stray beats during the FFT and drain");

    // rows of one and of 17 beats with gaps, then a full row
    write_table(2);
    send_row(3, 1);
    gap(30);
    send_row(0, 17);
    gap(5);
    send_row(2, ROW_BEATS);
    pulses_planned += 2;
    rows_planned.push_back(2);
    strays_through_row(120);
    wait_row_done();

    // the partition still accepts a row after all that
    send_stray(1'b0);
    gap(6);
    send_row(2, ROW_BEATS);
    rows_planned.push_back(2);
    gap(1);
    wait_row_done();
    check_pulses("one-beat rows and a final stray beat");
  endtask

  // RUN: CREDIT STALLS
  task automatic run_stall();
    reset_dut();

    // long stalls early, midway and near the end of a drain
    write_table(3);
    hold_credits = 1'b1;
    send_row(3, ROW_BEATS);
    rows_planned.push_back(3);
    gap(1);
    wait_results(1);
    hold_all_credits(1500, "stall from the first beat");
    wait_results(250);
    hold_all_credits(900, "stall midway");
    wait_results(300);
    while (received < 400) begin
      hold_credits = 1'b1;
      clock_cycles($urandom_range(40, 1));
      hold_credits = 1'b0;
      clock_cycles($urandom_range(40, 1));
    end
    wait_results(505);
    hold_credits = 1'b1;
    clock_cycles(600);
    hold_credits = 1'b0;
    wait_row_done();

    // slow and bursty credits through a whole drain
    write_table(0);
    credit_delay_min = 1;
    credit_delay_max = 30;
    send_row(0, ROW_BEATS);
    rows_planned.push_back(0);
    gap(1);
    while (state != STATE_IDLE) begin
      hold_credits = 1'($urandom_range(1, 0));
      clock_cycles($urandom_range(25, 1));
    end
    hold_credits = 1'b0;
    wait_row_done();

    // reset in a stalled drain; the table survives and the next row is correct
    credit_delay_min = 1;
    credit_delay_max = 4;
    send_row(0, ROW_BEATS);
    gap(1);
    wait_results(100);
    hold_credits = 1'b1;
    clock_cycles(50);
    reset_dut();
    if (!coset_idle) fail("coset_idle low after a reset");
    send_row(0, ROW_BEATS);
    rows_planned.push_back(0);
    gap(1);
    wait_row_done();
  endtask

  // VECTOR SANITY
  task automatic check_vectors();
    if ($isunknown(twiddle[CASES * TABLE_ENTRIES - 1]) || $isunknown(row_data[CASES * ROW_BEATS - 1])
        || $isunknown(result_data[CASES * RESULT_BEATS - 1]))
      fail("tests/cases/coset_*.hex not loaded");
    if (row_data[0] !== {64'h0, 64'h0, 64'h1, 64'h0})
      fail("tests/cases/coset_rows.hex: case 0 is not f(x) = x");
  endtask

  function automatic bit same_rows();
    if (rows_done.size() != rows_planned.size()) return 1'b0;
    foreach (rows_done[k]) begin
      if (rows_done[k] != rows_planned[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // MAIN
  initial begin
    wait (configured);
    check_vectors();
    case (test)
      "malformed": run_malformed();
      "stall":     run_stall();
      default: ;
    endcase
    gap(ERROR_LATENCY_MAX + 2);

    if (state != STATE_IDLE)
      fail($sformatf("row still in the partition at the end (state %0d)", state));
    if (!same_rows())
      fail($sformatf("%0d rows checked, expected %0d", rows_done.size(), rows_planned.size()));
    if (pulses_seen != pulses_expected || pulses_seen != pulses_planned)
      fail($sformatf("%0d coset_error pulses, %0d malformed beats seen, %0d sent", pulses_seen,
                     pulses_expected, pulses_planned));
    if (test == "malformed" && pulses_planned < ROW_BEATS)
      fail("too few malformed beats");
    if (test == "stall" && outstanding_max != CREDITS)
      fail($sformatf("at most %0d beats outstanding, expected %0d", outstanding_max, CREDITS));
    if (!failed) begin
      $display("test %s seed %0d: %0d rows, %0d result beats, %0d coset_error pulses, %0d stray beats, %0d resets",
               test, seed, rows_done.size(), beats_checked, pulses_seen, strays_sent, resets);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
