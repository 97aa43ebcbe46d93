// Coset partition with the row load, the in-place additive FFT and the result drain.
module afft_coset #(
  parameter int BUTTERFLIES = 2,
  parameter int CREDITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic [255:0] bc_data,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [63:0]  cfg_data,

  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  input  logic         res_credit,

  output logic         coset_idle,
  output logic         coset_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BUTTERFLY_LATENCY = 6;     // bank read cycle to bank write cycle, both counted
  localparam int LOAD_WRITE_LATENCY = 1;    // input register to bank write cycle
  localparam int SLOTS = 2 * BUTTERFLIES;

  // Chains are stitched on the placed netlist
  assign scan_out = '0;

  // INPUT REGISTERS
  logic             rst_n_q;
  logic             bc_valid_q;
  logic             bc_first_q;
  logic [3:0][63:0] bc_data_q;
  logic             cfg_valid_q;
  logic [5:0]       cfg_addr_q;
  logic [63:0]      cfg_data_q;
  logic             res_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bc_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      cfg_valid_q <= cfg_valid;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    bc_first_q <= bc_first;
    bc_data_q <= bc_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // LOAD
  logic            load_busy;
  logic [7:0]      load_write_enable;
  logic [7:0][1:0] load_write_lane;
  logic [6:0]      load_write_address;
  logic            loading;
  logic            row_start;
  logic            row_loaded;
  logic            load_error;

  afft_coset_load u_load (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .beat_valid    (bc_valid_q),
    .beat_first    (bc_first_q),
    .busy          (load_busy),
    .write_enable  (load_write_enable),
    .write_lane    (load_write_lane),
    .write_address (load_write_address),
    .loading       (loading),
    .row_start     (row_start),
    .row_loaded    (row_loaded),
    .error         (load_error)
  );

  // FFT SEQUENCE
  logic [7:0]                  fft_read_enable;
  logic [7:0][6:0]             fft_read_address;
  logic [BUTTERFLIES-1:0][7:0] select_a;
  logic [BUTTERFLIES-1:0][7:0] select_b;
  logic                        cache_advance;
  logic                        cache_fetch;
  logic [3:0]                  cache_fetch_stage;
  logic [8:0]                  upper_bits;
  logic                        stage_zero;
  logic                        fft_write_valid;
  logic [7:0]                  fft_write_enable;
  logic [7:0][1:0]             fft_write_slot;
  logic [7:0][6:0]             fft_write_address;
  logic                        pipeline_enable;
  logic                        reads_done;
  logic                        fft_busy;

  afft_fft_sequencer #(
    .BUTTERFLIES (BUTTERFLIES),
    .LATENCY     (BUTTERFLY_LATENCY)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .start             (row_loaded),
    .read_enable       (fft_read_enable),
    .read_address      (fft_read_address),
    .select_a          (select_a),
    .select_b          (select_b),
    .cache_advance     (cache_advance),
    .cache_fetch       (cache_fetch),
    .cache_fetch_stage (cache_fetch_stage),
    .upper_bits        (upper_bits),
    .stage_zero        (stage_zero),
    .write_valid       (fft_write_valid),
    .write_enable      (fft_write_enable),
    .write_slot        (fft_write_slot),
    .write_address     (fft_write_address),
    .pipeline_enable   (pipeline_enable),
    .reads_done        (reads_done),
    .busy              (fft_busy)
  );

  logic pipeline_clk;

  afft_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // TWIDDLES
  // Stage 9 entries are fetched while the row loads, every later stage's
  // during the stage before it.
  logic [BUTTERFLIES-1:0][63:0] twiddle;

  afft_twiddle #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_twiddle (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .pipeline_clk (pipeline_clk),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .fetch        (row_start | cache_fetch),
    .fetch_stage  (row_start ? 4'd9 : cache_fetch_stage),
    .advance      (cache_advance),
    .upper_bits   (upper_bits),
    .stage_zero   (stage_zero),
    .twiddle      (twiddle)
  );

  // BANKS
  logic [7:0]       bank_read_enable;
  logic [7:0][6:0]  bank_read_address;
  logic [7:0][63:0] bank_read_data;
  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_address;
  logic [7:0][63:0] bank_write_data;
  logic             drain_active;
  logic [7:0]       drain_read_enable;
  logic [6:0]       drain_read_address;

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_port
    assign bank_read_enable[bank] = fft_read_enable[bank] | drain_read_enable[bank];
    assign bank_read_address[bank] = drain_active ? drain_read_address : fft_read_address[bank];
  end

  afft_sram_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  afft_sram_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  afft_sram_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

  afft_sram_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
  );

  afft_sram_128x64 u_bank4 (
    .clk           (clk),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[4]),
    .write_data    (bank_write_data[4])
  );

  afft_sram_128x64 u_bank5 (
    .clk           (clk),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[5]),
    .write_data    (bank_write_data[5])
  );

  afft_sram_128x64 u_bank6 (
    .clk           (clk),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[6]),
    .write_data    (bank_write_data[6])
  );

  afft_sram_128x64 u_bank7 (
    .clk           (clk),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[7]),
    .write_data    (bank_write_data[7])
  );

  // BUTTERFLIES
  logic [7:0][63:0]       bank_data_q;
  logic [SLOTS-1:0][63:0] result;

  always_ff @(posedge pipeline_clk) begin
    bank_data_q <= bank_read_data;
  end

  for (genvar k = 0; k < BUTTERFLIES; k++) begin : g_butterfly
    afft_butterfly u_butterfly (
      .clk       (pipeline_clk),
      .bank_data (bank_data_q),
      .select_a  (select_a[k]),
      .select_b  (select_b[k]),
      .twiddle   (twiddle[k]),
      .result_a  (result[2 * k]),
      .result_b  (result[2 * k + 1])
    );
  end

  // BANK WRITE REGISTERS
  // Load beats and butterfly results share four slots, and load and FFT
  // writes never fall in the same cycle. The selects come from registered
  // FFT state only, because the load acceptance is a long path.
  logic [3:0][63:0] slot_value;
  logic [7:0]       next_write_enable;
  logic [7:0][1:0]  next_write_slot;
  logic [7:0][6:0]  next_write_address;
  logic [7:0][63:0] next_write_data;
  logic             write_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    if (slot < SLOTS) begin : g_shared
      assign slot_value[slot] = fft_write_valid ? result[slot] : bc_data_q[slot];
    end else begin : g_load_only
      assign slot_value[slot] = bc_data_q[slot];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_write_enable[bank] = load_write_enable[bank] | fft_write_enable[bank];
      next_write_slot[bank] = fft_write_enable[bank] ? fft_write_slot[bank] : load_write_lane[bank];
      next_write_address[bank] = fft_write_enable[bank] ? fft_write_address[bank] : load_write_address;
      next_write_data[bank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        next_write_data[bank] = next_write_data[bank] | (slot_value[slot] & {64{next_write_slot[bank] == 2'(slot)}});
      end
    end
  end

  afft_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|next_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= next_write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    bank_write_address <= next_write_address;
    bank_write_data <= next_write_data;
  end

  // DRAIN
  logic drain_busy;

  afft_coset_drain #(
    .CREDITS (CREDITS)
  ) u_drain (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .start        (reads_done),
    .credit       (res_credit_q),
    .active       (drain_active),
    .read_enable  (drain_read_enable),
    .read_address (drain_read_address),
    .read_data    (bank_read_data),
    .result_valid (res_valid),
    .result_last  (res_last),
    .result_data  (res_data),
    .busy         (drain_busy)
  );

  // STATUS
  assign load_busy = fft_busy | drain_busy;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      coset_idle <= 1'b0;
      coset_error <= 1'b0;
    end else begin
      coset_idle <= ~(loading | row_start | fft_busy | drain_busy);
      coset_error <= load_error;
    end
  end

  // CHECKS
  // The checks are armed by a reset at least BUTTERFLY_LATENCY edges long, so
  // that every $past term looks back to a cycle after the reset has acted.
  // From a random power-up state rst_n can fall for a few edges alone.
  logic [BUTTERFLY_LATENCY-1:0] reset_history = '0;   // reset seen on each recent edge, newest in bit 0
  logic                         checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[BUTTERFLY_LATENCY-2:0], ~rst_n_q};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    // A load beat reaches the write pins of its four banks a fixed time after the input register
    a_load_write: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed)
      !$past(load_write_enable[bank], LOAD_WRITE_LATENCY)
      || (bank_write_enable[bank]
          && bank_write_address[bank] == $past(load_write_address, LOAD_WRITE_LATENCY)
          && bank_write_data[bank] == $past(bc_data_q[load_write_lane[bank]], LOAD_WRITE_LATENCY)));

    // Every butterfly read is written back in place BUTTERFLY_LATENCY - 1 cycles later, and only then
    a_write_back: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed)
      !$past(fft_read_enable[bank], BUTTERFLY_LATENCY - 1)
      || (bank_write_enable[bank] && bank_write_address[bank] == $past(fft_read_address[bank], BUTTERFLY_LATENCY - 1)));

    a_write_source: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed)
      !bank_write_enable[bank]
      || $past(load_write_enable[bank], LOAD_WRITE_LATENCY)
      || $past(fft_read_enable[bank], BUTTERFLY_LATENCY - 1));

    // Natural order keeps every read off the word being written
    a_port_collision: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed)
      !(bank_read_enable[bank] && bank_write_enable[bank] && bank_read_address[bank] == bank_write_address[bank]));
  end

  a_butterfly_latency: assert property (@(posedge clk) BUTTERFLY_LATENCY <= 6);

endmodule
