// Short four-state test of the register file wrappers and their macro models.
`timescale 1ns / 1ps

module sram_model_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  // DEVICES UNDER TEST
  logic        bank_read_enable = 1'b0;
  logic [6:0]  bank_read_address = '0;
  logic [63:0] bank_read_data;
  logic        bank_write_enable = 1'b0;
  logic [6:0]  bank_write_address = '0;
  logic [63:0] bank_write_data = '0;

  afft_sram_128x64 u_bank (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  logic        table_read_enable = 1'b0;
  logic [5:0]  table_read_address = '0;
  logic [63:0] table_read_data;
  logic        table_write_enable = 1'b0;
  logic [5:0]  table_write_address = '0;
  logic [63:0] table_write_data = '0;

  afft_sram_64x64 u_table (
    .clk           (clk),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data)
  );

  // HELPERS
  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic bank_write(input logic [6:0] address, input logic [63:0] data);
    @(posedge clk);
    bank_write_enable <= 1'b1;
    bank_write_address <= address;
    bank_write_data <= data;
    @(posedge clk);
    bank_write_enable <= 1'b0;
  endtask

  task automatic bank_read(input logic [6:0] address, output logic [63:0] data);
    @(posedge clk);
    bank_read_enable <= 1'b1;
    bank_read_address <= address;
    @(posedge clk);
    bank_read_enable <= 1'b0;
    #0.1;
    data = bank_read_data;
  endtask

  // SEQUENCE
  logic [63:0] data;

  initial begin
    // Overwrite, not OR: 0x5 then 0x2 reads 0x2
    bank_write(7'd9, 64'h5);
    bank_write(7'd9, 64'h2);
    bank_read(7'd9, data);
    check("overwrite", data, 64'h2);

    // Read data lasts one cycle
    @(posedge clk);
    #0.1;
    check("hold after a cycle without read", bank_read_data, {64{1'bx}});

    // Read and write of different words in one cycle
    bank_write(7'd10, 64'h1111_2222_3333_4444);
    @(posedge clk);
    bank_write_enable <= 1'b1;
    bank_write_address <= 7'd11;
    bank_write_data <= 64'hAAAA_BBBB_CCCC_DDDD;
    bank_read_enable <= 1'b1;
    bank_read_address <= 7'd10;
    @(posedge clk);
    bank_write_enable <= 1'b0;
    bank_read_enable <= 1'b0;
    #0.1;
    check("read beside a write", bank_read_data, 64'h1111_2222_3333_4444);
    bank_read(7'd11, data);
    check("write beside a read", data, 64'hAAAA_BBBB_CCCC_DDDD);

    // Read of the word being written
    @(posedge clk);
    bank_write_enable <= 1'b1;
    bank_write_address <= 7'd11;
    bank_write_data <= 64'h0123_4567_89AB_CDEF;
    bank_read_enable <= 1'b1;
    bank_read_address <= 7'd11;
    @(posedge clk);
    bank_write_enable <= 1'b0;
    bank_read_enable <= 1'b0;
    #0.1;
    check("read of the word being written", bank_read_data, {64{1'bx}});
    bank_read(7'd11, data);
    check("word after the colliding write", data, 64'h0123_4567_89AB_CDEF);

    // Last word of the smaller table
    @(posedge clk);
    table_write_enable <= 1'b1;
    table_write_address <= 6'd63;
    table_write_data <= 64'h5;
    @(posedge clk);
    table_write_data <= 64'h2;
    @(posedge clk);
    table_write_enable <= 1'b0;
    table_read_enable <= 1'b1;
    table_read_address <= 6'd63;
    @(posedge clk);
    table_read_enable <= 1'b0;
    #0.1;
    check("table overwrite", table_read_data, 64'h2);

    if (errors == 0) begin
      $display("PASS sram_model_tb");
    end else begin
      $display("FAIL sram_model_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
