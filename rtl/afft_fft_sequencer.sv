// Butterfly order, bank addresses and write-back control of the partition FFT.
module afft_fft_sequencer #(
  parameter int BUTTERFLIES = 2,
  parameter int LATENCY = 6                    // bank read to bank write, both cycles counted
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,   // the row is loaded

  // BANK READS, TO THE READ PINS
  output logic [7:0]                  read_enable,
  output logic [7:0][6:0]             read_address,

  // OPERAND CROSSBAR, IN THE CYCLE AFTER THE READ DATA REGISTER
  output logic [BUTTERFLIES-1:0][7:0] select_a,
  output logic [BUTTERFLIES-1:0][7:0] select_b,

  // STAGE CACHES AND TWIDDLES
  output logic                        cache_advance,
  output logic                        cache_fetch,
  output logic [3:0]                  cache_fetch_stage,
  output logic [8:0]                  upper_bits,
  output logic                        stage_zero,

  // WRITE-BACK, ONE CYCLE BEFORE THE BANK WRITE
  output logic                        write_valid,
  output logic [7:0]                  write_enable,
  output logic [7:0][1:0]             write_slot,    // 2k: a of butterfly k, 2k+1: b
  output logic [7:0][6:0]             write_address,

  // STATUS
  output logic                        pipeline_enable,
  output logic                        reads_done,
  output logic                        busy
);

  import afft_coset_pkg::*;

  localparam int SLOTS = 2 * BUTTERFLIES;
  localparam int STAGE_CYCLES = 512 / BUTTERFLIES;
  localparam int DEPTH = LATENCY - 2;          // read pins to write-back outputs

  // BUTTERFLY COUNTER
  logic       running;
  logic [3:0] stage;
  logic [8:0] cycle;
  logic       stage_end;

  assign stage_end = cycle == 9'(STAGE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= '0;
      cycle <= '0;
    end else if (start) begin
      running <= 1'b1;
      stage <= 4'd9;
      cycle <= '0;
    end else if (running) begin
      if (stage_end) begin
        cycle <= '0;
        if (stage == 4'd0) begin
          running <= 1'b0;
        end else begin
          stage <= stage - 4'd1;
        end
      end else begin
        cycle <= cycle + 9'd1;
      end
    end
  end

  // INDICES
  // Butterfly n of stage i has a = n with a zero inserted at bit i, and
  // b = a + 2^i. The butterflies of one cycle are numbered from first_number.
  logic [8:0]            first_number;
  logic [9:0]            stage_bit;
  logic [9:0]            low_mask;
  logic [SLOTS-1:0][9:0] slot_index;

  assign first_number = (BUTTERFLIES == 2) ? {cycle[7:0], 1'b0} : cycle;
  assign stage_bit = 10'd1 << stage;
  assign low_mask = stage_bit - 10'd1;

  for (genvar k = 0; k < BUTTERFLIES; k++) begin : g_index
    logic [8:0] number;
    logic [9:0] index_a;

    assign number = first_number | 9'(k);
    assign index_a = ({number, 1'b0} & ~{low_mask[8:0], 1'b1}) | ({1'b0, number} & low_mask);
    assign slot_index[2 * k] = index_a;
    assign slot_index[2 * k + 1] = index_a | stage_bit;
  end

  logic                  index_valid;
  logic                  index_first;
  logic                  index_last;
  logic [3:0]            index_stage;
  logic [8:0]            index_upper;
  logic [SLOTS-1:0][9:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_first <= 1'b0;
      index_last <= 1'b0;
    end else begin
      index_valid <= running;
      index_first <= running && cycle == '0;
      index_last <= running && stage_end && stage == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    index_stage <= stage;
    index_upper <= first_number >> stage;
    index_q <= slot_index;
  end

  // BANK ADDRESSES
  logic [7:0]      bank_enable;
  logic [7:0][6:0] bank_address;
  logic [7:0][1:0] bank_slot;

  always_comb begin
    logic [9:0] index;
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_address[bank] = '0;
      bank_slot[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        index = index_q[slot];
        if (bank_of(index) == 3'(bank)) begin
          bank_enable[bank] = index_valid;
          bank_address[bank] = bank_address[bank] | index[9:3];
          bank_slot[bank] = bank_slot[bank] | 2'(slot);
        end
      end
    end
  end

  // READ TO WRITE-BACK DELAY LINE
  // Entry 0 drives the read pins. Each bank is written back in place, at the
  // address it was read from, DEPTH + 1 cycles after the read.
  logic [DEPTH:0]                 line_valid;
  logic [DEPTH:0][7:0]            line_enable;
  logic [DEPTH:0][7:0][1:0]       line_slot;
  logic [DEPTH:0][7:0][6:0]       line_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_enable <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-1:0], index_valid};
      line_enable <= {line_enable[DEPTH-1:0], bank_enable};
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= {line_slot[DEPTH-1:0], bank_slot};
    line_address <= {line_address[DEPTH-1:0], bank_address};
  end

  assign read_enable = line_enable[0];
  assign read_address = line_address[0];
  assign write_valid = line_valid[DEPTH];
  assign write_enable = line_enable[DEPTH];
  assign write_slot = line_slot[DEPTH];
  assign write_address = line_address[DEPTH];

  // OPERAND SELECTS
  for (genvar k = 0; k < BUTTERFLIES; k++) begin : g_select
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        select_a[k][bank] <= line_enable[1][bank] && line_slot[1][bank] == 2'(2 * k);
        select_b[k][bank] <= line_enable[1][bank] && line_slot[1][bank] == 2'(2 * k + 1);
      end
    end
  end

  // CACHE AND TWIDDLE CONTROL
  // Twiddles are summed beside the operand crossbar, two cycles after the
  // read. The current cache switches one cycle before that, at the end of the
  // cycle in which the read data of a stage's first butterflies arrive.
  logic       read_first;
  logic [3:0] read_stage;
  logic [8:0] read_upper;
  logic [8:0] data_upper;
  logic       data_stage_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      cache_advance <= 1'b0;
      cache_fetch <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      read_first <= index_valid && index_first;
      cache_advance <= read_first;
      cache_fetch <= read_first && read_stage != 4'd0;
      reads_done <= index_valid && index_last;
    end
  end

  always_ff @(posedge clk) begin
    read_stage <= index_stage;
    read_upper <= index_upper;
    cache_fetch_stage <= read_stage - 4'd1;
    data_upper <= read_upper;
    data_stage_zero <= read_stage == 4'd0;
    upper_bits <= data_upper;
    stage_zero <= data_stage_zero;
  end

  // STATUS
  assign pipeline_enable = |line_valid[DEPTH-1:1];
  assign busy = running | index_valid | (|line_valid);

endmodule
