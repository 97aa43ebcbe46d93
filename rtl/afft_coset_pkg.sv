// Bank mapping of the coefficient memory in a partition.
package afft_coset_pkg;

  // Bits 3k+2 to 3k are the bank offset of index bit k
  localparam logic [29:0] BANK_COLUMNS = {
    3'b110, 3'b101, 3'b011, 3'b111, 3'b110,
    3'b101, 3'b011, 3'b100, 3'b010, 3'b001
  };

  function automatic logic [2:0] bank_of(input logic [9:0] index);
    logic [2:0] bank;
    bank = 3'b000;
    for (int k = 0; k < 10; k++) begin
      if (index[k]) begin
        bank = bank ^ BANK_COLUMNS[3 * k +: 3];
      end
    end
    return bank;
  endfunction

endpackage
