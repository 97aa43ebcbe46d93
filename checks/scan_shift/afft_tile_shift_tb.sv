// Scan shift bench of the tile netlist with the partition netlist under it.
`timescale 1ns / 1ps

module afft_tile_shift_tb;

  logic        clk;
  logic        reset_n;
  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  scan_shift_driver #(.CHAINS(21)) u_driver (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks and both resets run together, because no chain crosses a
  // domain. Functional inputs are held at zero.
  afft_tile dut (
    .clk        (clk),
    .rst_n      (reset_n),
    .pclk       (clk),
    .presetn    (reset_n),
    .in_tdata   ('0),
    .in_tvalid  (1'b0),
    .in_tlast   (1'b0),
    .in_tready  (),
    .out_tdata  (),
    .out_tvalid (),
    .out_tlast  (),
    .out_tready (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      ('0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
