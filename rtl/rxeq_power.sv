// Tile power terms

module rxeq_power (
  input  logic        clk,
  input  logic [31:0] d_data,
  output logic [13:0] power
);

  logic signed [7:0]  d_i [2];
  logic signed [7:0]  d_q [2];
  logic signed [15:0] square_i [2];
  logic signed [15:0] square_q [2];
  logic [16:0]        energy [2];

  // Sum the squares with the rounding offset
  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      d_i[pol]      = d_data[16*pol +: 8];
      d_q[pol]      = d_data[16*pol + 8 +: 8];
      square_i[pol] = d_i[pol] * d_i[pol];
      square_q[pol] = d_q[pol] * d_q[pol];
      energy[pol]   = {1'b0, square_i[pol]} + {1'b0, square_q[pol]} + 17'd64;
    end
  end

  // Scale and clamp to 127
  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      if (energy[pol][16:14] != 3'd0)
        power[7*pol +: 7] <= 7'd127;
      else
        power[7*pol +: 7] <= energy[pol][13:7];
    end
  end

endmodule
