// Simulation model of the 64 x 64 two-port register file macro.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer    word;
  wire       collision;

  // WRITE PORT
  // Masked bits are replaced. An unknown enable or address corrupts every
  // word that the write could have reached.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

  // READ PORT
  // Both clocks are the same net in the design, so a read of the word that
  // the write port takes in the same cycle returns X. The output holds data
  // for one cycle only.
  assign collision = wen_in !== 1'b0 && (waddr_in === raddr_in || ^waddr_in === 1'bx);

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !collision) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
