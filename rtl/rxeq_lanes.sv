// Neighbor lanes and tap window

module rxeq_lanes #(
  parameter int TAPS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     first_slot,
  input  logic                     d_valid,
  input  logic [31:0]              d_data,
  input  logic [13:0]              power,
  input  logic [TAPS-2:0]          west_valid,
  input  logic [32*(TAPS-1)-1:0]   west_data,
  output logic [TAPS-2:0]          east_valid,
  output logic [32*(TAPS-1)-1:0]   east_data,
  output logic                     win_valid,
  output logic [32*TAPS-1:0]       win_taps,
  output logic [13:0]              win_power
);

  // wrap and west registers, indexed by lane
  logic [31:0] wrap [1:TAPS-1];
  logic [31:0] west [1:TAPS-1];

  for (genvar k = 1; k < TAPS; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n)
        wrap[k] <= '0;
      else if (west_valid[k-1])
        wrap[k] <= west_data[32*(k-1) +: 32];
    end

    always_ff @(posedge clk) begin
      if (first_slot)
        west[k] <= wrap[k];
      else
        west[k] <= west_data[32*(k-1) +: 32];
    end
  end

  // Drive east lane 1 from the own sample
  assign east_valid[0]   = d_valid;
  assign east_data[31:0] = d_data;

  // Pass west lane k on as east lane k + 1
  for (genvar k = 1; k < TAPS - 1; k++) begin : g_east
    always_ff @(posedge clk) begin
      if (!rst_n)
        east_valid[k] <= 1'b0;
      else
        east_valid[k] <= west_valid[k-1];
    end

    assign east_data[32*k +: 32] = west[k];
  end

  // Delay each tap to the window stage
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int DEPTH = TAPS - 1 - t;

    logic [31:0] source;

    if (t == 0) begin : g_own
      assign source = d_data;
    end else begin : g_west
      assign source = west[t];
    end

    if (DEPTH == 0) begin : g_direct
      assign win_taps[32*t +: 32] = source;
    end else begin : g_delay
      logic [31:0] stage [DEPTH];

      always_ff @(posedge clk) begin
        stage[0] <= source;
        for (int i = 1; i < DEPTH; i++)
          stage[i] <= stage[i-1];
      end

      assign win_taps[32*t +: 32] = stage[DEPTH-1];
    end
  end

  // Delay the power terms
  if (TAPS == 2) begin : g_power_direct
    assign win_power = power;
  end else begin : g_power_delay
    logic [13:0] power_stage [TAPS-2];

    always_ff @(posedge clk) begin
      power_stage[0] <= power;
      for (int i = 1; i < TAPS - 2; i++)
        power_stage[i] <= power_stage[i-1];
    end

    assign win_power = power_stage[TAPS-3];
  end

  // Delay the own valid
  logic [TAPS-2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_stage <= '0;
    else
      valid_stage <= (TAPS-1)'({valid_stage, d_valid});
  end

  assign win_valid = valid_stage[TAPS-2];

endmodule
