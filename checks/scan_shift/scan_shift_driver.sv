// Clocks, resets and pseudo-random shift data for the scan shift benches.
`timescale 1ns / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              reset_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int RESET_CYCLES = 200;   // 200 ns covers both reset minimums
  localparam int SETTLE_CYCLES = 5;
  localparam int LONGEST_RUN = 32;

  int    cycles;
  int    seed;
  int    record;
  string record_file;
  int    run_left [CHAINS];

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // SHIFT
  // Each chain gets its own pseudo-random runs of 1 to 32 equal bits rather
  // than independent bits, which cuts the switching and so the run time.
  // Line k of the record holds the bits that rising edge k takes and the
  // chain outputs seen before that edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+cycles missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("record=%s", record_file)) begin
      $fatal(1, "+record missing");
    end
    record = $fopen(record_file, "w");

    // Test mode throughout, as in the shift constraints, so the resets
    // bypass their synchronizers.
    test_mode = 1'b1;
    scan_en = 1'b0;
    reset_n = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = {$random(seed)} % 2;
      run_left[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (run_left[chain] == 0) begin
          scan_in[chain] = !scan_in[chain];
          run_left[chain] = 1 + {$random(seed)} % LONGEST_RUN;
        end
        run_left[chain]--;
      end
      $fdisplay(record, "%b %b", scan_in, scan_out);
    end
    $fclose(record);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
