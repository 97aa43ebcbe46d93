// Four-state reset check of the whole tile: no control output is unknown after the resets.
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime RESET_NS = 200.0;   // presetn minimum, longer than the rst_n minimum
  localparam int      RUN_CYCLES = 200;
  localparam int      CORE_EDGE = 5;      // core out of reset on this clk edge after release
  localparam int      APB_EDGE = 6;       // APB accesses accepted from this pclk edge
  localparam int      OUTPUTS = 6;

  // CLOCKS
  // pclk starts 0.3 ns late so that its edges never meet those of clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 pclk = ~pclk;
  end

  // PORTS
  // Every input is defined from time 0. +no_apb_reset leaves presetn high
  // throughout, so the APB side never resets and the check must fail.
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'b1;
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

  // RESET SEQUENCE
  logic released = 1'b0;
  logic running = 1'b1;

  initial begin
    if ($test$plusargs("no_apb_reset")) begin
      presetn = 1'b1;
      $display("presetn held high: the APB side is never reset");
    end
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    running = 1'b0;
    report();
  end

  // EDGES SINCE RELEASE
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge clk) begin
    if (released) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (released) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // SAMPLES
  // Outputs come from flops, so each is sampled in the middle of its own
  // clock's cycle from the stated edge on.
  string   names [OUTPUTS];
  string   clocks [OUTPUTS];
  int      first_edges [OUTPUTS];
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial begin
    names[0] = "in_tready";
    names[1] = "out_tvalid";
    names[2] = "out_tlast";
    names[3] = "scan_out";
    names[4] = "pready";
    names[5] = "pslverr";
    for (int i = 0; i < OUTPUTS; i++) begin
      clocks[i] = i < 4 ? "clk" : "pclk";
      first_edges[i] = i < 4 ? CORE_EDGE : APB_EDGE;
      samples[i] = 0;
      unknown[i] = 0;
    end
  end

  task automatic sample(input int index, input bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (running && core_edges >= CORE_EDGE) begin
      sample(0, $isunknown(in_tready));
      sample(1, $isunknown(out_tvalid));
      sample(2, $isunknown(out_tlast));
      sample(3, $isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (running && apb_edges >= APB_EDGE) begin
      sample(4, $isunknown(pready));
      sample(5, $isunknown(pslverr));
    end
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        failed++;
        $display("%-10s  not sampled", names[i]);
      end else if (unknown[i] != 0) begin
        failed++;
        $display("%-10s  unknown in %0d of %0d samples from %s edge %0d, first at %0.1f ns",
                 names[i], unknown[i], samples[i], clocks[i], first_edges[i], first_unknown[i]);
      end else begin
        $display("%-10s  known in all %0d samples from %s edge %0d",
                 names[i], samples[i], clocks[i], first_edges[i]);
      end
    end
    if (failed == 0) begin
      $display("PASS four_state_tb");
      $finish;
    end
    $fatal(1, "FAIL four_state_tb: %0d of %0d outputs unknown after reset", failed, OUTPUTS);
  endtask

endmodule
