// LCH butterfly (a += w*b, then b += a) on operands taken from the registered bank data.
module afft_butterfly (
  input  logic             clk,         // pipeline clock, gated
  input  logic [7:0][63:0] bank_data,
  input  logic [7:0]       select_a,    // one-hot bank of d[a]
  input  logic [7:0]       select_b,    // one-hot bank of d[b]
  input  logic [63:0]      twiddle,     // aligned with the operand registers
  output logic [63:0]      result_a,    // two cycles after bank_data, not registered
  output logic [63:0]      result_b
);

  // OPERAND CROSSBAR
  logic [63:0] value_a;
  logic [63:0] value_b;

  always_comb begin
    value_a = '0;
    value_b = '0;
    for (int bank = 0; bank < 8; bank++) begin
      value_a = value_a | (bank_data[bank] & {64{select_a[bank]}});
      value_b = value_b | (bank_data[bank] & {64{select_b[bank]}});
    end
  end

  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] operand_sum;

  always_ff @(posedge clk) begin
    operand_a <= value_a;
    operand_b <= value_b;
    operand_sum <= value_a ^ value_b;
  end

  // PRODUCT
  logic [63:0] product;

  afft_gf_multiply u_multiply (
    .clk          (clk),
    .multiplicand (operand_b),
    .multiplier   (twiddle),
    .product      (product)
  );

  // SUMS
  logic [63:0] delayed_a;
  logic [63:0] delayed_sum;

  always_ff @(posedge clk) begin
    delayed_a <= operand_a;
    delayed_sum <= operand_sum;
  end

  assign result_a = delayed_a ^ product;
  assign result_b = delayed_sum ^ product;

endmodule
