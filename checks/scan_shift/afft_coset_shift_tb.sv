// Scan shift bench of the partition netlist alone.
`timescale 1ns / 1ps

module afft_coset_shift_tb;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs are held at zero.
  afft_coset dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bc_valid    (1'b0),
    .bc_first    (1'b0),
    .bc_data     ('0),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .res_valid   (),
    .res_last    (),
    .res_data    (),
    .res_credit  (1'b0),
    .coset_idle  (),
    .coset_error ()
  );

endmodule
