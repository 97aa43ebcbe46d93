// Reset synchronizer with a registered reset tree and a port gate.
module afft_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_enable
);

  logic capture_n;
  logic sync_n;
  logic tree_n;
  logic reset_q_n;
  logic port_enable_q;

  // SYNCHRONIZER
  // Assertion is synchronized as well as release, so the flops need no
  // asynchronous reset. They stay off the scan chains.
  always_ff @(posedge clk) begin
    capture_n <= reset_in_n;
    sync_n <= capture_n;
  end

  // RESET TREE AND PORT GATE
  // The gate closes before the tree falls and opens after it rises, so no
  // port handshake happens while logic behind it is in reset.
  always_ff @(posedge clk) begin
    tree_n <= sync_n | port_enable_q;
    reset_q_n <= tree_n;
    port_enable_q <= sync_n & reset_q_n;
  end

  // TEST BYPASS
  assign rst_n = test_mode ? reset_in_n : reset_q_n;
  assign port_enable = test_mode ? reset_in_n : port_enable_q;

endmodule
