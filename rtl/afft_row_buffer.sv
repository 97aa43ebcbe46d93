// Ping-pong row buffer: the stream fills one SRAM while the Taylor engine reads the other.
module afft_row_buffer (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,   // no clock gate here
  /* verilator lint_on UNUSEDSIGNAL */

  // Fill side
  input  logic         wr_valid,
  input  logic [7:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic         wr_commit,
  input  logic         wr_discard,
  output logic         wr_ready,

  // Read side
  output logic         rd_row_valid,
  input  logic         rd_enable,
  input  logic [7:0]   rd_address,
  output logic [255:0] rd_data,
  input  logic         rd_row_done,
  output logic         empty
);

  // HALF STATE
  logic       fill_half;      // half that the stream writes
  logic       read_half;      // oldest committed half
  logic [1:0] full;           // committed, not yet released by the engine
  logic       partial;        // fill half holds part of a row
  logic       data_half;      // half read in the previous cycle

  logic       commit;
  logic [1:0] commit_half;
  logic [1:0] release_half;

  assign commit = wr_valid & wr_commit & ~wr_discard;
  assign commit_half = {fill_half, ~fill_half} & {2{commit}};
  assign release_half = {read_half, ~read_half} & {2{rd_row_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      read_half <= 1'b0;
      full <= 2'b00;
      partial <= 1'b0;
      data_half <= 1'b0;
    end else begin
      if (commit) begin
        fill_half <= ~fill_half;
      end
      if (rd_row_done) begin
        read_half <= ~read_half;
      end
      full <= (full & ~release_half) | commit_half;
      if (wr_discard || commit) begin
        partial <= 1'b0;
      end else if (wr_valid) begin
        partial <= 1'b1;
      end
      if (rd_enable) begin
        data_half <= read_half;
      end
    end
  end

  assign wr_ready = ~full[fill_half];
  assign rd_row_valid = full[read_half];
  assign empty = ~full[0] & ~full[1] & ~partial;

  // ROW MEMORIES
  logic [1:0]   write_request;
  logic [1:0]   read_request;
  logic [255:0] half_data [2];

  assign write_request = {fill_half, ~fill_half} & {2{wr_valid}};
  assign read_request = {read_half, ~read_half} & {2{rd_enable}};

  afft_sram_256x256 u_half0 (
    .clk          (clk),
    .enable       (write_request[0] | read_request[0]),
    .write_enable (write_request[0]),
    .address      (write_request[0] ? wr_index : rd_address),
    .write_data   (wr_data),
    .read_data    (half_data[0])
  );

  afft_sram_256x256 u_half1 (
    .clk          (clk),
    .enable       (write_request[1] | read_request[1]),
    .write_enable (write_request[1]),
    .address      (write_request[1] ? wr_index : rd_address),
    .write_data   (wr_data),
    .read_data    (half_data[1])
  );

  assign rd_data = data_half ? half_data[1] : half_data[0];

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

  // The fill half is never full and the read half is, so one SRAM never
  // sees a read and a write in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !wr_valid || !full[fill_half]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !rd_enable || full[read_half]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !rd_row_done || full[read_half]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !wr_commit || (wr_valid && wr_index == 8'd255));

endmodule
