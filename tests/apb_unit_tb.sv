// Unit testbench for the APB slave and core control across both clocks and both resets.
`timescale 1ps / 1ps

module apb_unit_tb;

  // CLOCKS
  // pclk is a little off 5 ns so that its phase walks against clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #500 clk = ~clk;
  always #2501 pclk = ~pclk;

  // RESETS
  logic core_reset_port_n = 1'b0;
  logic apb_reset_port_n = 1'b0;
  logic core_rst_n;
  logic core_port_enable;
  logic apb_rst_n;
  logic apb_port_enable;

  afft_reset_sync u_reset_core (
    .clk         (clk),
    .reset_in_n  (core_reset_port_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n),
    .port_enable (core_port_enable)
  );

  afft_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_in_n  (apb_reset_port_n),
    .test_mode   (1'b0),
    .rst_n       (apb_rst_n),
    .port_enable (apb_port_enable)
  );

  // DEVICE UNDER TEST
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = 12'h0;
  logic [31:0]  pwdata = 32'h0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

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
  logic [11:0]  sensor_code = 12'h0;
  logic         sensor_valid = 1'b0;

  logic         accept_rows;
  logic         early_last = 1'b0;
  logic         missing_last = 1'b0;
  logic         between_rows = 1'b1;
  logic         row_buffer_empty = 1'b1;
  logic         taylor_idle = 1'b1;
  logic         stream_out_empty = 1'b1;
  logic         broadcast_start = 1'b0;
  logic         broadcast_allow;
  logic [3:0]   coset_idle = 4'b1111;
  logic [3:0]   coset_error = 4'b0000;
  logic [3:0]   cfg_valid;
  logic [23:0]  cfg_addr;
  logic [255:0] cfg_data;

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

  afft_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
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

  // REGISTER ADDRESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] TWIDDLE_LOW = 12'h010;
  localparam logic [11:0] TWIDDLE_HIGH = 12'h014;
  localparam logic [11:0] TWIDDLE_WRITE = 12'h018;
  localparam logic [11:0] SENSOR_REQUEST = 12'h020;
  localparam logic [11:0] SENSOR_RESULT = 12'h024;
  localparam logic [11:0] ID = 12'h0FC;

  // SENSOR MODEL
  // Outputs change 1.2 ns after pclk, a conversion takes 20 cycles.
  logic [11:0] sensor_table [4] = '{12'h123, 12'h456, 12'h789, 12'hABC};
  int          conversions = 0;
  int          convert_count = 0;
  logic [1:0]  convert_select = 2'd0;

  always @(posedge pclk) begin
    logic start_now;
    start_now = sensor_req[2] && convert_count == 0;
    if (start_now) begin
      convert_select = sensor_req[1:0];
    end
    #1200;
    sensor_valid = 1'b0;
    if (convert_count == 1) begin
      sensor_valid = 1'b1;
      sensor_code = sensor_table[convert_select] + 12'(conversions);
      conversions++;
    end
    if (convert_count != 0) begin
      convert_count--;
    end
    if (start_now) begin
      convert_count = 20;
    end
  end

  // TWIDDLE WRITE MONITOR
  int          cfg_writes [4] = '{0, 0, 0, 0};
  logic [5:0]  cfg_last_addr [4];
  logic [63:0] cfg_last_data [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (cfg_valid[c]) begin
        cfg_writes[c]++;
        cfg_last_addr[c] = cfg_addr[6*c +: 6];
        cfg_last_data[c] = cfg_data[64*c +: 64];
      end
    end
  end

  // Checked on every edge: no handshake while a port gate is closed.
  int gate_violations = 0;

  always @(posedge pclk) begin
    if (!apb_port_enable && psel && penable && pready) begin
      gate_violations++;
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // APB MASTER
  logic [31:0] read_value;
  logic        error_seen;
  int          wait_states;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #100;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    wait_states = 0;
    @(negedge pclk);
    while (!pready) begin
      wait_states++;
      if (wait_states > 200) begin
        $display("FAIL access to %h never completed", address);
        failed++;
        break;
      end
      @(negedge pclk);
    end
    read_value = prdata;
    error_seen = pslverr;
    @(posedge pclk);
    #100;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, 32'h0);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_pulse(ref logic signal);
    @(posedge clk);
    #100;
    signal = 1'b1;
    @(posedge clk);
    #100;
    signal = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #20_000_000;
    failed++;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // SEQUENCE
  int writes_before [4];

  initial begin
    // Both resets from power-up
    pclk_cycles(45);
    core_reset_port_n = 1'b1;
    apb_reset_port_n = 1'b1;
    pclk_cycles(8);

    // Identity, status and decode errors
    apb_read(ID);
    check(read_value == 32'h4146_0001 && !error_seen && wait_states == 0, "ID reads 0x41460001 with no wait state");
    apb_read(STATUS);
    check(read_value == 32'h2 && !error_seen, "STATUS after reset: disabled, idle");
    apb_read(12'h00C);
    check(error_seen && read_value == 0, "unmapped read gives pslverr and 0");
    apb_read(12'h001);
    check(error_seen && read_value == 0, "unaligned read gives pslverr");
    apb_write(12'h100, 32'h1);
    check(error_seen && wait_states == 0, "unmapped write gives pslverr");
    apb_write(STATUS, 32'hF);
    check(error_seen, "write to STATUS gives pslverr");
    apb_write(SENSOR_RESULT, 32'h1);
    check(error_seen, "write to SENSOR_RESULT gives pslverr");
    apb_write(ID, 32'h0);
    check(error_seen, "write to ID gives pslverr");
    apb_read(TWIDDLE_WRITE);
    check(!error_seen && read_value == 0, "TWIDDLE_WRITE reads 0");
    apb_write(12'h002, 32'h1);
    check(error_seen && !core_enabled, "unaligned CTRL write is refused");

    // Holding registers
    apb_write(TWIDDLE_LOW, 32'h89AB_CDEF);
    check(!error_seen && wait_states == 0, "TWIDDLE_LOW write");
    apb_write(TWIDDLE_HIGH, 32'h0123_4567);
    apb_read(TWIDDLE_LOW);
    check(read_value == 32'h89AB_CDEF, "TWIDDLE_LOW reads back");
    apb_read(TWIDDLE_HIGH);
    check(read_value == 32'h0123_4567, "TWIDDLE_HIGH reads back");

    // Twiddle write while disabled and idle
    apb_write(TWIDDLE_WRITE, 32'h0000_0A05);
    check(!error_seen && wait_states >= 2, "TWIDDLE_WRITE accepted through the handshake");
    pclk_cycles(1);
    check(cfg_writes[0] == 0 && cfg_writes[1] == 1 && cfg_writes[2] == 0 && cfg_writes[3] == 1, "only cosets 1 and 3 written, once");
    check(cfg_last_addr[1] == 6'd5 && cfg_last_data[1] == 64'h0123_4567_89AB_CDEF, "coset 1 entry 5 value");
    check(cfg_last_addr[3] == 6'd5 && cfg_last_data[3] == 64'h0123_4567_89AB_CDEF, "coset 3 entry 5 value");

    // Twiddle write while not idle
    @(posedge clk);
    #100;
    taylor_idle = 1'b0;
    pclk_cycles(4);
    apb_read(STATUS);
    check(read_value[1] == 1'b0, "STATUS.IDLE falls with a row in the engine");
    writes_before = cfg_writes;
    apb_write(TWIDDLE_WRITE, 32'h0000_0F01);
    check(error_seen, "TWIDDLE_WRITE while not idle gives pslverr");
    check(cfg_writes == writes_before, "no table written while not idle");
    @(posedge clk);
    #100;
    taylor_idle = 1'b1;
    pclk_cycles(4);

    // Enable
    apb_write(CTRL, 32'h1);
    check(!error_seen && wait_states >= 2, "CTRL write through the handshake");
    check(accept_rows, "core enable set");
    apb_read(CTRL);
    check(read_value == 32'h1, "CTRL reads the core enable right after the write");
    apb_read(STATUS);
    check(read_value[0] == 1'b1, "STATUS.ENABLED");
    writes_before = cfg_writes;
    apb_write(TWIDDLE_WRITE, 32'h0000_0F02);
    check(error_seen, "TWIDDLE_WRITE while enabled gives pslverr");
    check(cfg_writes == writes_before, "no table written while enabled");

    // Errors
    clk_pulse(early_last);
    clk_pulse(missing_last);
    pclk_cycles(4);
    apb_read(ERROR);
    check(read_value == 32'h3, "EARLY_LAST and MISSING_LAST set");
    @(posedge clk);
    #100;
    coset_error = 4'b0100;
    @(posedge clk);
    #100;
    coset_error = 4'b0000;
    pclk_cycles(4);
    apb_read(ERROR);
    check(read_value == 32'h7, "COSET error set by one partition");
    apb_write(ERROR, 32'h1);
    check(!error_seen, "ERROR clear accepted");
    apb_read(ERROR);
    check(read_value == 32'h6, "rw1c clears only EARLY_LAST");

    // A new error in the clear cycle wins
    fork
      apb_write(ERROR, 32'h7);
      begin
        @(negedge clk);
        while (!u_control.write_error) begin
          @(negedge clk);
        end
        early_last = 1'b1;
        @(negedge clk);
        early_last = 1'b0;
      end
    join
    pclk_cycles(4);
    apb_read(ERROR);
    check(read_value == 32'h1, "new error in the clear cycle stays set");
    apb_write(ERROR, 32'h1);

    // Broadcast permission
    @(posedge clk);
    check(broadcast_allow, "broadcast allowed with idle partitions");
    #100;
    broadcast_start = 1'b1;
    @(posedge clk);
    #100;
    broadcast_start = 1'b0;
    @(posedge clk);
    check(!broadcast_allow, "allow clears on start");
    repeat (5) @(posedge clk);
    #100;
    coset_idle = 4'b1111;
    repeat (5) @(posedge clk);
    check(!broadcast_allow, "allow waits for the partitions to go busy");
    #100;
    coset_idle = 4'b0000;
    repeat (5) @(posedge clk);
    #100;
    coset_idle = 4'b0111;
    repeat (5) @(posedge clk);
    check(!broadcast_allow, "allow waits for every partition");
    #100;
    coset_idle = 4'b1111;
    repeat (4) @(posedge clk);
    check(broadcast_allow, "allow returns when all partitions are idle");

    // Sensor
    apb_write(SENSOR_REQUEST, 32'h2);
    check(!error_seen && wait_states == 0, "sensor request accepted");
    apb_read(STATUS);
    check(read_value[3], "SENSOR_BUSY during conversion");
    apb_write(SENSOR_REQUEST, 32'h1);
    check(error_seen, "second sensor request gives pslverr");
    apb_read(SENSOR_RESULT);
    check(read_value[16] == 1'b0, "VALID low during conversion");
    pclk_cycles(25);
    apb_read(SENSOR_RESULT);
    check(read_value == {10'h0, 2'd2, 3'h0, 1'b1, 4'h0, 12'h789}, "sensor result code, valid and select");
    apb_read(STATUS);
    check(!read_value[3], "SENSOR_BUSY clears with the result");
    apb_read(SENSOR_REQUEST);
    check(read_value == 32'h2, "SENSOR_REQUEST reads the last select");
    apb_write(SENSOR_REQUEST, 32'h1);
    apb_read(SENSOR_RESULT);
    check(read_value[16] == 1'b0, "VALID clears when the next conversion starts");
    pclk_cycles(25);
    apb_read(SENSOR_RESULT);
    check(read_value == {10'h0, 2'd1, 3'h0, 1'b1, 4'h0, 12'h457}, "second conversion counts up");

    // Core reset alone
    clk_pulse(early_last);
    #1300;
    core_reset_port_n = 1'b0;
    pclk_cycles(4);
    apb_read(STATUS);
    check(read_value[2] && wait_states == 0, "STATUS.CORE_RESET reads 1 during core reset");
    apb_write(CTRL, 32'h1);
    check(error_seen && wait_states == 0, "CTRL write during core reset gives pslverr at once");
    apb_write(TWIDDLE_WRITE, 32'h0000_0101);
    check(error_seen, "TWIDDLE_WRITE during core reset gives pslverr");
    pclk_cycles(4);
    core_reset_port_n = 1'b1;
    apb_write(CTRL, 32'h1);
    pclk_cycles(4);
    check(error_seen != accept_rows, "first CTRL write after core reset either fails or enables");
    apb_read(ERROR);
    check(read_value == 32'h0, "core reset clears ERROR");
    apb_read(TWIDDLE_LOW);
    check(read_value == 32'h89AB_CDEF, "core reset keeps APB registers");
    pclk_cycles(4);
    apb_write(CTRL, 32'h0);
    check(!error_seen && !accept_rows, "CTRL write works after core reset");

    // Core reset cutting a handshake
    fork
      apb_write(CTRL, 32'h1);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #300;
        core_reset_port_n = 1'b0;
        #40000;
        core_reset_port_n = 1'b1;
      end
    join
    check(error_seen, "CTRL write cut by a core reset ends with pslverr");
    pclk_cycles(12);
    check(!accept_rows, "core left reset disabled");

    // APB reset alone keeps the core state
    apb_write(CTRL, 32'h1);
    clk_pulse(missing_last);
    apb_write(SENSOR_REQUEST, 32'h3);
    pclk_cycles(25);
    apb_reset_port_n = 1'b0;
    pclk_cycles(5);
    check(!pready && !apb_port_enable, "port gate closed in APB reset");
    pclk_cycles(35);
    apb_reset_port_n = 1'b1;
    pclk_cycles(8);
    check(accept_rows, "APB reset keeps the core enable");
    apb_read(CTRL);
    check(read_value == 32'h1, "CTRL reads 1 after APB reset");
    apb_read(ERROR);
    check(read_value == 32'h2, "APB reset keeps ERROR");
    apb_read(TWIDDLE_LOW);
    check(read_value == 32'h0, "APB reset clears TWIDDLE_LOW");
    apb_read(SENSOR_RESULT);
    check(read_value == 32'h0, "APB reset clears SENSOR_RESULT");
    writes_before = cfg_writes;
    apb_write(TWIDDLE_WRITE, 32'h0000_0F03);
    check(error_seen && cfg_writes == writes_before, "TWIDDLE_WRITE after APB reset still refused while enabled");

    // APB reset cutting a handshake, then the next request must still work
    @(posedge pclk);
    #100;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = CTRL;
    pwdata = 32'h0;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    @(posedge pclk);
    #100;
    apb_reset_port_n = 1'b0;
    pclk_cycles(4);
    psel = 1'b0;
    penable = 1'b0;
    pclk_cycles(36);
    apb_reset_port_n = 1'b1;
    pclk_cycles(8);
    apb_write(CTRL, 32'h1);
    check(!error_seen && accept_rows, "handshake recovers after an APB reset cut it");

    // Access decoded after the gate closed but before the tree fell
    @(posedge pclk);
    #100;
    apb_reset_port_n = 1'b0;
    pclk_cycles(3);
    #100;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = ID;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    pclk_cycles(6);
    check(gate_violations == 0, "access at reset entry is abandoned without a handshake");
    psel = 1'b0;
    penable = 1'b0;
    pclk_cycles(34);
    apb_reset_port_n = 1'b1;
    pclk_cycles(8);

    // Access in the first cycle after the APB reset ends
    apb_reset_port_n = 1'b0;
    pclk_cycles(40);
    #100;
    apb_reset_port_n = 1'b1;
    apb_read(ID);
    check(read_value == 32'h4146_0001 && !error_seen, "read in the first cycle after APB reset");
    apb_reset_port_n = 1'b0;
    pclk_cycles(40);
    #100;
    apb_reset_port_n = 1'b1;
    apb_write(CTRL, 32'h0);
    check(!error_seen && !accept_rows, "core write in the first cycle after APB reset");
    apb_write(CTRL, 32'h1);
    apb_reset_port_n = 1'b0;
    pclk_cycles(40);
    #100;
    apb_reset_port_n = 1'b1;
    apb_read(CTRL);
    check(read_value == 32'h1 && !error_seen, "CTRL read in the first cycle after APB reset is current");

    // Both resets together
    apb_write(CTRL, 32'h1);
    core_reset_port_n = 1'b0;
    apb_reset_port_n = 1'b0;
    pclk_cycles(40);
    core_reset_port_n = 1'b1;
    apb_reset_port_n = 1'b1;
    pclk_cycles(10);
    apb_read(STATUS);
    check(read_value == 32'h2, "both resets: disabled and idle");
    apb_write(CTRL, 32'h1);
    check(!error_seen && accept_rows, "CTRL write after both resets");

    check(gate_violations == 0, "no APB handshake while the gate is closed");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
