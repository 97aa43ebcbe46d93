// Behavioural model of the thermal and voltage sensor macro.
module thermal_voltage_sensor #(
  parameter CODES_FILE = "tests/cases/sensor_codes.hex"
) (
  input  logic        clk,
  input  logic [2:0]  req,
  output logic [11:0] code,
  output logic        valid
);

  localparam logic [4:0] CONVERSION_CYCLES = 5'd20;

  logic [11:0] base_code [4];
  logic [11:0] conversion_number = 12'd0;
  logic        converting = 1'b0;
  logic [1:0]  select = 2'd0;
  logic [4:0]  elapsed = 5'd0;
  logic [11:0] code_q = 12'd0;
  logic        valid_q = 1'b0;

  initial begin
    $readmemh(CODES_FILE, base_code);
  end

  // CONVERSION
  // A request is taken only while idle. The result appears on the 20th edge
  // after the starting edge and stays until the next result.
  always @(posedge clk) begin
    valid_q <= 1'b0;
    if (!converting) begin
      if (req[2]) begin
        converting <= 1'b1;
        select <= req[1:0];
        elapsed <= 5'd0;
      end
    end else if (elapsed == CONVERSION_CYCLES - 5'd1) begin
      converting <= 1'b0;
      code_q <= base_code[select] + conversion_number;
      valid_q <= 1'b1;
      conversion_number <= conversion_number + 12'd1;
    end else begin
      elapsed <= elapsed + 5'd1;
    end
  end

  assign code = code_q;
  assign valid = valid_q;

endmodule
