// APB register slave with the request handshake to the core and the sensor interface.
module afft_apb (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         port_enable,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Handshake to the core, fields held while req is high
  output logic         req,
  output logic [1:0]   req_kind,
  output logic [9:0]   req_word,
  output logic [63:0]  req_twiddle,
  input  logic         ack,
  input  logic         ack_ok,     // held while ack is high

  // Core status in the clk domain
  input  logic         core_rst_n,
  input  logic         core_enabled,
  input  logic         core_idle,
  input  logic [2:0]   core_errors,

  // Sensor
  output logic [2:0]   sensor_req,
  input  logic [11:0]  sensor_code,
  input  logic         sensor_valid
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_ERROR = 10'h002;
  localparam logic [9:0] ADDRESS_TWIDDLE_LOW = 10'h004;
  localparam logic [9:0] ADDRESS_TWIDDLE_HIGH = 10'h005;
  localparam logic [9:0] ADDRESS_TWIDDLE_WRITE = 10'h006;
  localparam logic [9:0] ADDRESS_SENSOR_REQUEST = 10'h008;
  localparam logic [9:0] ADDRESS_SENSOR_RESULT = 10'h009;
  localparam logic [9:0] ADDRESS_ID = 10'h03F;

  localparam logic [31:0] TILE_ID = 32'h4146_0001;

  localparam logic [1:0] KIND_CTRL = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_TWIDDLE = 2'd2;

  // SYNCHRONIZERS
  // These run through an APB reset, so ack and status are already valid for
  // the first access after it, and a stale ack still holds off the next
  // request.
  logic       ack_sync;
  logic       core_rst_n_sync;
  logic       core_in_reset;
  logic       enabled_sync;
  logic       idle_sync;
  logic [2:0] errors_sync;

  afft_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  afft_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  assign core_in_reset = ~core_rst_n_sync;

  afft_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({core_errors, core_idle, core_enabled}),
    .q     ({errors_sync, idle_sync, enabled_sync})
  );

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       aligned;
  logic       select_ctrl;
  logic       select_status;
  logic       select_error;
  logic       select_twiddle_low;
  logic       select_twiddle_high;
  logic       select_twiddle_write;
  logic       select_sensor_request;
  logic       select_sensor_result;
  logic       select_id;
  logic       mapped;
  logic       read_only;
  logic       core_register;

  assign word_address = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign select_ctrl = aligned & (word_address == ADDRESS_CTRL);
  assign select_status = aligned & (word_address == ADDRESS_STATUS);
  assign select_error = aligned & (word_address == ADDRESS_ERROR);
  assign select_twiddle_low = aligned & (word_address == ADDRESS_TWIDDLE_LOW);
  assign select_twiddle_high = aligned & (word_address == ADDRESS_TWIDDLE_HIGH);
  assign select_twiddle_write = aligned & (word_address == ADDRESS_TWIDDLE_WRITE);
  assign select_sensor_request = aligned & (word_address == ADDRESS_SENSOR_REQUEST);
  assign select_sensor_result = aligned & (word_address == ADDRESS_SENSOR_RESULT);
  assign select_id = aligned & (word_address == ADDRESS_ID);

  assign mapped = select_ctrl | select_status | select_error | select_twiddle_low | select_twiddle_high
                | select_twiddle_write | select_sensor_request | select_sensor_result | select_id;
  assign read_only = select_status | select_sensor_result | select_id;
  assign core_register = select_ctrl | select_error | select_twiddle_write;

  // LOCAL REGISTERS
  logic [31:0] twiddle_low;
  logic [31:0] twiddle_high;
  logic [1:0]  sensor_select;
  logic        sensor_start;
  logic        sensor_busy;
  logic [11:0] result_code;
  logic        result_valid;
  logic [1:0]  result_select;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0;
    if (select_ctrl) begin
      read_data[0] = enabled_sync;
    end
    if (select_status) begin
      read_data[3:0] = {sensor_busy, core_in_reset, idle_sync, enabled_sync};
    end
    if (select_error) begin
      read_data[2:0] = errors_sync;
    end
    if (select_twiddle_low) begin
      read_data = twiddle_low;
    end
    if (select_twiddle_high) begin
      read_data = twiddle_high;
    end
    if (select_sensor_request) begin
      read_data[1:0] = sensor_select;
    end
    if (select_sensor_result) begin
      read_data[11:0] = result_code;
      read_data[16] = result_valid;
      read_data[21:20] = result_select;
    end
    if (select_id) begin
      read_data = TILE_ID;
    end
  end

  // ACCESS CONTROL
  // An access is decoded once, in its setup phase or, if that fell in reset,
  // in its first access cycle after it. The response is registered, so
  // local accesses complete in their first access cycle with pready from a
  // flop, and it is held while the port gate is closed.
  logic start;
  logic complete;
  logic core_write;
  logic local_error;
  logic active;
  logic pending;
  logic ready_q;
  logic error_q;

  assign start = psel & ~active;
  assign pready = port_enable & ready_q;
  assign pslverr = error_q;
  assign complete = psel & penable & pready;
  assign core_write = pwrite & core_register;
  assign local_error = ~mapped | (pwrite & read_only) | (pwrite & select_sensor_request & sensor_busy);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      prdata <= 32'h0;
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      if (complete) begin
        active <= 1'b0;
        ready_q <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
        prdata <= pwrite ? 32'h0 : read_data;
        if (core_write && !core_in_reset) begin
          pending <= 1'b1;
          req <= ~ack_sync;
        end else begin
          ready_q <= 1'b1;
          error_q <= local_error | core_write;
        end
      end

      // Core writes wait for ack to return low before a new request, and
      // end with an error as soon as the core is seen in reset.
      if (pending) begin
        if (core_in_reset) begin
          pending <= 1'b0;
          req <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
        end else if (req && ack_sync) begin
          pending <= 1'b0;
          req <= 1'b0;
          ready_q <= 1'b1;
          error_q <= ~ack_ok;
        end else if (!req && !ack_sync) begin
          req <= 1'b1;
        end
      end
    end
  end

  // HELD REQUEST FIELDS
  // No reset, so an APB reset that cuts a request cannot change the fields
  // while the core may still be sampling them.
  always_ff @(posedge pclk) begin
    if (start && core_write && !core_in_reset) begin
      req_kind <= select_ctrl ? KIND_CTRL : (select_error ? KIND_ERROR : KIND_TWIDDLE);
      req_word <= {pwdata[11:8], pwdata[5:0]};
      req_twiddle <= {twiddle_high, twiddle_low};
    end
  end

  // LOCAL WRITES
  logic write_local;

  assign write_local = complete & pwrite & ~error_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      twiddle_low <= 32'h0;
      twiddle_high <= 32'h0;
    end else begin
      if (write_local && select_twiddle_low) begin
        twiddle_low <= pwdata;
      end
      if (write_local && select_twiddle_high) begin
        twiddle_high <= pwdata;
      end
    end
  end

  // SENSOR
  // Request outputs come from flops and code and valid go straight into
  // flops, to meet the macro's setup and output delay within one pclk cycle.
  logic sensor_write;

  assign sensor_write = write_local & select_sensor_request;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sensor_select <= 2'd0;
      sensor_start <= 1'b0;
      sensor_busy <= 1'b0;
      result_code <= 12'h0;
      result_valid <= 1'b0;
      result_select <= 2'd0;
    end else begin
      sensor_start <= sensor_write;
      if (sensor_write) begin
        sensor_select <= pwdata[1:0];
        sensor_busy <= 1'b1;
        result_valid <= 1'b0;
      end else if (sensor_busy && sensor_valid) begin
        sensor_busy <= 1'b0;
        result_code <= sensor_code;
        result_valid <= 1'b1;
        result_select <= sensor_select;
      end
    end
  end

  assign sensor_req = {sensor_start, sensor_select};

  // ASSERTIONS
  // The checks are armed by a reset at least two edges long. From a random
  // power-up state rst_n can fall for one edge alone, before the logic that
  // feeds this module has been reset.
  logic [1:0] reset_history = 2'b00;   // reset seen on each recent edge, newest in bit 0
  logic       checks_armed = 1'b0;

  always_ff @(posedge pclk) begin
    reset_history <= {reset_history[0], ~rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  a_request_held: assert property (@(posedge pclk) disable iff (!rst_n || !checks_armed)
    !req || !$past(req) || (req_kind == $past(req_kind) && req_word == $past(req_word) && req_twiddle == $past(req_twiddle)));
  a_one_start: assert property (@(posedge pclk) disable iff (!rst_n || !checks_armed)
    !(sensor_start && $past(sensor_start)));

endmodule
