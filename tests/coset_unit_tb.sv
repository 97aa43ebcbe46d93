// Unit testbench of one coset partition against the reference transform.
`timescale 1ns / 1ps

module coset_unit_tb #(
  parameter int BUTTERFLIES = 2,
  parameter int CREDIT_DELAY = 6      // result beat at the port to its credit at the port
);

  localparam int CASES = 4;
  localparam int TIMEOUT = 40000;
  localparam int ROW_BUDGET = 3344;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [63:0]  twiddles [CASES * 64];
  logic [255:0] beats [CASES * 256];
  logic [127:0] expected [CASES * 512];
  string        cases;
  string        names [3] = '{"coset_twiddle.hex", "coset_rows.hex", "coset_results.hex"};

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    foreach (names[k]) begin
      int file;
      file = $fopen({cases, "/", names[k]}, "r");
      if (file == 0) begin
        $fatal(1, "FAIL: %s/%s missing", cases, names[k]);
      end
      $fclose(file);
    end
    $readmemh({cases, "/coset_twiddle.hex"}, twiddles);
    $readmemh({cases, "/coset_rows.hex"}, beats);
    $readmemh({cases, "/coset_results.hex"}, expected);
  end

  // DEVICE UNDER TEST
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

  afft_coset #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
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

  // CREDIT RETURN
  // Each beat returns its credit CREDIT_DELAY cycles later, at most one a
  // cycle. While hold_credits is high nothing returns, as with out_tready low.
  logic hold_credits = 1'b0;
  int   credit_due [$];

  always @(posedge clk) begin
    if (res_valid) begin
      credit_due.push_back(cycle + CREDIT_DELAY - 1);
    end
    if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      res_credit <= 1'b1;
      void'(credit_due.pop_front());
    end else begin
      res_credit <= 1'b0;
    end
  end

  // RESULT CHECK
  int errors = 0;
  int current_case = 0;
  int beat_count = 0;       // result beats of all cases so far
  int received;             // result beats of the current case
  int first_beat_cycle = 0;
  int row_start_cycle = 0;
  int last_beat_cycle = 0;
  int error_pulses = 0;

  assign received = beat_count - 512 * current_case;

  always @(posedge clk) begin
    if (bc_valid && bc_first) begin
      row_start_cycle <= cycle;
    end
    if (rst_n && (^{res_valid, res_last, coset_idle, coset_error}) === 1'bx) begin
      $display("control output unknown at cycle %0d", cycle);
      errors++;
    end
    if (res_valid) begin
      if (received == 0) begin
        first_beat_cycle <= cycle;
      end
      if (res_data !== expected[beat_count]) begin
        if (errors < 10) begin
          $display("case %0d beat %0d: got %h expected %h", current_case, received,
                   res_data, expected[beat_count]);
        end
        errors++;
      end
      if (res_last !== (received == 511)) begin
        $display("case %0d beat %0d: res_last %b", current_case, received, res_last);
        errors++;
      end
      if (received == 511) begin
        last_beat_cycle <= cycle;
      end
      beat_count <= beat_count + 1;
    end
    if (coset_idle && (res_valid || (received != 0 && received != 512))) begin
      $display("case %0d: coset_idle high with %0d beats received", current_case, received);
      errors++;
    end
    if (coset_error) begin
      error_pulses++;
    end
  end

  // The top holds at most CREDITS beats of a partition
  int outstanding = 0;

  always @(posedge clk) begin
    outstanding <= outstanding + int'(res_valid) - int'(res_credit);
    if (outstanding > 10) begin
      $display("%0d result beats outstanding", outstanding);
      errors++;
    end
  end

  // STIMULUS
  task automatic write_table(input int number);
    for (int entry = 0; entry < 64; entry++) begin
      @(posedge clk);
      cfg_valid <= 1'b1;
      cfg_addr <= 6'(entry);
      cfg_data <= twiddles[64 * number + entry];
    end
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic send_beats(input int number, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      bc_valid <= 1'b1;
      bc_first <= beat == 0;
      bc_data <= beats[256 * number + beat];
    end
    @(posedge clk);
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
  endtask

  task automatic stray_beat(input logic first);
    @(posedge clk);
    bc_valid <= 1'b1;
    bc_first <= first;
    bc_data <= '0;
    @(posedge clk);
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
  endtask

  task automatic wait_idle();
    int start = cycle;
    while (!coset_idle) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "FAIL: coset_idle timeout in case %0d", current_case);
      end
    end
  endtask

  task automatic run_case(input int number, input int expected_errors, input bit measure);
    int start_cycle;
    int pulses_before;

    current_case = number;
    pulses_before = error_pulses;
    wait_idle();
    write_table(number);
    repeat (4) @(posedge clk);

    // Cases 2 and 3 add malformed traffic around the row
    if (number == 2) begin
      stray_beat(1'b0);
    end
    if (number == 3) begin
      send_beats(number, 40);
    end

    send_beats(number, 256);
    start_cycle = row_start_cycle;

    if (number == 3) begin
      repeat (700) @(posedge clk);
      stray_beat(1'b1);
      repeat (5) @(posedge clk);
      stray_beat(1'b0);
    end

    while (received < 512) begin
      @(posedge clk);
      if (cycle - start_cycle > TIMEOUT) begin
        $fatal(1, "FAIL: case %0d timeout with %0d beats", number, received);
      end
    end
    wait_idle();
    repeat (2) @(posedge clk);

    if (error_pulses - pulses_before != expected_errors) begin
      $display("case %0d: %0d coset_error pulses, expected %0d", number, error_pulses - pulses_before,
               expected_errors);
      errors++;
    end
    $display("case %0d: bc_first to last beat %0d cycles, drain %0d cycles",
             number, last_beat_cycle - start_cycle, last_beat_cycle - first_beat_cycle + 1);
    if (measure) begin
      $display("FIGURE coset_row_cycles %0d", last_beat_cycle - start_cycle);
      if (BUTTERFLIES == 2 && last_beat_cycle - start_cycle > ROW_BUDGET) begin
        $display("case %0d: %0d cycles over the budget of %0d", number, last_beat_cycle - start_cycle,
                 ROW_BUDGET);
        errors++;
      end
    end
  endtask

  // Credit stalls during the drains of cases 1 and 2
  initial begin
    wait (current_case == 1 && received == 100);
    @(posedge clk);
    hold_credits <= 1'b1;
    repeat (700) @(posedge clk);
    hold_credits <= 1'b0;
    wait (current_case == 2 && received == 1);
    while (current_case == 2 && received < 512) begin
      @(posedge clk);
      hold_credits <= $urandom_range(0, 3) == 0;
    end
    hold_credits <= 1'b0;
  end

  // SEQUENCE
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    run_case(0, 0, 1'b1);
    run_case(1, 0, 1'b0);
    run_case(2, 1, 1'b0);
    run_case(3, 3, 1'b1);

    if (errors == 0) begin
      $display("PASS coset_unit_tb BUTTERFLIES=%0d", BUTTERFLIES);
    end else begin
      $fatal(1, "FAIL coset_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
