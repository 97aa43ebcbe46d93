// Twiddle table, stage caches and the twiddles of each butterfly cycle.
module afft_twiddle #(
  parameter int BUTTERFLIES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         pipeline_clk,  // gated with the butterfly pipeline

  // TABLE WRITES
  input  logic                         cfg_valid,
  input  logic [5:0]                   cfg_addr,
  input  logic [63:0]                  cfg_data,

  // STAGE CACHES
  input  logic                         fetch,         // copy the entries of fetch_stage into the next cache
  input  logic [3:0]                   fetch_stage,
  input  logic                         advance,       // the next cache becomes the current one

  // TWIDDLES
  input  logic [8:0]                   upper_bits,    // first butterfly number shifted right by the stage
  input  logic                         stage_zero,
  output logic [BUTTERFLIES-1:0][63:0] twiddle
);

  // FETCH
  logic        fetch_active;
  logic [3:0]  fetch_entry;
  logic [3:0]  fetch_last;
  logic [5:0]  fetch_address;
  logic [63:0] table_data;

  function automatic logic [5:0] table_base(input logic [3:0] stage);
    case (stage)
      4'd0:    return 6'd0;
      4'd1:    return 6'd10;
      4'd2:    return 6'd19;
      4'd3:    return 6'd27;
      4'd4:    return 6'd34;
      4'd5:    return 6'd40;
      4'd6:    return 6'd45;
      4'd7:    return 6'd49;
      4'd8:    return 6'd52;
      default: return 6'd54;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_entry <= '0;
      fetch_last <= '0;
      fetch_address <= '0;
    end else if (fetch) begin
      fetch_active <= 1'b1;
      fetch_entry <= '0;
      fetch_last <= 4'd9 - fetch_stage;
      fetch_address <= table_base(fetch_stage);
    end else if (fetch_active) begin
      fetch_entry <= fetch_entry + 4'd1;
      fetch_address <= fetch_address + 6'd1;
      if (fetch_entry == fetch_last) begin
        fetch_active <= 1'b0;
      end
    end
  end

  afft_sram_64x64 u_twiddle_table (
    .clk           (clk),
    .read_enable   (fetch_active),
    .read_address  (fetch_address),
    .read_data     (table_data),
    .write_enable  (cfg_valid),
    .write_address (cfg_addr),
    .write_data    (cfg_data)
  );

  // NEXT CACHE
  logic             fill_valid;
  logic [3:0]       fill_entry;
  logic [9:0][63:0] next_cache;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
    end else begin
      fill_valid <= fetch_active;
      fill_entry <= fetch_entry;
    end
  end

  for (genvar entry = 0; entry < 10; entry++) begin : g_entry
    logic        fill_clk;
    logic [63:0] value;

    afft_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_valid && fill_entry == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      value <= table_data;
    end

    assign next_cache[entry] = value;
  end

  // CURRENT CACHE
  logic             advance_clk;
  logic [9:0][63:0] current_cache;

  afft_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    current_cache <= next_cache;
  end

  // TWIDDLE SUMS
  // Entry 0 holds s_i(a(c)) and entry e holds s_i(v(i+e)), which counts when
  // index bit i+e of a, bit e-1 of upper_bits, is set.
  logic [63:0][9:0] terms;
  logic [63:0]      first_twiddle;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
    assign terms[bit_index][0] = current_cache[0][bit_index];

    for (genvar entry = 1; entry < 10; entry++) begin : g_term
      assign terms[bit_index][entry] = current_cache[entry][bit_index] & upper_bits[entry - 1];
    end

    assign first_twiddle[bit_index] = ^terms[bit_index];
  end

  always_ff @(posedge pipeline_clk) begin
    twiddle[0] <= first_twiddle;
  end

  // The second butterfly of a cycle has number 2q+1. Above stage 0 it shares
  // the upper bits of the first; at stage 0 its index bit 1 adds s_0(v1).
  if (BUTTERFLIES == 2) begin : g_second
    always_ff @(posedge pipeline_clk) begin
      twiddle[1] <= first_twiddle ^ (current_cache[1] & {64{stage_zero}});
    end
  end

endmodule
