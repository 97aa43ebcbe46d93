// Two-stage GF(2^64) multiplier in the internal basis, modulus x^64 + x^4 + x^3 + x + 1.
module afft_gf_multiply (
  input  logic        clk,
  input  logic [63:0] multiplicand,   // registered by the caller
  input  logic [63:0] multiplier,     // registered by the caller
  output logic [63:0] product         // one cycle after the operands, not registered
);

  // Stage 1 sums the AND terms of each product bit in groups of 32 (five XOR
  // levels) into the partial sum register. Stage 2 adds the groups and
  // reduces in two folds (four levels), and its result goes straight on to
  // the caller, which registers it after its own XOR and select.
  localparam int GROUP = 32;

  // STAGE 1: AND ARRAY AND PARTIAL SUMS
  logic [126:0] full_product;

  for (genvar k = 0; k < 127; k++) begin : g_column
    localparam int LOW = (k > 63) ? k - 63 : 0;
    localparam int TERMS = (k < 64) ? k + 1 : 127 - k;
    localparam int GROUPS = (TERMS + GROUP - 1) / GROUP;

    logic [TERMS-1:0]  terms;
    logic [GROUPS-1:0] partial;
    logic [GROUPS-1:0] partial_q;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      assign terms[t] = multiplicand[LOW + t] & multiplier[k - LOW - t];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int FIRST = g * GROUP;
      localparam int LAST = (FIRST + GROUP < TERMS) ? FIRST + GROUP - 1 : TERMS - 1;

      assign partial[g] = ^terms[LAST:FIRST];
    end

    always_ff @(posedge clk) begin
      partial_q <= partial;
    end

    assign full_product[k] = ^partial_q;
  end

  // STAGE 2: REDUCTION IN TWO FOLDS
  logic [62:0] high;
  logic [66:0] first_fold;
  logic [2:0]  overflow;
  logic [6:0]  second_fold;

  assign high = full_product[126:64];
  assign first_fold = {4'b0, high} ^ {3'b0, high, 1'b0} ^ {1'b0, high, 3'b0} ^ {high, 4'b0};
  assign overflow = first_fold[66:64];
  assign second_fold = {4'b0, overflow} ^ {3'b0, overflow, 1'b0} ^ {1'b0, overflow, 3'b0} ^ {overflow, 4'b0};
  assign product = full_product[63:0] ^ first_fold[63:0] ^ {57'b0, second_fold};

endmodule
