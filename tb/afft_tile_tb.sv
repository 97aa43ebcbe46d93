`timescale 1ns/1ps

module afft_tile_tb;

  // SIZES AND LIMITS
  localparam int ROWS = 8;
  localparam int RANDOM_TABLE_ROWS = 3;       // random_codewords.hex holds rows 3 to 5
  localparam int RANDOM_TABLE_FIRST_ROW = 3;
  localparam int ROW_BEATS = 256;
  localparam int CODEWORD_BEATS = 512;
  localparam int TABLE_ENTRIES = 55;
  localparam int CODEWORD_CYCLES_MAX = 3400;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real CORE_RESET_MIN_NS = 40.0;
  localparam real APB_RESET_MIN_NS = 200.0;
  localparam int SENSOR_CYCLES_MAX = 32;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ERROR = 12'h008;
  localparam logic [11:0] ADDRESS_TWIDDLE_LOW = 12'h010;
  localparam logic [11:0] ADDRESS_TWIDDLE_HIGH = 12'h014;
  localparam logic [11:0] ADDRESS_TWIDDLE_WRITE = 12'h018;
  localparam logic [11:0] ADDRESS_SENSOR_REQUEST = 12'h020;
  localparam logic [11:0] ADDRESS_SENSOR_RESULT = 12'h024;
  localparam logic [11:0] ADDRESS_ID = 12'h0FC;
  localparam logic [31:0] TILE_ID = 32'h4146_0001;

  localparam logic [31:0] STATUS_ENABLED = 32'h1;
  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_SENSOR_BUSY = 32'h8;

  // outcome of a register write
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  afft_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tlast   (in_tlast),
    .in_tready  (in_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // TEST VECTORS
  logic [63:0]  twiddle [0:4*64-1];
  logic [255:0] row_data [0:ROWS*ROW_BEATS-1];
  logic [511:0] codeword_data [0:ROWS*CODEWORD_BEATS-1];
  logic [11:0]  sensor_codes [0:3];
  logic [63:0]  random_twiddle [0:4*64-1];
  logic [511:0] random_codeword_data [0:RANDOM_TABLE_ROWS*CODEWORD_BEATS-1];

  // RUN CONFIGURATION
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int half_period_ps = 500;
  int pclk_phase_ps = 1300;
  real watchdog_ns = 100000.0;
  int minimum_codewords = 0;
  bit configured = 1'b0;
  bit failed = 1'b0;
  int checks = 0;

  // SOURCE
  typedef struct packed {
    logic [255:0] data;
    logic         last;
    int           row;
    int           beat;
  } beat_t;

  beat_t source_queue[$];
  int in_row_tag = -1;
  int in_beat_tag = -1;
  int source_gap_percent = 0;
  int source_gap_longest = 1;
  int source_pause_permille = 0;
  int source_gap_left = 0;

  // SINK
  bit sink_enable = 1'b0;
  bit sink_random = 1'b0;
  int sink_stall_left = 0;
  int sink_plans = 0;
  int stall_long_beat = 300;
  int stall_long_length = 1000;
  int stall_short_beat = 100;
  int stall_short_length = 10;
  int stalls_inside_drain = 0;

  // CORE SIDE STATE
  int unsigned cycle = 0;
  int core_fall_edges = 0;
  int core_rise_edges = 1000000;
  bit core_checks_on = 1'b0;
  bit core_xchecks_on = 1'b0;
  bit core_gate_closed = 1'b0;
  int core_resets = 0;
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;

  // INPUT FRAMING MODEL
  int frame_count = 0;
  bit frame_discard = 1'b0;
  int frame_row = -1;
  bit frame_aligned = 1'b0;
  bit intake_allowed = 1'b0;
  bit enable_model = 1'b0;
  bit enable_known = 1'b1;
  int beats_accepted = 0;
  int rows_accepted = 0;
  int last_row_tag = -1;
  int last_beat_tag = -1;

  // EXPECTED CODEWORDS
  // Tables 0 to 3 are the standard tables of cosets 0 to 3, tables 4 to 7 the random ones.
  typedef logic [3:0][2:0] table_map_t;

  typedef struct packed {
    table_map_t coset;  // table that each partition holds
    int         row;
  } expected_t;

  expected_t expected_queue[$];
  int out_beat = 0;
  int codewords_checked = 0;
  int beats_checked = 0;
  int unsigned tlast_cycles[$];
  realtime tlast_times[$];
  bit stalled_before = 1'b0;
  bit rst_n_before = 1'b1;
  logic [511:0] held_data = '0;
  logic held_last = 1'b0;

  // ERROR REGISTER MODEL
  logic [1:0] error_expected = 2'b00;
  logic [1:0] error_history_value[$];
  realtime error_history_time[$];
  bit error_known = 1'b1;

  // TWIDDLE TABLE MODEL
  logic [63:0] table_value [0:3][0:63];
  bit table_known [0:3][0:63];
  logic [31:0] hold_low = '0;
  logic [31:0] hold_high = '0;
  bit hold_known = 1'b0;

  // SENSOR MODEL
  int sensor_started = 0;
  bit sensor_count_known = 1'b0;
  int sensor_select = 0;
  logic [11:0] sensor_code = '0;
  realtime sensor_start_time = 0.0;

  // APB SIDE STATE
  int apb_fall_edges = 0;
  int apb_rise_edges = 1000000;
  bit apb_checks_on = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit apb_gate_closed = 1'b0;

  logic [31:0] apb_rdata = '0;
  bit apb_err = 1'b0;
  int apb_waits = 0;
  bit apb_abandon = 1'b0;
  bit apb_abandoned = 1'b0;
  int apb_starts = 0;
  int apb_back_to_back_percent = 50;
  realtime apb_setup_time = 0.0;
  realtime apb_done_time = 0.0;
  realtime apb_release_time = -1.0;

  // REPORTING
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
      $finish;
    end
  endfunction

  function automatic string hex_of(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  function automatic string response();
    string text;
    text = "OKAY";
    if (apb_err) text = "pslverr";
    return text;
  endfunction

  // CONFIGURATION AND VECTORS
  initial begin
    if ($value$plusargs("test=%s", test)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    void'($urandom(seed));
    half_period_ps = int'(period_ns * 500.0);
    pclk_phase_ps = int'($urandom_range(2400, 100));
    if (pclk_phase_ps % 500 == 0) pclk_phase_ps += 13;

    $readmemh("tests/cases/twiddle.hex", twiddle);
    $readmemh("tests/cases/rows.hex", row_data);
    $readmemh("tests/cases/codewords.hex", codeword_data);
    $readmemh("tests/cases/sensor_codes.hex", sensor_codes);
    $readmemh("tests/cases/random_twiddle.hex", random_twiddle);
    $readmemh("tests/cases/random_codewords.hex", random_codeword_data);

    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 64; e++) begin
        table_value[c][e] = '0;
        table_known[c][e] = 1'b0;
      end
    end

    case (test)
      "workload":    begin watchdog_ns = 60000.0;  minimum_codewords = 6; end
      "backpressure": begin watchdog_ns = 120000.0; minimum_codewords = 5; end
      "framing":     begin watchdog_ns = 80000.0;  minimum_codewords = 5; end
      "reload":      begin watchdog_ns = 100000.0; minimum_codewords = 9; end
      "registers":   begin watchdog_ns = 10000.0;  minimum_codewords = 0; end
      "sensor":      begin watchdog_ns = 20000.0;  minimum_codewords = 0; end
      "core_reset":  begin watchdog_ns = 80000.0;  minimum_codewords = 3; end
      "apb_reset":   begin watchdog_ns = 60000.0;  minimum_codewords = 4; end
      "reset_sweep": begin watchdog_ns = 90000.0;  minimum_codewords = 2; end
      default: fail($sformatf("unknown test %s", test));
    endcase
    configured = 1'b1;
  end

  // CLOCKS
  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(pclk_phase_ps / 1000.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // WATCHDOG
  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running, %0d codewords checked, %0d expected in flight",
                   test, codewords_checked, expected_queue.size()));
  end

  // TIMING HELPERS
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit on_clock_edge(input longint time_ps);
    return (time_ps % longint'(half_period_ps) == 0) || ((time_ps - longint'(pclk_phase_ps)) % 2500 == 0);
  endfunction

  // Resets are moved off every clock edge by a picosecond, so the sampled reset level is never a race.
  task automatic delay_off_edge(input real delay_ns);
    longint start;
    longint target;
    start = now_ps();
    target = start + longint'(delay_ns * 1000.0 + 0.5);
    while (on_clock_edge(target)) target++;
    #((target - start) / 1000.0);
  endtask

  task automatic random_phase();
    @(posedge clk);
    delay_off_edge(real'($urandom_range(half_period_ps * 2 - 2, 1)) / 1000.0);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // CORE CLOCK: PORT RULES, SOURCE, SCOREBOARD, SINK
  always @(posedge clk) begin
    cycle = cycle + 1;
    core_edges();
    if (core_checks_on) core_port_checks();
    input_side();
    output_side();
  end

  task automatic core_edges();
    if (!rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
    end else begin
      core_fall_edges = 0;
      if (core_rise_edges < 1000000) core_rise_edges++;
    end
    core_gate_closed = (!rst_n && core_fall_edges >= 4) || (rst_n && core_checks_on && core_rise_edges <= 2);
    if (!rst_n && core_fall_edges == 4) begin
      core_checks_on = 1'b1;
      core_scoreboard_reset();
    end
    if (rst_n && core_checks_on && core_rise_edges == 6) core_xchecks_on = 1'b1;
  endtask

  task automatic core_port_checks();
    if (core_gate_closed && (in_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail($sformatf("in_tready=%b out_tvalid=%b while the core reset must hold both low", in_tready, out_tvalid));
    if (test_mode && !rst_n && (in_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail($sformatf("in_tready=%b out_tvalid=%b while rst_n is low in test mode", in_tready, out_tvalid));
    if (core_xchecks_on && $isunknown({in_tready, out_tvalid, out_tlast}))
      fail($sformatf("unknown control output: in_tready=%b out_tvalid=%b out_tlast=%b", in_tready, out_tvalid, out_tlast));
  endtask

  // Every row in the tile is lost, and the source goes on with whatever it was sending.
  task automatic core_scoreboard_reset();
    expected_queue.delete();
    out_beat = 0;
    frame_count = 0;
    frame_discard = 1'b0;
    intake_allowed = 1'b0;
    enable_model = 1'b0;
    enable_known = 1'b1;
    stalled_before = 1'b0;
    set_error(2'b00);
    error_known = 1'b1;
  endtask

  // SOURCE AND FRAMING
  task automatic input_side();
    bit taken;
    taken = in_tvalid && in_tready;
    if (core_checks_on && taken && !core_gate_closed) input_beat();

    if (taken) begin
      void'(source_queue.pop_front());
      if (source_gap_percent != 0 && $urandom_range(99, 0) < source_gap_percent)
        source_gap_left = $urandom_range(source_gap_longest, 1);
      if (source_pause_permille != 0 && $urandom_range(999, 0) < source_pause_permille)
        source_gap_left = $urandom_range(400, 50);
    end

    // a beat on offer stays until it is taken
    if (!in_tvalid || taken) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
        in_tvalid <= 1'b0;
      end else if (source_queue.size() != 0) begin
        in_tvalid <= 1'b1;
        in_tdata <= source_queue[0].data;
        in_tlast <= source_queue[0].last;
        in_row_tag <= source_queue[0].row;
        in_beat_tag <= source_queue[0].beat;
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  endtask

  task automatic input_beat();
    beats_accepted++;
    last_row_tag = in_row_tag;
    last_beat_tag = in_beat_tag;
    if (!intake_allowed && frame_count == 0 && !frame_discard)
      fail($sformatf("beat %0d of row %0d accepted while the tile is disabled", in_beat_tag, in_row_tag));

    if (frame_discard) begin
      if (in_tlast) begin
        frame_discard = 1'b0;
        frame_count = 0;
      end
      return;
    end

    if (frame_count == 0) begin
      frame_row = in_row_tag;
      frame_aligned = in_row_tag >= 0 && in_beat_tag == 0;
    end else begin
      frame_aligned = frame_aligned && in_row_tag == frame_row && in_beat_tag == frame_count;
    end

    if (in_tlast) begin
      if (frame_count == ROW_BEATS - 1) row_complete();
      else set_error(error_expected | 2'b01);
      frame_count = 0;
    end else if (frame_count == ROW_BEATS - 1) begin
      set_error(error_expected | 2'b10);
      frame_discard = 1'b1;
      frame_count = 0;
    end else begin
      frame_count++;
    end
  endtask

  task automatic row_complete();
    expected_t entry;
    if (!frame_aligned)
      fail($sformatf("the bench let a row of mixed beats through whole (ends with row %0d beat %0d)", in_row_tag, in_beat_tag));
    entry.row = frame_row;
    entry.coset = table_map();
    for (int c = 0; c < 4; c++)
      if (entry.coset[c][2] && !random_row_known(frame_row))
        fail($sformatf("row %0d was accepted with random tables, which have no codeword for it", frame_row));
    expected_queue.push_back(entry);
    rows_accepted++;
  endtask

  function automatic logic [63:0] table_entry(input logic [2:0] table_index, input int entry);
    if (table_index[2]) return random_twiddle[64 * table_index[1:0] + entry];
    return twiddle[64 * table_index[1:0] + entry];
  endfunction

  function automatic bit random_row_known(input int row);
    return row >= RANDOM_TABLE_FIRST_ROW && row < RANDOM_TABLE_FIRST_ROW + RANDOM_TABLE_ROWS;
  endfunction

  // Which table each partition holds; every entry must be known.
  function automatic table_map_t table_map();
    table_map_t map;
    for (int c = 0; c < 4; c++) begin
      int found;
      found = -1;
      for (int k = 7; k >= 0; k--) begin
        bit same;
        same = 1'b1;
        for (int e = 0; e < TABLE_ENTRIES; e++)
          if (!table_known[c][e] || table_value[c][e] !== table_entry(3'(k), e)) same = 1'b0;
        if (same) found = k;
      end
      if (found < 0) begin
        fail($sformatf("a row was accepted while partition %0d holds no complete table", c));
        found = 0;
      end
      map[c] = 3'(found);
    end
    return map;
  endfunction

  // SINK AND OUTPUT CHECKS
  task automatic output_side();
    bit taken;
    int beat;
    taken = out_tvalid && out_tready;
    beat = out_beat;
    if (core_checks_on && !core_gate_closed) begin
      if (out_tvalid && expected_queue.size() == 0)
        fail("out_tvalid high with no codeword due");
      else if (taken)
        output_beat();
      if (stalled_before && rst_n && rst_n_before && !(out_tvalid && out_tdata === held_data && out_tlast === held_last))
        fail($sformatf("output beat %0d changed or was withdrawn while out_tready was low", out_beat));
    end
    stalled_before = out_tvalid && !out_tready;
    held_data = out_tdata;
    held_last = out_tlast;
    rst_n_before = rst_n;

    if (taken && sink_random) begin
      if (beat == stall_long_beat) begin
        sink_stall_left = stall_long_length;
        stalls_inside_drain++;
      end else if (beat == stall_short_beat) begin
        sink_stall_left = stall_short_length;
      end
      if (beat == CODEWORD_BEATS - 1) plan_stalls();
    end

    if (sink_stall_left > 0) begin
      sink_stall_left--;
      out_tready <= 1'b0;
    end else if (sink_random && $urandom_range(999, 0) < 15) begin
      sink_stall_left = $urandom_range(3, 1) - 1;
      out_tready <= 1'b0;
    end else begin
      out_tready <= sink_enable;
    end
  endtask

  // The first drain stalls for the longest time, the second for one cycle, the rest at random.
  task automatic plan_stalls();
    sink_plans++;
    stall_long_beat = $urandom_range(CODEWORD_BEATS - 2, 250);
    if (sink_plans == 1) stall_long_length = 1000;
    else if (sink_plans == 2) stall_long_length = 1;
    else stall_long_length = $urandom_range(1000, 1);
    stall_short_beat = $urandom_range(249, 0);
    stall_short_length = $urandom_range(40, 1);
  endtask

  task automatic output_beat();
    expected_t head;
    int line;
    logic [127:0] want;
    logic [127:0] got;
    head = expected_queue[0];
    line = head.row * CODEWORD_BEATS + out_beat;
    for (int c = 0; c < 4; c++) begin
      if (head.coset[c][2])
        want = random_codeword_data[(head.row - RANDOM_TABLE_FIRST_ROW) * CODEWORD_BEATS + out_beat][128 * head.coset[c][1:0] +: 128];
      else
        want = codeword_data[line][128 * head.coset[c][1:0] +: 128];
      got = out_tdata[128 * c +: 128];
      if (got !== want) begin
        fail($sformatf("codeword mismatch: row %0d beat %0d coset %0d (table %0d): got %h expected %h",
                       head.row, out_beat, c, head.coset[c], got, want));
        return;
      end
    end
    if (out_tlast !== (out_beat == CODEWORD_BEATS - 1)) begin
      fail($sformatf("out_tlast=%b on beat %0d of row %0d", out_tlast, out_beat, head.row));
      return;
    end
    beats_checked++;
    if (out_beat == CODEWORD_BEATS - 1) begin
      tlast_cycles.push_back(cycle);
      tlast_times.push_back($realtime);
      codewords_checked++;
      void'(expected_queue.pop_front());
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endtask

  // ERROR REGISTER HISTORY
  // The APB view lags the core, so a read may show any value that the core held in the last few cycles.
  function automatic void set_error(input logic [1:0] value);
    if (value !== error_expected || error_history_value.size() == 0) begin
      error_history_value.push_back(error_expected);
      error_history_time.push_back($realtime);
      if (error_history_value.size() > 8) begin
        void'(error_history_value.pop_front());
        void'(error_history_time.pop_front());
      end
      error_expected = value;
    end
  endfunction

  function automatic bit error_possible(input logic [1:0] value);
    realtime window;
    window = 4.0 * PCLK_PERIOD_NS + 40.0 * period_ns;
    if (value === error_expected) return 1'b1;
    for (int i = error_history_value.size() - 1; i >= 0; i--) begin
      if (error_history_value[i] === value && $realtime - error_history_time[i] < window) return 1'b1;
      if ($realtime - error_history_time[i] >= window) break;
    end
    return 1'b0;
  endfunction

  // APB CLOCK: PORT RULES
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_fall_edges++;
      apb_rise_edges = 0;
    end else begin
      apb_fall_edges = 0;
      if (apb_rise_edges < 1000000) apb_rise_edges++;
    end
    if (!presetn && apb_fall_edges == 4) begin
      apb_checks_on = 1'b1;
      apb_reset_seen = 1'b1;
    end
    apb_gate_closed = (!presetn && apb_fall_edges >= 4) || (presetn && apb_reset_seen && apb_rise_edges <= 5);
    if (test_mode && !presetn && pready !== 1'b0)
      fail("pready high while presetn is low in test mode");
    if (apb_checks_on) begin
      if (!presetn && apb_fall_edges >= 4 && pready !== 1'b0)
        fail("pready high while presetn is low");
      if (apb_gate_closed && psel && penable && pready)
        fail("APB transfer completed while the APB logic is in reset");
      if (presetn && apb_rise_edges >= 6 && $isunknown({pready, pslverr}))
        fail($sformatf("unknown APB response: pready=%b pslverr=%b", pready, pslverr));
    end
  end

  always @(negedge rst_n) begin
    core_resets++;
    core_fall_time = $realtime;
    core_rise_time = 1.0e18;
  end

  always @(posedge rst_n) core_rise_time = $realtime;

  always @(negedge presetn) hold_known = 1'b0;

  // APB MASTER
  // Inputs change 1 ns after a pclk edge, never on it, so the design samples them one edge later
  // whatever order the simulator runs processes in. A transfer may start right after the previous one
  // completed, so that a core write can meet the acknowledge of the previous one still high.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (!($realtime == apb_release_time && $urandom_range(99, 0) < apb_back_to_back_percent)) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    apb_starts++;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);
    @(posedge pclk);
    apb_setup_time = $realtime;
    #(APB_DRIVE_NS);
    penable = 1'b1;
    apb_waits = 0;
    apb_abandoned = 1'b0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (apb_abandon) begin
        apb_abandoned = 1'b1;
        break;
      end
      if (presetn) apb_waits++;
      if (apb_waits > 64) begin
        fail($sformatf("APB access to %s hung", hex_of(32'(address))));
        break;
      end
    end
    apb_rdata = prdata;
    apb_err = pslverr;
    apb_done_time = $realtime;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    apb_release_time = $realtime;
  endtask

  // Reads never wait and never fail.
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0);
    value = apb_rdata;
    if (apb_abandoned) return;
    if (apb_err) fail($sformatf("pslverr on a read of %s", hex_of(32'(address))));
    if (apb_waits != 0) fail($sformatf("read of %s took %0d wait states", hex_of(32'(address)), apb_waits));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %s, expected %s (mask %s)", what, hex_of(value), hex_of(expected), hex_of(mask)));
    checks++;
  endtask

  // Writes that stay on the APB side complete in their first access cycle.
  task automatic write_local(input logic [11:0] address, input logic [31:0] data, input int outcome);
    apb_access(1'b1, address, data);
    if (apb_abandoned) return;
    if (apb_waits != 0) fail($sformatf("write to %s took %0d wait states", hex_of(32'(address)), apb_waits));
    if (outcome == EXPECT_OKAY && apb_err) fail($sformatf("pslverr on a write to %s", hex_of(32'(address))));
    if (outcome == EXPECT_ERROR && !apb_err) fail($sformatf("no pslverr on a write to %s", hex_of(32'(address))));
    if (!apb_err && address == ADDRESS_TWIDDLE_LOW) hold_low = data;
    if (!apb_err && address == ADDRESS_TWIDDLE_HIGH) hold_high = data;
    checks++;
  endtask

  // Outcome that a core write must have, given the last core reset. An acknowledge sent before the core
  // entered reset may still complete; an access inside the reset must fail; one that straddles the
  // release may go either way, since the APB view of the core lags by up to three pclk cycles.
  function automatic int core_write_rule(input int outcome);
    realtime enter;
    realtime leave;
    realtime lag;
    enter = core_fall_time + 4.0 * period_ns;
    leave = core_rise_time + 5.0 * period_ns;
    lag = 4.0 * PCLK_PERIOD_NS + period_ns;
    if (core_fall_time > apb_done_time) return outcome;
    if (core_rise_time < 1.0e17 && apb_setup_time > leave + lag + PCLK_PERIOD_NS) return outcome;
    if (apb_setup_time - PCLK_PERIOD_NS >= enter && apb_done_time <= leave) return EXPECT_ERROR;
    if (apb_setup_time - PCLK_PERIOD_NS < enter) return apb_done_time <= enter + lag ? EXPECT_EITHER : EXPECT_ERROR;
    return EXPECT_EITHER;
  endfunction

  function automatic bit core_write_cut();
    return core_fall_time <= apb_done_time && !(core_rise_time < 1.0e17 && apb_setup_time > core_rise_time + 5.0 * period_ns + 5.0 * PCLK_PERIOD_NS);
  endfunction

  task automatic core_write(input logic [11:0] address, input logic [31:0] data, input int outcome, input string what);
    int rule;
    apb_access(1'b1, address, data);
    if (apb_abandoned) return;
    rule = core_write_rule(outcome);
    if (rule == EXPECT_OKAY && apb_err)
      fail($sformatf("%s: pslverr, expected OKAY", what));
    if (rule == EXPECT_ERROR && !apb_err)
      fail($sformatf("%s: OKAY, expected pslverr (setup %0.3f ns, done %0.3f ns, core reset %0.3f to %0.3f ns)",
                     what, apb_setup_time, apb_done_time, core_fall_time, core_rise_time));
    checks++;
  endtask

  task automatic write_ctrl(input bit enable, input int outcome);
    int resets_before;
    resets_before = core_resets;
    if (enable) intake_allowed = 1'b1;
    core_write(ADDRESS_CTRL, {31'b0, enable}, outcome, $sformatf("CTRL.ENABLE=%0d", enable));
    if (apb_abandoned) begin
      enable_known = 1'b0;
      return;
    end
    if (core_resets != resets_before || core_write_cut()) begin
      if (!apb_err && rst_n && core_fall_time < apb_setup_time - PCLK_PERIOD_NS && core_rise_time < apb_setup_time) begin
        enable_model = enable;
      end else if (!rst_n || core_resets != resets_before) begin
        enable_model = 1'b0;
      end else if (!apb_err) begin
        enable_model = enable;
      end
      intake_allowed = intake_allowed && (enable_model || frame_count != 0 || frame_discard);
      if (enable_model) intake_allowed = 1'b1;
      enable_known = 1'b1;
      return;
    end
    if (!apb_err) begin
      enable_model = enable;
      enable_known = 1'b1;
      if (!enable) intake_allowed = 1'b0;
    end else begin
      intake_allowed = enable_model;
    end
  endtask

  task automatic clear_errors(input logic [2:0] bits, input int outcome);
    core_write(ADDRESS_ERROR, {29'b0, bits}, outcome, $sformatf("ERROR clear %b", bits));
    if (apb_abandoned) begin
      error_known = 1'b0;
      return;
    end
    if (!apb_err) set_error(error_expected & ~bits[1:0]);
  endtask

  task automatic twiddle_write(input int entry, input logic [63:0] value, input logic [3:0] cosets, input int outcome);
    if (!hold_known || hold_low !== value[31:0]) write_local(ADDRESS_TWIDDLE_LOW, value[31:0], EXPECT_OKAY);
    if (!hold_known || hold_high !== value[63:32]) write_local(ADDRESS_TWIDDLE_HIGH, value[63:32], EXPECT_OKAY);
    hold_known = 1'b1;
    core_write(ADDRESS_TWIDDLE_WRITE, {20'b0, cosets, 2'b0, 6'(entry)}, outcome,
               $sformatf("TWIDDLE_WRITE entry %0d cosets %b", entry, cosets));
    for (int c = 0; c < 4; c++) begin
      if (!cosets[c]) continue;
      if (apb_abandoned || core_write_cut()) begin
        if (!table_known[c][entry] || table_value[c][entry] !== value) table_known[c][entry] = 1'b0;
      end else if (!apb_err) begin
        table_value[c][entry] = value;
        table_known[c][entry] = 1'b1;
      end
    end
  endtask

  // Entries that are equal for several partitions go in one write.
  task automatic program_tables(input table_map_t map, input bit only_changed);
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [3:0] done;
      done = '0;
      for (int c = 0; c < 4; c++) begin
        logic [63:0] value;
        logic [3:0] cosets;
        if (done[c]) continue;
        value = table_entry(map[c], e);
        cosets = '0;
        for (int d = c; d < 4; d++) begin
          if (!done[d] && table_entry(map[d], e) === value) begin
            cosets[d] = 1'b1;
            done[d] = 1'b1;
          end
        end
        if (only_changed)
          for (int d = 0; d < 4; d++)
            if (table_known[d][e] && table_value[d][e] === value) cosets[d] = 1'b0;
        if (cosets != 0) twiddle_write(e, value, cosets, EXPECT_OKAY);
      end
    end
  endtask

  typedef int order_t[4];

  function automatic order_t shuffled();
    order_t order;
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    return order;
  endfunction

  function automatic table_map_t identity_map();
    table_map_t map;
    for (int c = 0; c < 4; c++) map[c] = 3'(c);
    return map;
  endfunction

  // REGISTER CHECKS
  task automatic check_error_register(input string what);
    logic [31:0] value;
    read_register(ADDRESS_ERROR, value);
    if (value[31:2] !== '0)
      fail($sformatf("%s: ERROR reads %s; COSET and reserved bits must stay 0", what, hex_of(value)));
    if (error_known && !error_possible(value[1:0]))
      fail($sformatf("%s: ERROR reads %s, expected %b", what, hex_of(value), error_expected));
    checks++;
  endtask

  task automatic check_enable(input string what);
    if (!enable_known) return;
    read_check(ADDRESS_CTRL, {31'b0, enable_model}, 32'hFFFF_FFFF, {what, ": CTRL"});
    read_check(ADDRESS_STATUS, {31'b0, enable_model}, STATUS_ENABLED, {what, ": STATUS.ENABLED"});
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      read_register(ADDRESS_STATUS, value);
      if (!value[2]) break;
      if ($realtime - start > 200.0) begin
        fail("STATUS.CORE_RESET stays set");
        break;
      end
    end
  endtask

  // SOURCE HELPERS
  task automatic send_beats(input int row, input int first, input int count, input int last_at);
    beat_t item;
    for (int p = first; p < first + count; p++) begin
      item.row = row;
      item.beat = p;
      item.data = row_data[row * ROW_BEATS + (p % ROW_BEATS)];
      item.last = p == last_at;
      source_queue.push_back(item);
    end
  endtask

  task automatic send_row(input int row);
    send_beats(row, 0, ROW_BEATS, ROW_BEATS - 1);
  endtask

  task automatic send_junk(input int count, input bit last_on_final);
    beat_t item;
    for (int p = 0; p < count; p++) begin
      item.row = -1;
      item.beat = p;
      item.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      item.last = last_on_final && p == count - 1;
      source_queue.push_back(item);
    end
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() != 0 || in_tvalid) @(negedge clk);
  endtask

  task automatic wait_row_beat(input int row, input int beat);
    while (!(last_row_tag == row && last_beat_tag >= beat)) @(negedge clk);
  endtask

  // Every accepted row has left as a codeword.
  task automatic wait_drained();
    wait_source_empty();
    while (expected_queue.size() != 0 || out_beat != 0 || frame_count != 0 || frame_discard) @(negedge clk);
  endtask

  task automatic wait_input_quiet();
    wait_source_empty();
    wait_clk(40);
    wait_pclk(4);
  endtask

  task automatic check_idle(input bit idle, input string what);
    wait_clk(16);
    wait_pclk(4);
    read_check(ADDRESS_STATUS, idle ? STATUS_IDLE : 32'h0, STATUS_IDLE, {what, ": STATUS.IDLE"});
  endtask

  // A disabled tile with no row left is idle and takes a table write. The entry gets the value that it
  // already holds, so the partitions keep their tables.
  task automatic check_writable(input int entry, input string what);
    int c;
    c = entry % 4;
    write_ctrl(1'b0, EXPECT_OKAY);
    check_idle(1'b1, what);
    twiddle_write(entry, table_value[c][entry], 4'(1 << c), EXPECT_OKAY);
  endtask

  // RESETS
  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    delay_off_edge(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    presetn = 1'b0;
    delay_off_edge(length_ns);
    presetn = 1'b1;
  endtask

  // The next APB access then has its setup phase on the sixth pclk edge after the release.
  task automatic wait_apb_release();
    while (!(presetn && apb_rise_edges >= 4)) @(negedge pclk);
    hold_low = '0;
    hold_high = '0;
    hold_known = 1'b1;
  endtask

  task automatic wait_core_release(input int edges);
    while (!(rst_n && core_rise_edges >= edges)) @(negedge clk);
  endtask

  task automatic power_on();
    sink_enable = 1'b0;
    delay_off_edge(3.0 + real'($urandom_range(999, 0)) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    delay_off_edge(60.0 + real'($urandom_range(20000, 0)) / 1000.0);
    rst_n = 1'b1;
    delay_off_edge(150.0 + real'($urandom_range(20000, 0)) / 1000.0);
    presetn = 1'b1;
    wait_apb_release();
    read_check(ADDRESS_ID, TILE_ID, 32'hFFFF_FFFF, "ID after power-on");
    wait_core_ready();
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after power-on");
    sink_enable = 1'b1;
  endtask

  task automatic start_encoding();
    power_on();
    program_tables(identity_map(), 1'b0);
    write_ctrl(1'b1, EXPECT_OKAY);
  endtask

  // SENSOR
  task automatic sensor_request(input int select, input int outcome);
    write_local(ADDRESS_SENSOR_REQUEST, 32'(select), outcome);
    if (apb_abandoned || apb_err) return;
    sensor_select = select;
    sensor_code = 12'(sensor_codes[select] + 12'(sensor_started));
    sensor_start_time = apb_done_time;
    sensor_started++;
  endtask

  task automatic sensor_result_check();
    logic [31:0] value;
    forever begin
      read_register(ADDRESS_STATUS, value);
      if (!value[3]) break;
      if ($realtime - sensor_start_time > (SENSOR_CYCLES_MAX + 3) * PCLK_PERIOD_NS) begin
        fail($sformatf("STATUS.SENSOR_BUSY still set %0d pclk cycles after the request", SENSOR_CYCLES_MAX + 3));
        return;
      end
    end

    // The request flop powers up at random and may start a conversion before presetn reaches it. The
    // sensor counts it although its result is dropped, so the first result read shows whether it ran.
    if (!sensor_count_known) begin
      read_register(ADDRESS_SENSOR_RESULT, value);
      if (value[11:0] === 12'(sensor_code + 12'd1)) begin
        $display("sensor ran one conversion of its own before the APB reset");
        sensor_code++;
        sensor_started++;
      end
      sensor_count_known = 1'b1;
    end

    read_check(ADDRESS_SENSOR_RESULT, {10'b0, 2'(sensor_select), 3'b0, 1'b1, 4'b0, sensor_code}, 32'hFFFF_FFFF,
               $sformatf("SENSOR_RESULT of select %0d", sensor_select));
  endtask

  // RUNS
  task automatic run_workload();
    int unsigned longest;
    int rows[6] = '{3, 4, 5, 6, 7, 0};
    start_encoding();
    foreach (rows[i]) send_row(rows[i]);
    wait_drained();
    if (tlast_cycles.size() < 4) begin
      fail("fewer than four codewords in the workload");
      return;
    end
    longest = 0;
    for (int k = 2; k < tlast_cycles.size(); k++)
      if (tlast_cycles[k] - tlast_cycles[k - 1] > longest) longest = tlast_cycles[k] - tlast_cycles[k - 1];
    $display("FIGURE codeword_cycles %0d", longest);
    $display("FIGURE workload_from_ns %0d", int'(tlast_times[1]));
    $display("FIGURE workload_to_ns %0d", int'(tlast_times[tlast_times.size() - 1]));
    if (longest > CODEWORD_CYCLES_MAX)
      fail($sformatf("%0d cycles between codewords, more than %0d", longest, CODEWORD_CYCLES_MAX));
    check_error_register("after the workload");
    check_idle(1'b1, "after the workload");
  endtask

  task automatic run_backpressure();
    int rows[5] = '{3, 4, 5, 6, 7};
    source_gap_percent = 30;
    source_gap_longest = 8;
    source_pause_permille = 2;
    plan_stalls();
    sink_random = 1'b1;
    start_encoding();
    foreach (rows[i]) send_row(rows[i]);
    wait_drained();
    if (stalls_inside_drain < 4) fail($sformatf("only %0d stalls late in a drain", stalls_inside_drain));
    check_error_register("after back-pressure");
    check_idle(1'b1, "after back-pressure");
  endtask

  task automatic run_framing();
    int early;
    int early_beats[11] = '{1, 2, 4, 8, 16, 32, 64, 128, 0, 254, 0};
    source_gap_percent = 10;
    source_gap_longest = 4;
    start_encoding();

    // early on beat 0, then a good row
    send_beats(3, 0, 1, 0);
    send_row(4);
    wait_input_quiet();
    check_error_register("early in_tlast on beat 0");
    clear_errors(3'b001, EXPECT_OKAY);
    wait_pclk(4);
    check_error_register("EARLY_LAST cleared");

    // early on beats 254 and k
    early = $urandom_range(253, 1);
    send_beats(5, 0, 255, 254);
    send_beats(6, 0, early + 1, early);
    send_row(0);
    wait_input_quiet();
    check_error_register("early in_tlast on beats 254 and k");

    // missing in_tlast, the row runs on into junk
    send_beats(7, 0, ROW_BEATS, -1);
    send_junk($urandom_range(40, 1), 1'b1);
    wait_input_quiet();
    check_error_register("missing in_tlast");
    clear_errors(3'b001, EXPECT_OKAY);
    wait_pclk(4);
    check_error_register("EARLY_LAST cleared, MISSING_LAST kept");
    clear_errors(3'b010, EXPECT_OKAY);
    wait_pclk(4);
    check_error_register("MISSING_LAST cleared");

    // late by one beat, then a discard longer than a row
    send_row(1);
    send_beats(3, 0, ROW_BEATS + 1, ROW_BEATS);
    send_beats(5, 0, ROW_BEATS, -1);
    send_beats(6, 0, ROW_BEATS, -1);
    send_junk(44, 1'b1);
    send_row(2);
    send_beats(4, 0, 10, 9);
    send_row(5);
    wait_drained();
    check_error_register("after late and long discards");
    clear_errors(3'b111, EXPECT_OKAY);
    wait_pclk(4);
    check_error_register("all errors cleared");
    check_idle(1'b1, "after framing errors");

    // early in_tlast on each single-bit beat count and a few others, each discard followed by a quiet tile
    early_beats[10] = $urandom_range(253, 3);
    foreach (early_beats[i]) begin
      write_ctrl(1'b1, EXPECT_OKAY);
      send_beats(3 + i % 4, 0, early_beats[i] + 1, early_beats[i]);
      wait_input_quiet();
      check_writable(5 * i, $sformatf("early in_tlast on beat %0d", early_beats[i]));
    end
    check_error_register("after the early in_tlast sweep");
  endtask

  task automatic run_reload();
    table_map_t map;
    order_t order;
    start_encoding();

    // rejected while enabled
    twiddle_write(0, twiddle[64 * 2], 4'b0010, EXPECT_ERROR);

    // disable in the middle of a row
    send_row(3);
    send_row(4);
    send_row(5);
    wait_row_beat(5, $urandom_range(200, 20));
    write_ctrl(1'b0, EXPECT_OKAY);
    $display("disabled on beat %0d of row %0d", last_beat_tag, last_row_tag);
    send_row(6);
    wait_pclk(4);
    read_check(ADDRESS_STATUS, 32'h0, STATUS_IDLE | STATUS_ENABLED, "STATUS while disabled with rows in flight");
    twiddle_write(19, twiddle[64 * 3 + 19], 4'b0001, EXPECT_ERROR);
    read_check(ADDRESS_TWIDDLE_WRITE, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_WRITE");
    while (!(expected_queue.size() == 0 && out_beat == 0 && frame_count == 0 && !frame_discard)) @(negedge clk);
    if (rows_accepted != 3) fail($sformatf("%0d rows accepted before the tile went idle, expected 3", rows_accepted));
    check_idle(1'b1, "disabled after the last codeword");
    check_enable("disabled");

    // reload with the cosets shuffled among the partitions
    order = shuffled();
    if (order[0] == 0 && order[1] == 1) order = '{1, 0, 3, 2};
    for (int c = 0; c < 4; c++) map[c] = 3'(order[c]);
    program_tables(map, 1'b1);
    write_ctrl(1'b1, EXPECT_OKAY);
    send_row(7);
    wait_source_empty();

    // disable between rows, then enable again while rows drain
    write_ctrl(1'b0, EXPECT_OKAY);
    send_row(0);
    wait_clk(300);
    if (last_row_tag != 7) fail("row 0 was taken while the tile was disabled");
    read_check(ADDRESS_STATUS, 32'h0, STATUS_IDLE | STATUS_ENABLED, "STATUS disabled between rows");
    write_ctrl(1'b1, EXPECT_OKAY);
    wait_drained();
    if (rows_accepted != 6) fail($sformatf("%0d rows accepted, expected 6", rows_accepted));
    check_enable("enabled after the reload");
    check_error_register("after the reload");

    // random tables drive table bits that the standard values never change
    write_ctrl(1'b0, EXPECT_OKAY);
    check_idle(1'b1, "before the random tables");
    for (int c = 0; c < 4; c++) map[c] = 3'(4 + c);
    program_tables(map, 1'b0);
    write_ctrl(1'b1, EXPECT_OKAY);
    for (int r = 0; r < RANDOM_TABLE_ROWS; r++) send_row(RANDOM_TABLE_FIRST_ROW + r);
    wait_drained();
    if (rows_accepted != 6 + RANDOM_TABLE_ROWS) fail($sformatf("%0d rows accepted, expected %0d", rows_accepted, 6 + RANDOM_TABLE_ROWS));
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[9] = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h0F8, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] unaligned[7] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h011, 12'h01A, 12'h0FF};
    logic [11:0] read_only[3] = '{ADDRESS_STATUS, ADDRESS_SENSOR_RESULT, ADDRESS_ID};
    power_on();

    // reset values
    read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS reset value");
    read_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset value");
    read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW reset value");
    read_check(ADDRESS_TWIDDLE_HIGH, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_HIGH reset value");
    read_check(ADDRESS_TWIDDLE_WRITE, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_WRITE reset value");
    read_check(ADDRESS_SENSOR_REQUEST, 32'h0, 32'hFFFF_FFFF, "SENSOR_REQUEST reset value");
    read_check(ADDRESS_SENSOR_RESULT, 32'h0, 32'hFFFF_FFFF, "SENSOR_RESULT reset value");
    read_check(ADDRESS_ID, TILE_ID, 32'hFFFF_FFFF, "ID");

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0);
      if (!apb_err || apb_rdata !== 32'h0 || apb_waits != 0)
        fail($sformatf("read of unmapped %s: pslverr=%b data %s waits %0d", hex_of(32'(unmapped[i])), apb_err, hex_of(apb_rdata), apb_waits));
      write_local(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
    end
    foreach (unaligned[i]) begin
      apb_access(1'b0, unaligned[i], '0);
      if (!apb_err || apb_rdata !== 32'h0 || apb_waits != 0)
        fail($sformatf("read of unaligned %s: pslverr=%b data %s waits %0d", hex_of(32'(unaligned[i])), apb_err, hex_of(apb_rdata), apb_waits));
      write_local(unaligned[i], 32'hFFFF_FFFF, EXPECT_ERROR);
    end
    wait_pclk(4);
    read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unaligned writes");
    read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW after unaligned writes");
    read_check(ADDRESS_TWIDDLE_WRITE, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_WRITE after unaligned writes");

    // read-only registers
    foreach (read_only[i]) write_local(read_only[i], 32'hFFFF_FFFF, EXPECT_ERROR);
    read_check(ADDRESS_ID, TILE_ID, 32'hFFFF_FFFF, "ID after a write");
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after a write");
    read_check(ADDRESS_SENSOR_RESULT, 32'h0, 32'hFFFF_FFFF, "SENSOR_RESULT after a write");

    // holding registers
    write_local(ADDRESS_TWIDDLE_LOW, 32'hA5A5_5A5A, EXPECT_OKAY);
    write_local(ADDRESS_TWIDDLE_HIGH, 32'h0123_4567, EXPECT_OKAY);
    read_check(ADDRESS_TWIDDLE_LOW, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "TWIDDLE_LOW");
    read_check(ADDRESS_TWIDDLE_HIGH, 32'h0123_4567, 32'hFFFF_FFFF, "TWIDDLE_HIGH");
    write_local(ADDRESS_TWIDDLE_LOW, 32'hFFFF_FFFF, EXPECT_OKAY);
    write_local(ADDRESS_TWIDDLE_HIGH, 32'hFEDC_BA98, EXPECT_OKAY);
    read_check(ADDRESS_TWIDDLE_LOW, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TWIDDLE_LOW");
    read_check(ADDRESS_TWIDDLE_HIGH, 32'hFEDC_BA98, 32'hFFFF_FFFF, "TWIDDLE_HIGH");

    // write-only register, no coset selected
    core_write(ADDRESS_TWIDDLE_WRITE, 32'h0000_003F, EXPECT_OKAY, "TWIDDLE_WRITE with no coset");
    read_check(ADDRESS_TWIDDLE_WRITE, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_WRITE after a write");

    // enable through the handshake
    write_ctrl(1'b1, EXPECT_OKAY);
    wait_pclk(4);
    read_check(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after enable");
    read_check(ADDRESS_STATUS, STATUS_IDLE | STATUS_ENABLED, 32'hFFFF_FFFF, "STATUS enabled");
    core_write(ADDRESS_TWIDDLE_WRITE, 32'h0000_0F3F, EXPECT_ERROR, "TWIDDLE_WRITE while enabled");
    core_write(ADDRESS_CTRL, 32'hFFFF_FFFE, EXPECT_OKAY, "CTRL with bit 0 clear");
    enable_model = 1'b0;
    intake_allowed = 1'b0;
    wait_pclk(4);
    read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after disable");
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS disabled");

    // error clear with nothing set
    clear_errors(3'b111, EXPECT_OKAY);
    wait_pclk(4);
    read_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after a clear");

    // sensor busy bit
    sensor_request(1, EXPECT_OKAY);
    read_check(ADDRESS_STATUS, STATUS_IDLE | STATUS_SENSOR_BUSY, 32'hFFFF_FFFF, "STATUS with a conversion running");
    read_check(ADDRESS_SENSOR_REQUEST, 32'h1, 32'hFFFF_FFFF, "SENSOR_REQUEST");
    sensor_result_check();
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after the conversion");

    // Test mode takes each reset straight from its port, so a pulse across one edge resets the logic
    // that a functional synchronizer would never let it reach.
    write_ctrl(1'b1, EXPECT_OKAY);
    write_local(ADDRESS_TWIDDLE_LOW, 32'h0F0F_5A5A, EXPECT_OKAY);
    wait_pclk(4);
    read_check(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL before the test-mode resets");
    random_phase();
    test_mode = 1'b1;
    random_phase();
    core_reset_pulse(period_ns);
    core_scoreboard_reset();
    @(posedge pclk);
    delay_off_edge(real'($urandom_range(4900, 100)) / 1000.0);
    apb_reset_pulse(PCLK_PERIOD_NS);
    wait_pclk(10);
    random_phase();
    test_mode = 1'b0;
    wait_apb_release();
    wait_pclk(10);
    read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW after a one-cycle presetn in test mode");
    read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a one-cycle rst_n in test mode");
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after the test-mode resets");
    write_ctrl(1'b1, EXPECT_OKAY);
    wait_pclk(4);
    read_check(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL enabled after the test-mode resets");
  endtask

  task automatic run_sensor();
    order_t order;
    int first;
    int second;
    logic [31:0] value;
    power_on();
    read_check(ADDRESS_SENSOR_RESULT, 32'h0, 32'hFFFF_FFFF, "SENSOR_RESULT reset value");

    // each select once
    order = shuffled();
    foreach (order[i]) begin
      sensor_request(order[i], EXPECT_OKAY);
      read_check(ADDRESS_STATUS, STATUS_SENSOR_BUSY, STATUS_SENSOR_BUSY, "STATUS.SENSOR_BUSY after a request");
      read_check(ADDRESS_SENSOR_RESULT, 32'h0, 32'h0001_0000, "SENSOR_RESULT.VALID during a conversion");
      read_check(ADDRESS_SENSOR_REQUEST, 32'(order[i]), 32'hFFFF_FFFF, "SENSOR_REQUEST");
      sensor_result_check();
      read_check(ADDRESS_SENSOR_RESULT, {10'b0, 2'(sensor_select), 3'b0, 1'b1, 4'b0, sensor_code}, 32'hFFFF_FFFF, "SENSOR_RESULT read twice");
    end

    // requests during a conversion are refused
    for (int i = 0; i < 3; i++) begin
      first = $urandom_range(3, 0);
      second = (first + $urandom_range(3, 1)) % 4;
      sensor_request(first, EXPECT_OKAY);
      wait_pclk($urandom_range(10, 0));
      sensor_request(second, EXPECT_ERROR);
      read_check(ADDRESS_SENSOR_REQUEST, 32'(first), 32'hFFFF_FFFF, "SENSOR_REQUEST after a refused request");
      sensor_result_check();
    end

    // a second request around the end of the conversion
    for (int offset = 14; offset <= 26; offset += 2) begin
      first = $urandom_range(3, 0);
      second = $urandom_range(3, 0);
      sensor_request(first, EXPECT_OKAY);
      wait_pclk(offset);
      read_register(ADDRESS_STATUS, value);
      if (value[3]) begin
        sensor_request(second, EXPECT_EITHER);
        sensor_result_check();
      end else begin
        read_check(ADDRESS_SENSOR_RESULT, {10'b0, 2'(sensor_select), 3'b0, 1'b1, 4'b0, sensor_code}, 32'hFFFF_FFFF,
                   "SENSOR_RESULT once the busy bit is clear");
        sensor_request(second, EXPECT_OKAY);
        sensor_result_check();
      end
    end
  endtask

  // A core access is open when rst_n falls, a second one starts inside the reset.
  task automatic core_reset_with_access(input real length_ns);
    int started;
    started = apb_starts;
    fork
      begin
        write_ctrl(1'b1, EXPECT_OKAY);
        $display("core reset at %0.3f ns for %0.3f ns: the open CTRL write ended %s at %0.3f ns",
                 core_fall_time, length_ns, response(), apb_done_time);
        while (!(!rst_n && $realtime >= core_fall_time + 4.0 * period_ns + 4.0 * PCLK_PERIOD_NS)) @(negedge pclk);
        read_check(ADDRESS_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_ENABLED, "STATUS during a core reset");
        if (core_rise_time < apb_done_time) fail("the core reset ended before the bench could read STATUS");
        write_ctrl(1'b1, EXPECT_ERROR);
        clear_errors(3'b111, EXPECT_ERROR);
      end
      begin
        wait (apb_starts != started);
        wait_clk($urandom_range(12, 0));
        random_phase();
        core_reset_pulse(length_ns);
      end
    join
  endtask

  // First accesses after the core reset: a CTRL write as soon as the core has left reset, while the
  // source still offers the rest of its old row.
  task automatic after_core_reset(input string what);
    wait_core_release(5);
    write_ctrl(1'b1, EXPECT_EITHER);
    $display("%s: CTRL write right after the release ended %s", what, response());
    if (apb_err) begin
      wait_pclk(4);
      read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after a refused enable"});
      wait_core_ready();
      write_ctrl(1'b1, EXPECT_OKAY);
    end
    wait_pclk(4);
    read_check(ADDRESS_STATUS, STATUS_ENABLED, STATUS_ENABLED | STATUS_CORE_RESET, {what, ": STATUS after enable"});
    check_error_register(what);
  endtask

  task automatic run_core_reset();
    int rows[6] = '{4, 5, 6, 7, 0, 1};
    int target;
    sink_random = 1'b0;
    source_gap_percent = 5;
    source_gap_longest = 3;
    start_encoding();

    // an error that the reset must clear
    send_beats(3, 0, 20, 19);
    foreach (rows[i]) send_row(rows[i]);

    // reset while rows load and the Taylor engine runs
    target = $urandom_range(700, 300);
    while (beats_accepted < target) @(negedge clk);
    core_reset_with_access(CORE_RESET_MIN_NS + 60.0 + real'($urandom_range(40000, 0)) / 1000.0);
    after_core_reset("first core reset");

    // reset in the middle of a drain
    target = $urandom_range(420, 20);
    while (!(codewords_checked == 0 && out_beat >= target)) @(negedge clk);
    core_reset_with_access(CORE_RESET_MIN_NS + 60.0 + real'($urandom_range(40000, 0)) / 1000.0);
    after_core_reset("second core reset");

    // tables survive the reset
    send_row(2);
    send_row(3);
    wait_drained();
    if (codewords_checked < 2) fail($sformatf("%0d codewords after the core resets", codewords_checked));
    check_error_register("after the core resets");

    // a row stopped after 100 beats keeps the tile busy until a core reset drops it
    send_beats(6, 0, 100, -1);
    wait_source_empty();
    write_ctrl(1'b0, EXPECT_OKAY);
    check_idle(1'b0, "a row stopped after 100 beats");
    twiddle_write(7, table_value[3][7], 4'b1000, EXPECT_ERROR);
    random_phase();
    core_reset_pulse(CORE_RESET_MIN_NS);
    wait_core_release(5);
    wait_core_ready();
    check_idle(1'b1, "the stopped row after a core reset");
    twiddle_write(7, table_value[3][7], 4'b1000, EXPECT_OKAY);
    write_ctrl(1'b1, EXPECT_OKAY);
    send_row(5);
    wait_drained();
    check_error_register("after the stopped row");
  endtask

  task automatic run_apb_reset();
    int rows[4] = '{4, 5, 6, 7};
    int early;
    int target;
    int started;
    int cut_select;
    sink_random = 1'b1;
    plan_stalls();
    source_gap_percent = 5;
    source_gap_longest = 3;
    start_encoding();

    early = $urandom_range(200, 1);
    send_beats(3, 0, early + 1, early);
    foreach (rows[i]) send_row(rows[i]);
    write_local(ADDRESS_TWIDDLE_LOW, 32'h1234_5678, EXPECT_OKAY);
    write_local(ADDRESS_TWIDDLE_HIGH, 32'h9ABC_DEF0, EXPECT_OKAY);

    // reset in the middle of a drain, with a conversion and a core write running
    target = $urandom_range(320, 20);
    while (!(codewords_checked == 0 && out_beat >= target)) @(negedge clk);
    cut_select = $urandom_range(3, 0);
    sensor_request(cut_select, EXPECT_OKAY);
    started = apb_starts;
    fork
      write_ctrl(1'b1, EXPECT_OKAY);
      begin
        wait (apb_starts != started);
        wait_clk($urandom_range(24, 0));
        random_phase();
        presetn = 1'b0;
        delay_off_edge(APB_RESET_MIN_NS - PCLK_PERIOD_NS + real'($urandom_range(30000, 0)) / 1000.0);
        apb_abandon = 1'b1;
        delay_off_edge(PCLK_PERIOD_NS);
        presetn = 1'b1;
      end
    join
    apb_abandon = 1'b0;
    if (!enable_known) begin
      enable_model = 1'b1;
      enable_known = 1'b1;
    end

    // first access in the first allowed cycle
    wait_apb_release();
    read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW after presetn");
    read_check(ADDRESS_TWIDDLE_HIGH, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_HIGH after presetn");
    read_check(ADDRESS_SENSOR_RESULT, 32'h0, 32'hFFFF_FFFF, "SENSOR_RESULT after presetn");
    read_check(ADDRESS_SENSOR_REQUEST, 32'h0, 32'hFFFF_FFFF, "SENSOR_REQUEST after presetn");
    read_check(ADDRESS_STATUS, STATUS_ENABLED, STATUS_ENABLED | STATUS_CORE_RESET | STATUS_SENSOR_BUSY, "STATUS after presetn");
    check_enable("after presetn");
    check_error_register("after presetn");
    twiddle_write(0, twiddle[64 * 3], 4'b0100, EXPECT_ERROR);

    // The conversion that the reset cut has finished on its own. Another select is requested next,
    // so a result kept from the cut conversion cannot pass for the new one.
    sensor_request((cut_select + $urandom_range(3, 1)) % 4, EXPECT_OKAY);
    sensor_result_check();

    wait_drained();
    check_error_register("after the APB reset");
  endtask

  task automatic run_reset_sweep();
    int row;
    int started;
    int okay;
    int refused;
    int abandoned;
    logic [31:0] value;
    sink_random = 1'b1;
    plan_stalls();
    source_gap_percent = 20;
    source_gap_longest = 6;
    start_encoding();

    // both resets together from random traffic
    send_row(3);
    send_row(4);
    send_row(5);
    wait_clk($urandom_range(4000, 500));
    random_phase();
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      begin
        delay_off_edge(real'($urandom_range(8000, 1)) / 1000.0);
        apb_reset_pulse(APB_RESET_MIN_NS);
      end
    join
    wait_apb_release();
    read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW after both resets");

    // synchronized status is read once its synchronizers have refilled after the APB reset
    wait_pclk(3);
    read_check(ADDRESS_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after both resets");
    read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after both resets");
    read_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after both resets");
    write_ctrl(1'b1, EXPECT_OKAY);
    wait_input_quiet();

    // shortest core resets from random states
    for (int i = 0; i < 3; i++) begin
      send_row($urandom_range(ROWS - 1, 0));
      wait_clk($urandom_range(3000, 50));
      random_phase();
      core_reset_pulse(CORE_RESET_MIN_NS);
      wait_core_release(5);
      wait_pclk(4);
      read_check(ADDRESS_STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_ENABLED | STATUS_CORE_RESET, "STATUS after a short core reset");
      check_error_register("after a short core reset");
      write_ctrl(1'b1, EXPECT_OKAY);
    end

    // shortest APB reset while rows are encoded
    send_row(6);
    wait_clk($urandom_range(3000, 300));
    random_phase();
    apb_reset_pulse(APB_RESET_MIN_NS);
    wait_apb_release();
    read_check(ADDRESS_TWIDDLE_HIGH, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_HIGH after a short APB reset");
    wait_pclk(3);
    check_enable("after a short APB reset");
    wait_drained();

    // core reset swept over a CTRL write handshake
    write_ctrl(1'b0, EXPECT_OKAY);
    okay = 0;
    refused = 0;
    for (int step = 0; step < 36; step++) begin
      started = apb_starts;
      fork
        write_ctrl(1'b1, EXPECT_OKAY);
        begin
          wait (apb_starts != started);
          wait_clk(step);
          delay_off_edge(real'($urandom_range(half_period_ps * 2 - 2, 1)) / 1000.0);
          core_reset_pulse(CORE_RESET_MIN_NS);
        end
      join
      if (apb_err) refused++;
      else okay++;
      wait_core_release(5);
      wait_core_ready();
      wait_pclk(4);
      read_check(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after a core reset %0d cycles into its write", step));
      write_ctrl(1'b1, EXPECT_OKAY);
      wait_pclk(4);
      read_check(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, $sformatf("CTRL enabled after sweep step %0d", step));
      write_ctrl(1'b0, EXPECT_OKAY);
    end

    $display("core reset swept over 36 cycles of a CTRL write: %0d ended OKAY, %0d with pslverr", okay, refused);

    // APB reset swept over a CTRL write handshake
    okay = 0;
    abandoned = 0;
    for (int step = 0; step < 20; step++) begin
      bit enable_before;
      enable_before = enable_model;
      started = apb_starts;
      fork
        write_ctrl(!enable_before, EXPECT_OKAY);
        begin
          wait (apb_starts != started);
          wait_clk(2 * step);
          delay_off_edge(real'($urandom_range(half_period_ps * 2 - 2, 1)) / 1000.0);
          presetn = 1'b0;
          delay_off_edge(APB_RESET_MIN_NS - PCLK_PERIOD_NS);
          apb_abandon = 1'b1;
          delay_off_edge(PCLK_PERIOD_NS);
          presetn = 1'b1;
        end
      join
      if (apb_abandoned) abandoned++;
      else okay++;
      apb_abandon = 1'b0;
      wait_apb_release();
      read_check(ADDRESS_TWIDDLE_LOW, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_LOW after an APB reset");
      wait_pclk(3);
      read_register(ADDRESS_CTRL, value);
      if (value[31:1] !== '0) fail($sformatf("CTRL reads %s", hex_of(value)));
      if (!enable_known && value[0] !== enable_before && value[0] !== !enable_before)
        fail($sformatf("CTRL reads %s after an APB reset", hex_of(value)));
      if (enable_known && value[0] !== enable_model)
        fail($sformatf("CTRL reads %s after an APB reset, expected %0d", hex_of(value), enable_model));
      write_ctrl(!value[0], EXPECT_OKAY);
      wait_pclk(4);
      check_enable($sformatf("after APB reset sweep step %0d", step));
    end

    $display("APB reset swept over 40 cycles of a CTRL write: %0d completed first, %0d abandoned", okay, abandoned);

    // tables kept through every reset
    write_ctrl(1'b1, EXPECT_OKAY);
    row = $urandom_range(ROWS - 1, 0);
    send_row(row);
    send_row((row + 3) % ROWS);
    wait_drained();
    check_error_register("after the reset sweep");
    read_check(ADDRESS_TWIDDLE_WRITE, 32'h0, 32'hFFFF_FFFF, "TWIDDLE_WRITE after the sweep");
  endtask

  // VECTOR SANITY
  task automatic check_vectors();
    for (int p = 0; p < CODEWORD_BEATS; p++)
      if (codeword_data[CODEWORD_BEATS + p] !== {8{64'h1}}) begin
        fail($sformatf("tests/cases/codewords.hex: beat %0d of f(x) = 1 is not all ones", p));
        return;
      end
    if (row_data[0] !== {64'h0, 64'h0, 64'h1, 64'h0}) fail("tests/cases/rows.hex: row 0 is not f(x) = x");
    if (twiddle[0] !== 64'h0 || twiddle[64] === 64'h0 || twiddle[63] !== 64'h0)
      fail("tests/cases/twiddle.hex: unexpected entries");
    if ($isunknown(sensor_codes[3])) fail("tests/cases/sensor_codes.hex: not loaded");
    if ($isunknown(random_twiddle[64 * 3 + TABLE_ENTRIES - 1]) || random_twiddle[63] !== 64'h0)
      fail("tests/cases/random_twiddle.hex: unexpected entries");
    if ($isunknown(random_codeword_data[RANDOM_TABLE_ROWS * CODEWORD_BEATS - 1]))
      fail("tests/cases/random_codewords.hex: not loaded");
  endtask

  // MAIN
  initial begin
    wait (configured);
    check_vectors();
    case (test)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "framing":      run_framing();
      "reload":       run_reload();
      "registers":    run_registers();
      "sensor":       run_sensor();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "reset_sweep":  run_reset_sweep();
      default: ;
    endcase

    if (expected_queue.size() != 0 || out_beat != 0)
      fail($sformatf("%0d codewords still expected at the end", expected_queue.size()));
    if (codewords_checked < minimum_codewords)
      fail($sformatf("%0d codewords checked, expected at least %0d", codewords_checked, minimum_codewords));
    if (checks == 0 && codewords_checked == 0)
      fail("nothing was checked");
    if (!failed) begin
      $display("test %s seed %0d: %0d codewords, %0d beats, %0d register checks, %0d rows accepted",
               test, seed, codewords_checked, beats_checked, checks, rows_accepted);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
