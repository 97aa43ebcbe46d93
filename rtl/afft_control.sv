// Core-side control: enable, sticky errors, idle, broadcast permission and twiddle writes.
module afft_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Handshake from the APB side, data held while req is high
  input  logic         req,
  input  logic [1:0]   req_kind,
  input  logic [9:0]   req_word,   // {cosets, entry} or the CTRL and ERROR bits
  input  logic [63:0]  req_twiddle,
  output logic         ack,
  output logic         ack_ok,

  output logic         status_enabled,
  output logic         status_idle,
  output logic [2:0]   status_errors,

  // Stream, row buffer and Taylor engine
  output logic         accept_rows,
  input  logic         early_last,
  input  logic         missing_last,
  input  logic         between_rows,
  input  logic         row_buffer_empty,
  input  logic         taylor_idle,
  input  logic         stream_out_empty,
  input  logic         broadcast_start,
  output logic         broadcast_allow,

  // Partitions
  input  logic [3:0]   coset_idle,
  input  logic [3:0]   coset_error,
  output logic [3:0]   cfg_valid,
  output logic [23:0]  cfg_addr,   // coset c in bits 6c+5 to 6c
  output logic [255:0] cfg_data    // coset c in bits 64c+63 to 64c
);

  localparam logic [1:0] KIND_CTRL = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_TWIDDLE = 2'd2;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  afft_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // REQUEST DECODE
  // The held fields are stable for the whole time req_sync is high.
  logic       request;
  logic       write_ctrl;
  logic       write_error;
  logic       write_twiddle;
  logic       enable_q;
  logic       idle_q;
  logic       twiddle_allowed;
  logic [2:0] error_clear;

  assign request = req_sync & ~ack;
  assign write_ctrl = request & (req_kind == KIND_CTRL);
  assign write_error = request & (req_kind == KIND_ERROR);
  assign write_twiddle = request & (req_kind == KIND_TWIDDLE);
  assign twiddle_allowed = ~enable_q & idle_q;
  assign error_clear = write_error ? req_word[2:0] : 3'b000;

  // ACKNOWLEDGE
  // ack rises with the register update, so status read after the access
  // already shows the new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ack_ok <= 1'b0;
    end else begin
      if (request) begin
        ack <= 1'b1;
        ack_ok <= ~write_twiddle | twiddle_allowed;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (write_ctrl) begin
      enable_q <= req_word[0];
    end
  end

  assign accept_rows = enable_q;
  assign status_enabled = enable_q;

  // PARTITION STATUS
  logic [3:0] coset_idle_q;
  logic [3:0] coset_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coset_idle_q <= 4'b0000;
      coset_error_q <= 4'b0000;
    end else begin
      coset_idle_q <= coset_idle;
      coset_error_q <= coset_error;
    end
  end

  // ERRORS
  // A new error wins over a clear in the same cycle.
  logic [2:0] errors_q;
  logic [2:0] error_set;

  assign error_set = {|coset_error_q, missing_last, early_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= 3'b000;
    end else begin
      errors_q <= (errors_q & ~error_clear) | error_set;
    end
  end

  assign status_errors = errors_q;

  // BROADCAST PERMISSION
  // After a start, every partition must first report busy and then idle
  // again before the next row may be broadcast. Reset waits for idle, so the
  // partitions leave reset before the first row.
  typedef enum logic [1:0] {
    BROADCAST_ALLOW,
    BROADCAST_WAIT_BUSY,
    BROADCAST_WAIT_IDLE
  } broadcast_state_t;

  broadcast_state_t broadcast_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_state <= BROADCAST_WAIT_IDLE;
    end else begin
      case (broadcast_state)
        BROADCAST_ALLOW: begin
          if (broadcast_start) begin
            broadcast_state <= BROADCAST_WAIT_BUSY;
          end
        end
        BROADCAST_WAIT_BUSY: begin
          if (coset_idle_q == 4'b0000) begin
            broadcast_state <= BROADCAST_WAIT_IDLE;
          end
        end
        default: begin
          if (coset_idle_q == 4'b1111) begin
            broadcast_state <= BROADCAST_ALLOW;
          end
        end
      endcase
    end
  end

  assign broadcast_allow = (broadcast_state == BROADCAST_ALLOW);

  // IDLE
  // Each unit reports its row until the next unit reports it, so the AND of
  // all of them never shows a row in transit as idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= between_rows & row_buffer_empty & taylor_idle & broadcast_allow & (&coset_idle_q) & stream_out_empty;
    end
  end

  assign status_idle = idle_q;

  // TWIDDLE WRITES
  // One register set per partition, so each can be placed beside its own
  // partition pins.
  for (genvar c = 0; c < 4; c++) begin : g_cfg
    logic       cfg_clk;
    logic       cfg_write;
    logic [5:0] cfg_addr_q;
    logic [63:0] cfg_data_q;

    assign cfg_write = write_twiddle & twiddle_allowed & req_word[6+c];

    afft_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_write),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_addr_q <= req_word[5:0];
      cfg_data_q <= req_twiddle;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[c] <= 1'b0;
      end else begin
        cfg_valid[c] <= cfg_write;
      end
    end

    assign cfg_addr[6*c +: 6] = cfg_addr_q;
    assign cfg_data[64*c +: 64] = cfg_data_q;
  end

  // ASSERTIONS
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

  a_start_allowed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !broadcast_start || broadcast_allow);
  a_twiddle_quiet: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(|cfg_valid) || (!enable_q && idle_q));

endmodule
