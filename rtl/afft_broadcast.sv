// Broadcast spine registers with one copy for each side of the spine.
module afft_broadcast #(
  parameter int STAGES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic [255:0] bc_data,

  output logic         west_valid,
  output logic         west_first,
  output logic [255:0] west_data,
  output logic         east_valid,
  output logic         east_first,
  output logic [255:0] east_data
);

  // STAGE OUTPUTS
  // Index 0 is the Taylor output register, index STAGES the partition side.
  logic         west_valid_at [STAGES+1];
  logic         west_first_at [STAGES+1];
  logic [255:0] west_data_at  [STAGES+1];
  logic         east_valid_at [STAGES+1];
  logic         east_first_at [STAGES+1];
  logic [255:0] east_data_at  [STAGES+1];

  assign west_valid_at[0] = bc_valid;
  assign west_first_at[0] = bc_first;
  assign west_data_at[0] = bc_data;
  assign east_valid_at[0] = bc_valid;
  assign east_first_at[0] = bc_first;
  assign east_data_at[0] = bc_data;

  // SPINE REGISTERS
  // Data is clocked only with a valid beat, so each copy holds its last
  // word between rows. Valid and first are reset and clocked every cycle.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic         west_clk;
    logic         east_clk;
    logic         west_valid_q;
    logic         west_first_q;
    logic [255:0] west_data_q;
    logic         east_valid_q;
    logic         east_first_q;
    logic [255:0] east_data_q;

    afft_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (west_valid_at[stage]),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    afft_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (east_valid_at[stage]),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_valid_q <= 1'b0;
        west_first_q <= 1'b0;
        east_valid_q <= 1'b0;
        east_first_q <= 1'b0;
      end else begin
        west_valid_q <= west_valid_at[stage];
        west_first_q <= west_first_at[stage];
        east_valid_q <= east_valid_at[stage];
        east_first_q <= east_first_at[stage];
      end
    end

    always_ff @(posedge west_clk) begin
      west_data_q <= west_data_at[stage];
    end

    always_ff @(posedge east_clk) begin
      east_data_q <= east_data_at[stage];
    end

    assign west_valid_at[stage+1] = west_valid_q;
    assign west_first_at[stage+1] = west_first_q;
    assign west_data_at[stage+1] = west_data_q;
    assign east_valid_at[stage+1] = east_valid_q;
    assign east_first_at[stage+1] = east_first_q;
    assign east_data_at[stage+1] = east_data_q;
  end

  assign west_valid = west_valid_at[STAGES];
  assign west_first = west_first_at[STAGES];
  assign west_data = west_data_at[STAGES];
  assign east_valid = east_valid_at[STAGES];
  assign east_first = east_first_at[STAGES];
  assign east_data = east_data_at[STAGES];

endmodule
