// Integrated clock gate wrapper around the ASAP7 latch-based gate cell.
module afft_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en, keeps the clock running in shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
