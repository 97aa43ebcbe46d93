// Pass sequencer of the Taylor engine: pass table, read addresses and per-word control.
module afft_taylor_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rd_row_valid,
  input  logic       broadcast_allow,

  // Read request, one word a cycle
  output logic       request_valid,
  output logic [7:0] request_address,
  output logic [2:0] request_source,     // row buffer, intermediate 0, intermediate 1
  output logic [1:0] request_target,     // intermediate 0, intermediate 1
  output logic       request_group,      // group pass word
  output logic       request_first,      // word 0 of the group pass
  output logic [3:0] request_high,       // operand of the next word, lanes B and up
  output logic [1:0] request_low,        // operand of the next word, lanes below B
  output logic       request_keep,       // word becomes prev
  output logic       request_sum,        // written word becomes S
  output logic [1:0] request_shift,      // B of a narrow pass, else 0

  output logic       rd_row_done,
  output logic       broadcast_start,
  output logic       busy
);

  // OPERAND SOURCES
  // One-hot, bit order of request_high and request_low.
  localparam logic [3:0] HIGH_NONE = 4'b0000;
  localparam logic [3:0] HIGH_PREVIOUS = 4'b0001;
  localparam logic [3:0] HIGH_SUM = 4'b0010;
  localparam logic [3:0] HIGH_READ = 4'b0100;
  localparam logic [3:0] HIGH_WRITE = 4'b1000;
  localparam logic [1:0] LOW_NONE = 2'b00;
  localparam logic [1:0] LOW_SUM = 2'b01;
  localparam logic [1:0] LOW_READ = 2'b10;

  // PASS TABLE
  typedef struct packed {
    logic       group;
    logic       narrow;
    logic       bypass;         // chunk 1 directly follows chunk t = 2
    logic [1:0] shift;
    logic [7:0] span_mask;      // words of one column less one
    logic [7:0] step;           // chunk size E in words
    logic [7:0] upper_offset;   // address of chunk 2T-1 in a column
    logic [7:0] lower_offset;   // address of chunk T in a column
    logic [7:0] chunk_two;      // column position of chunk 2
    logic [7:0] chunk_one;      // column position of chunk 1
    logic [2:0] source;
    logic [1:0] target;
  } pass_entry_t;

  // A column holds 2T words: chunk u of a block at word offset u*E. A narrow
  // pass (B below 4) works on whole words, so its T is tB/4 and E is 1.
  function automatic pass_entry_t stream_pass(input int pass, input int t, input int chunk);
    pass_entry_t entry;
    int span;
    int step;
    span = (chunk < 4) ? t * chunk / 4 : t;
    step = (chunk < 4) ? 1 : chunk / 4;
    entry.group = 1'b0;
    entry.narrow = (chunk < 4);
    entry.bypass = (chunk >= 4) && (span == 2);
    entry.shift = (chunk < 4) ? 2'(chunk) : 2'd0;
    entry.span_mask = 8'(2 * span - 1);
    entry.step = 8'(step);
    entry.upper_offset = 8'((2 * span - 1) * step);
    entry.lower_offset = 8'(span * step);
    entry.chunk_two = 8'(2 * span - 3);
    entry.chunk_one = 8'(2 * span - 2);
    entry.source = (pass == 1) ? 3'b001 : ((pass % 2 == 0) ? 3'b010 : 3'b100);
    entry.target = (pass % 2 == 1) ? 2'b01 : 2'b10;
    return entry;
  endfunction

  function automatic pass_entry_t group_pass();
    pass_entry_t entry;
    entry = '0;
    entry.group = 1'b1;
    entry.span_mask = 8'd255;
    entry.step = 8'd1;
    entry.source = 3'b010;
    return entry;
  endfunction

  localparam pass_entry_t PASS_1 = stream_pass(1, 256, 2);
  localparam pass_entry_t PASS_2 = stream_pass(2, 256, 1);
  localparam pass_entry_t PASS_3 = stream_pass(3, 2, 256);
  localparam pass_entry_t PASS_4 = stream_pass(4, 16, 8);
  localparam pass_entry_t PASS_5 = stream_pass(5, 16, 4);
  localparam pass_entry_t PASS_6 = stream_pass(6, 16, 2);
  localparam pass_entry_t PASS_7 = stream_pass(7, 16, 1);
  localparam pass_entry_t PASS_8 = stream_pass(8, 4, 32);
  localparam pass_entry_t PASS_9 = stream_pass(9, 4, 16);
  localparam pass_entry_t PASS_10 = stream_pass(10, 2, 64);
  localparam pass_entry_t PASS_11 = stream_pass(11, 2, 16);
  localparam pass_entry_t PASS_12 = group_pass();

  // PASS STATE
  logic [3:0]  pass;          // current or last pass, 0 before the first row
  logic        running;
  logic [1:0]  gap;
  logic [7:0]  word;          // next word of the pass
  pass_entry_t entry;
  logic [7:0]  column_base;
  logic [7:0]  upper;
  logic [7:0]  lower;

  logic [3:0]  next_pass;
  logic        start;
  pass_entry_t next_entry;

  assign next_pass = (pass == 4'd0 || pass == 4'd12) ? 4'd1 : pass + 4'd1;

  always_comb begin
    case (next_pass)
      4'd1: next_entry = PASS_1;
      4'd2: next_entry = PASS_2;
      4'd3: next_entry = PASS_3;
      4'd4: next_entry = PASS_4;
      4'd5: next_entry = PASS_5;
      4'd6: next_entry = PASS_6;
      4'd7: next_entry = PASS_7;
      4'd8: next_entry = PASS_8;
      4'd9: next_entry = PASS_9;
      4'd10: next_entry = PASS_10;
      4'd11: next_entry = PASS_11;
      default: next_entry = PASS_12;
    endcase
  end

  // Pass 1 needs a committed row and pass 12 needs the partitions. The gap
  // lets the last write of a pass land before the next pass reads that SRAM.
  always_comb begin
    start = 1'b0;
    if (!running && gap == 2'd0) begin
      case (next_pass)
        4'd1: start = rd_row_valid;
        4'd12: start = broadcast_allow;
        default: start = 1'b1;
      endcase
    end
  end

  // COLUMN POSITION
  logic [7:0] position;
  logic       column_end;
  logic       chunk_one;
  logic       chunk_two;
  logic       upper_word;
  logic [7:0] next_column;

  assign position = word & entry.span_mask;
  assign column_end = (position == entry.span_mask);
  assign chunk_one = (position == entry.chunk_one);
  assign chunk_two = (position == entry.chunk_two);
  assign upper_word = ~position[0] & ~chunk_one;

  // The u field of the address is forced to ones so that the increment
  // carries across it into the block bits.
  assign next_column = ((column_base | entry.upper_offset) + 8'd1) & ~entry.upper_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 4'd0;
      running <= 1'b0;
      gap <= 2'd0;
      word <= 8'd0;
      entry <= '0;
      column_base <= 8'd0;
      upper <= 8'd0;
      lower <= 8'd0;
    end else if (start) begin
      pass <= next_pass;
      running <= 1'b1;
      word <= 8'd0;
      entry <= next_entry;
      column_base <= 8'd0;
      upper <= next_entry.upper_offset;
      lower <= next_entry.lower_offset;
    end else if (running) begin
      word <= word + 8'd1;
      if (word == 8'd255) begin
        running <= 1'b0;
        gap <= entry.group ? 2'd0 : 2'd2;
      end
      if (entry.group) begin
        upper <= upper + 8'd1;
      end else if (column_end) begin
        column_base <= next_column;
        upper <= next_column | entry.upper_offset;
        lower <= next_column | entry.lower_offset;
      end else if (upper_word) begin
        upper <= upper - entry.step;
      end else begin
        lower <= lower - entry.step;
      end
    end else if (gap != 2'd0) begin
      gap <= gap - 2'd1;
    end
  end

  // WORD CONTROL
  // Each word names the operand that the following word of its column
  // takes. A wide pass has no lanes below B, so its low field is unused.
  logic [3:0] high;
  logic [1:0] low;
  logic       keep;
  logic       sum;

  always_comb begin
    high = HIGH_NONE;
    low = LOW_NONE;
    keep = 1'b0;
    sum = 1'b0;
    if (!entry.group) begin
      if (position == 8'd0) begin
        high = entry.narrow ? HIGH_NONE : HIGH_READ;
        low = LOW_READ;
        keep = 1'b1;
      end else if (position == 8'd1) begin
        high = entry.bypass ? HIGH_WRITE : HIGH_NONE;
        sum = 1'b1;
      end else if (chunk_two) begin
        high = entry.narrow ? HIGH_PREVIOUS : HIGH_SUM;
        low = LOW_SUM;
      end else if (chunk_one) begin
        high = entry.narrow ? HIGH_SUM : HIGH_NONE;
      end else if (upper_word) begin
        high = entry.narrow ? HIGH_PREVIOUS : HIGH_READ;
        low = LOW_READ;
        keep = 1'b1;
      end
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_source <= 3'b000;
      request_target <= 2'b00;
      request_group <= 1'b0;
      request_first <= 1'b0;
      request_high <= HIGH_NONE;
      request_low <= LOW_NONE;
      request_keep <= 1'b0;
      request_sum <= 1'b0;
      rd_row_done <= 1'b0;
      broadcast_start <= 1'b0;
    end else begin
      request_valid <= running;
      request_source <= running ? entry.source : 3'b000;
      request_target <= (running && !entry.group) ? entry.target : 2'b00;
      request_group <= running & entry.group;
      request_first <= running & entry.group & (word == 8'd0);
      request_high <= running ? high : HIGH_NONE;
      request_low <= running ? low : LOW_NONE;
      request_keep <= running & keep;
      request_sum <= running & sum;
      rd_row_done <= running & (pass == 4'd1) & (word == 8'd255);
      broadcast_start <= running & entry.group & (word == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    request_address <= (upper_word | entry.group) ? upper : lower;
    request_shift <= entry.shift;
  end

  assign busy = running | (pass != 4'd0 && pass != 4'd12) | (gap != 2'd0);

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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !request_source[0] || rd_row_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !broadcast_start || (request_valid && request_group));

endmodule
