// Result drain in natural order, two symbols a cycle and one result beat per credit.
module afft_coset_drain #(
  parameter int CREDITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,          // the FFT has issued its last read
  input  logic             credit,         // one credit returned

  // BANK READS
  output logic             active,         // the drain owns the read addresses
  output logic [7:0]       read_enable,
  output logic [6:0]       read_address,
  input  logic [7:0][63:0] read_data,      // straight from the macros

  // RESULT, THE PARTITION OUTPUT REGISTER
  output logic             result_valid,
  output logic             result_last,
  output logic [127:0]     result_data,

  output logic             busy
);

  import afft_coset_pkg::*;

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  // CREDITS
  // A beat is sent for every read, so a read is issued only against a credit.
  // The credit arriving in this cycle may be spent at once.
  logic [COUNT_WIDTH-1:0] credits;
  logic                   issue;

  assign issue = active & ((credits != '0) | credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - COUNT_WIDTH'(issue) + COUNT_WIDTH'(credit);
    end
  end

  // READ ORDER
  logic [8:0] pair;        // symbols 2*pair and 2*pair+1
  logic [7:0] even_bank;   // one-hot bank of symbol 2*pair
  logic [7:0] odd_bank;
  logic [8:0] next_pair;
  logic       last_pair;

  // Symbol 2*pair+1 lies in the bank of 2*pair with bit 0 flipped
  assign odd_bank = {even_bank[6], even_bank[7], even_bank[4], even_bank[5],
                     even_bank[2], even_bank[3], even_bank[0], even_bank[1]};
  assign read_enable = {8{issue}} & (even_bank | odd_bank);
  assign read_address = pair[8:2];
  assign next_pair = pair + 9'd1;
  assign last_pair = pair == 9'd511;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= '0;
      even_bank <= 8'b0000_0001;
    end else if (start) begin
      active <= 1'b1;
      pair <= '0;
      even_bank <= 8'b0000_0001;
    end else if (issue) begin
      pair <= next_pair;
      even_bank <= 8'b0000_0001 << bank_of({next_pair, 1'b0});
      if (last_pair) begin
        active <= 1'b0;
      end
    end
  end

  // SYMBOL REGISTERS
  // The bank outputs feed only this one-hot select before the register,
  // which keeps the credit loop one cycle shorter.
  logic       issued;
  logic       issued_last;
  logic [7:0] even_select;
  logic [7:0] odd_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      issued <= issue;
      issued_last <= issue & last_pair;
    end
  end

  always_ff @(posedge clk) begin
    even_select <= even_bank;
  end

  assign odd_select = {even_select[6], even_select[7], even_select[4], even_select[5],
                       even_select[2], even_select[3], even_select[0], even_select[1]};

  logic [63:0] even_value;
  logic [63:0] odd_value;

  always_comb begin
    even_value = '0;
    odd_value = '0;
    for (int bank = 0; bank < 8; bank++) begin
      even_value = even_value | (read_data[bank] & {64{even_select[bank]}});
      odd_value = odd_value | (read_data[bank] & {64{odd_select[bank]}});
    end
  end

  logic        symbol_clk;
  logic        symbol_valid;
  logic        symbol_last;
  logic [63:0] even_symbol;
  logic [63:0] odd_symbol;

  afft_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    even_symbol <= even_value;
    odd_symbol <= odd_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_last <= 1'b0;
    end else begin
      symbol_valid <= issued;
      symbol_last <= issued_last;
    end
  end

  // BASIS CHANGE AND RESULT REGISTER
  logic        result_clk;
  logic [63:0] even_external;
  logic [63:0] odd_external;

  afft_basis_change #(
    .TO_EXTERNAL (1)
  ) u_even_basis (
    .value_in  (even_symbol),
    .value_out (even_external)
  );

  afft_basis_change #(
    .TO_EXTERNAL (1)
  ) u_odd_basis (
    .value_in  (odd_symbol),
    .value_out (odd_external)
  );

  afft_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {odd_external, even_external};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_valid <= symbol_valid;
      result_last <= symbol_last;
    end
  end

  assign busy = active | issued | symbol_valid | result_valid;

  // CHECKS
  // The checks are armed by a reset at least two edges long. From a random
  // power-up state rst_n can fall for one edge alone, before the logic that
  // feeds this module has been reset.
  logic [1:0] reset_history = 2'b00;   // reset seen on each recent edge, newest in bit 0
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], ~rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !credit || issue || credits < COUNT_WIDTH'(CREDITS));

endmodule
