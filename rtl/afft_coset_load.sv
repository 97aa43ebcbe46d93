// Acceptance of broadcast rows and the bank writes of the load phase.
module afft_coset_load (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            beat_valid,     // partition input register
  input  logic            beat_first,
  input  logic            busy,           // a row is in the FFT or the drain

  output logic [7:0]      write_enable,
  output logic [7:0][1:0] write_lane,     // lane k holds coefficient 4w+k
  output logic [6:0]      write_address,

  output logic            loading,
  output logic            row_start,
  output logic            row_loaded,
  output logic            error
);

  import afft_coset_pkg::*;

  // ACCEPTANCE
  // A first beat while loading drops the short row and starts a new one.
  logic accept_first;
  logic accept_next;
  logic accept;

  assign accept_first = beat_valid & beat_first & ~busy;
  assign accept_next = beat_valid & ~beat_first & loading;
  assign accept = accept_first | accept_next;
  assign error = beat_valid & (busy | (beat_first & loading) | (~beat_first & ~loading));

  // BEAT COUNT
  logic [7:0] beat_count;   // index of the next beat
  logic [2:0] count_bank;   // bank of coefficient 4 * beat_count
  logic [7:0] beat_index;
  logic [2:0] beat_bank;
  logic [7:0] next_count;

  assign beat_index = beat_first ? 8'd0 : beat_count;
  assign beat_bank = beat_first ? 3'd0 : count_bank;
  assign next_count = beat_index + 8'd1;
  assign row_start = accept_first;
  assign row_loaded = accept_next && beat_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      beat_count <= '0;
      count_bank <= '0;
    end else if (accept) begin
      loading <= ~row_loaded;
      beat_count <= next_count;
      count_bank <= bank_of({next_count, 2'b00});
    end
  end

  // BANK WRITES
  // Coefficient 4w+k goes to bank M(4w) ^ k, because columns 0 and 1 of M are
  // 001 and 010, at address w[7:1].
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] lane;

    assign lane = 3'(bank) ^ beat_bank;
    assign write_enable[bank] = accept & ~lane[2];
    assign write_lane[bank] = lane[1:0];
  end

  assign write_address = beat_index[7:1];

endmodule
