// Fixed basis change of one field element, an XOR network from the field package.
module afft_basis_change #(
  parameter bit TO_EXTERNAL = 0
) (
  input  logic [63:0] value_in,
  output logic [63:0] value_out
);

  import afft_field_pkg::*;

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic [63:0] selected;

    for (genvar column = 0; column < 64; column++) begin : g_column
      localparam logic [63:0] IMAGE = TO_EXTERNAL ? INTERNAL_TO_EXTERNAL[64 * column +: 64] : EXTERNAL_TO_INTERNAL[64 * column +: 64];

      assign selected[column] = value_in[column] & IMAGE[row];
    end

    assign value_out[row] = ^selected;
  end

endmodule
