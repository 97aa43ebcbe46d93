// Reed-Solomon encoder tile: input stream, Taylor engine, four coset partitions, output stream and APB control.
module afft_tile (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // INPUT STREAM
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,

  // OUTPUT STREAM
  output logic [511:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,  // chains 0 to 4 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  localparam int BROADCAST_STAGES = 1;

  // RESETS
  logic core_rst_n;
  logic core_port_enable;
  logic apb_rst_n;
  logic apb_port_enable;

  afft_reset_sync u_reset_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .port_enable (core_port_enable)
  );

  afft_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n),
    .port_enable (apb_port_enable)
  );

  // INPUT STREAM
  logic         accept_rows;
  logic         wr_valid;
  logic [7:0]   wr_index;
  logic [255:0] wr_data;
  logic         wr_commit;
  logic         wr_discard;
  logic         wr_ready;
  logic         early_last;
  logic         missing_last;
  logic         between_rows;

  afft_stream_in u_stream_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_enable  (core_port_enable),
    .accept_rows  (accept_rows),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (in_tready),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data),
    .wr_commit    (wr_commit),
    .wr_discard   (wr_discard),
    .wr_ready     (wr_ready),
    .early_last   (early_last),
    .missing_last (missing_last),
    .between_rows (between_rows)
  );

  // ROW BUFFER
  logic         rd_row_valid;
  logic         rd_enable;
  logic [7:0]   rd_address;
  logic [255:0] rd_data;
  logic         rd_row_done;
  logic         row_buffer_empty;

  afft_row_buffer u_row_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_index     (wr_index),
    .wr_data      (wr_data),
    .wr_commit    (wr_commit),
    .wr_discard   (wr_discard),
    .wr_ready     (wr_ready),
    .rd_row_valid (rd_row_valid),
    .rd_enable    (rd_enable),
    .rd_address   (rd_address),
    .rd_data      (rd_data),
    .rd_row_done  (rd_row_done),
    .empty        (row_buffer_empty)
  );

  // TAYLOR ENGINE
  logic         broadcast_allow;
  logic         broadcast_start;
  logic         bc_valid;
  logic         bc_first;
  logic [255:0] bc_data;
  logic         taylor_idle;

  afft_taylor u_taylor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_row_valid    (rd_row_valid),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (rd_data),
    .rd_row_done     (rd_row_done),
    .broadcast_allow (broadcast_allow),
    .broadcast_start (broadcast_start),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_data         (bc_data),
    .idle            (taylor_idle)
  );

  // BROADCAST SPINE
  logic         west_valid;
  logic         west_first;
  logic [255:0] west_data;
  logic         east_valid;
  logic         east_first;
  logic [255:0] east_data;

  afft_broadcast #(
    .STAGES (BROADCAST_STAGES)
  ) u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bc_valid   (bc_valid),
    .bc_first   (bc_first),
    .bc_data    (bc_data),
    .west_valid (west_valid),
    .west_first (west_first),
    .west_data  (west_data),
    .east_valid (east_valid),
    .east_first (east_first),
    .east_data  (east_data)
  );

  // PARTITIONS
  // Cosets 0 and 2 sit west of the spine, cosets 1 and 3 east of it.
  logic [3:0]   cfg_valid;
  logic [23:0]  cfg_addr;
  logic [255:0] cfg_data;
  logic [3:0]   res_valid;
  logic [3:0]   res_last;
  logic [511:0] res_data;
  logic [3:0]   res_credit;
  logic [3:0]   coset_idle;
  logic [3:0]   coset_error;

  afft_coset u_coset0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_valid    (west_valid),
    .bc_first    (west_first),
    .bc_data     (west_data),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr[5:0]),
    .cfg_data    (cfg_data[63:0]),
    .res_valid   (res_valid[0]),
    .res_last    (res_last[0]),
    .res_data    (res_data[127:0]),
    .res_credit  (res_credit[0]),
    .coset_idle  (coset_idle[0]),
    .coset_error (coset_error[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8:5]),
    .scan_out    (scan_out[8:5])
  );

  afft_coset u_coset1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_valid    (east_valid),
    .bc_first    (east_first),
    .bc_data     (east_data),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr[11:6]),
    .cfg_data    (cfg_data[127:64]),
    .res_valid   (res_valid[1]),
    .res_last    (res_last[1]),
    .res_data    (res_data[255:128]),
    .res_credit  (res_credit[1]),
    .coset_idle  (coset_idle[1]),
    .coset_error (coset_error[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[12:9]),
    .scan_out    (scan_out[12:9])
  );

  afft_coset u_coset2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_valid    (west_valid),
    .bc_first    (west_first),
    .bc_data     (west_data),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr[17:12]),
    .cfg_data    (cfg_data[191:128]),
    .res_valid   (res_valid[2]),
    .res_last    (res_last[2]),
    .res_data    (res_data[383:256]),
    .res_credit  (res_credit[2]),
    .coset_idle  (coset_idle[2]),
    .coset_error (coset_error[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[16:13]),
    .scan_out    (scan_out[16:13])
  );

  afft_coset u_coset3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bc_valid    (east_valid),
    .bc_first    (east_first),
    .bc_data     (east_data),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr[23:18]),
    .cfg_data    (cfg_data[255:192]),
    .res_valid   (res_valid[3]),
    .res_last    (res_last[3]),
    .res_data    (res_data[511:384]),
    .res_credit  (res_credit[3]),
    .coset_idle  (coset_idle[3]),
    .coset_error (coset_error[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[20:17]),
    .scan_out    (scan_out[20:17])
  );

  // Top chains are stitched after synthesis.
  assign scan_out[4:0] = '0;

  // OUTPUT STREAM
  logic stream_out_empty;

  afft_stream_out u_stream_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_enable (core_port_enable),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .empty       (stream_out_empty)
  );

  // CONTROL AND APB
  logic         req;
  logic [1:0]   req_kind;
  logic [9:0]   req_word;
  logic [63:0]  req_twiddle;
  logic         ack;
  logic         ack_ok;
  logic         core_enabled;
  logic         core_idle;
  logic [2:0]   core_errors;
  logic [2:0]   sensor_req;
  logic [11:0]  sensor_code;
  logic         sensor_valid;

  afft_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_kind         (req_kind),
    .req_word         (req_word),
    .req_twiddle      (req_twiddle),
    .ack              (ack),
    .ack_ok           (ack_ok),
    .status_enabled   (core_enabled),
    .status_idle      (core_idle),
    .status_errors    (core_errors),
    .accept_rows      (accept_rows),
    .early_last       (early_last),
    .missing_last     (missing_last),
    .between_rows     (between_rows),
    .row_buffer_empty (row_buffer_empty),
    .taylor_idle      (taylor_idle),
    .stream_out_empty (stream_out_empty),
    .broadcast_start  (broadcast_start),
    .broadcast_allow  (broadcast_allow),
    .coset_idle       (coset_idle),
    .coset_error      (coset_error),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  afft_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .port_enable  (apb_port_enable),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .req          (req),
    .req_kind     (req_kind),
    .req_word     (req_word),
    .req_twiddle  (req_twiddle),
    .ack          (ack),
    .ack_ok       (ack_ok),
    .core_rst_n   (core_rst_n),
    .core_enabled (core_enabled),
    .core_idle    (core_idle),
    .core_errors  (core_errors),
    .sensor_req   (sensor_req),
    .sensor_code  (sensor_code),
    .sensor_valid (sensor_valid)
  );

  // SENSOR
  thermal_voltage_sensor u_sensor (
    .clk   (pclk),
    .req   (sensor_req),
    .code  (sensor_code),
    .valid (sensor_valid)
  );

  // ASSERTIONS
  // The checks are armed by a core reset at least BROADCAST_STAGES + 1 edges
  // long, so that every $past term looks back to a cycle after the reset has
  // acted. From a random power-up state the reset tree can fall for one edge
  // alone.
  logic [BROADCAST_STAGES:0] reset_history = '0;   // reset seen on each recent edge, newest in bit 0
  logic                      checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[BROADCAST_STAGES-1:0], ~core_rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // Both spine copies carry the Taylor output exactly BROADCAST_STAGES cycles late.
  a_west_valid: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    west_valid == $past(bc_valid, BROADCAST_STAGES));
  a_east_valid: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    east_valid == $past(bc_valid, BROADCAST_STAGES));
  a_west_beat: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    !west_valid || (west_first == $past(bc_first, BROADCAST_STAGES) && west_data == $past(bc_data, BROADCAST_STAGES)));
  a_east_beat: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    !east_valid || (east_first == $past(bc_first, BROADCAST_STAGES) && east_data == $past(bc_data, BROADCAST_STAGES)));

  // No stream or APB handshake while a port gate is closed.
  a_input_gate: assert property (@(posedge clk) core_port_enable || !(in_tvalid && in_tready));
  a_output_gate: assert property (@(posedge clk) core_port_enable || !(out_tvalid && out_tready));
  a_apb_gate: assert property (@(posedge pclk) apb_port_enable || !(psel && penable && pready));

endmodule
