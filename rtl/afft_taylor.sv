// Taylor engine: converts a row from the monomial to the subspace-polynomial basis in twelve passes.
module afft_taylor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Row buffer read side
  input  logic         rd_row_valid,
  output logic         rd_enable,
  output logic [7:0]   rd_address,
  input  logic [255:0] rd_data,
  output logic         rd_row_done,

  // Broadcast
  input  logic         broadcast_allow,
  output logic         broadcast_start,
  output logic         bc_valid,
  output logic         bc_first,
  output logic [255:0] bc_data,

  output logic         idle
);

  // SEQUENCER
  logic       request_valid;
  logic [7:0] request_address;
  logic [2:0] request_source;
  logic [1:0] request_target;
  logic       request_group;
  logic       request_first;
  logic [3:0] request_high;
  logic [1:0] request_low;
  logic       request_keep;
  logic       request_sum;
  logic [1:0] request_shift;
  logic       sequencer_busy;

  afft_taylor_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .rd_row_valid    (rd_row_valid),
    .broadcast_allow (broadcast_allow),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_source  (request_source),
    .request_target  (request_target),
    .request_group   (request_group),
    .request_first   (request_first),
    .request_high    (request_high),
    .request_low     (request_low),
    .request_keep    (request_keep),
    .request_sum     (request_sum),
    .request_shift   (request_shift),
    .rd_row_done     (rd_row_done),
    .broadcast_start (broadcast_start),
    .busy            (sequencer_busy)
  );

  assign rd_enable = request_valid & request_source[0];
  assign rd_address = request_address;

  // STREAM DATAPATH
  logic [255:0] intermediate_data [2];
  logic         store_valid;
  logic [1:0]   store_target;
  logic [7:0]   store_address;
  logic [255:0] store_data;
  logic         group_valid;
  logic [1:0]   group_index;
  logic         group_first;
  logic [255:0] group_word;
  logic         stream_busy;

  afft_taylor_stream u_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_valid      (request_valid),
    .request_address    (request_address),
    .request_source     (request_source),
    .request_target     (request_target),
    .request_group      (request_group),
    .request_first      (request_first),
    .request_high       (request_high),
    .request_low        (request_low),
    .request_keep       (request_keep),
    .request_sum        (request_sum),
    .request_shift      (request_shift),
    .row_data           (rd_data),
    .intermediate0_data (intermediate_data[0]),
    .intermediate1_data (intermediate_data[1]),
    .store_valid        (store_valid),
    .store_target       (store_target),
    .store_address      (store_address),
    .store_data         (store_data),
    .group_valid        (group_valid),
    .group_index        (group_index),
    .group_first        (group_first),
    .group_word         (group_word),
    .busy               (stream_busy)
  );

  // INTERMEDIATE MEMORIES
  // A pass reads one SRAM and writes the other, and a pass starts only after
  // the last write of the one before, so a port never sees both at once.
  logic [1:0] intermediate_read;
  logic [1:0] intermediate_write;

  assign intermediate_read = {2{request_valid}} & request_source[2:1];
  assign intermediate_write = {2{store_valid}} & store_target;

  afft_sram_256x256 u_intermediate0 (
    .clk          (clk),
    .enable       (intermediate_read[0] | intermediate_write[0]),
    .write_enable (intermediate_write[0]),
    .address      (intermediate_write[0] ? store_address : request_address),
    .write_data   (store_data),
    .read_data    (intermediate_data[0])
  );

  afft_sram_256x256 u_intermediate1 (
    .clk          (clk),
    .enable       (intermediate_read[1] | intermediate_write[1]),
    .write_enable (intermediate_write[1]),
    .address      (intermediate_write[1] ? store_address : request_address),
    .write_data   (store_data),
    .read_data    (intermediate_data[1])
  );

  // GROUP PASS AND BROADCAST REGISTER
  logic group_busy;

  afft_taylor_group u_group (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .group_valid (group_valid),
    .group_index (group_index),
    .group_first (group_first),
    .group_word  (group_word),
    .bc_valid    (bc_valid),
    .bc_first    (bc_first),
    .bc_data     (bc_data),
    .busy        (group_busy)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(sequencer_busy | request_valid | stream_busy | group_busy);
    end
  end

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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(intermediate_read[0] && intermediate_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(intermediate_read[1] && intermediate_write[1]));

endmodule
