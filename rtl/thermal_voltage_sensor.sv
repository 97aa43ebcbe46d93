// Thermal and voltage sensor macro, ports only.
module thermal_voltage_sensor (
  input  logic        clk,
  input  logic [2:0]  req,    // start, select
  output logic [11:0] code,
  output logic        valid
);

endmodule
