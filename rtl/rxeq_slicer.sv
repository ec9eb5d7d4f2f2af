// Tile slicer

module rxeq_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [79:0] y_data,
  output logic        soft_valid,
  output logic [23:0] soft_data,
  output logic [47:0] error
);

  function automatic logic signed [5:0] sat6(input logic signed [13:0] value);
    if (value > 14'sd31)
      return 6'sd31;
    if (value < -14'sd32)
      return -6'sd32;
    return value[5:0];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [20:0] value);
    if (value > 21'sd2047)
      return 12'sd2047;
    if (value < -21'sd2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  logic signed [19:0] y [4];
  logic signed [12:0] q [4];
  logic               round_up [4];
  logic signed [13:0] q_round [4];
  logic signed [5:0]  soft_value [4];
  logic signed [5:0]  dec [4];
  logic signed [20:0] residue [4];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      y[o] = y_data[20*o +: 20];

      // Round half to even
      q[o]        = y[o][19:7];
      round_up[o] = y[o][6:0] > 7'd64 || (y[o][6:0] == 7'd64 && y[o][7]);
      q_round[o]  = 14'(q[o]) + 14'(round_up[o]);
      soft_value[o]     = sat6(q_round[o]);

      // Decide on y itself at -2112, -64 and 1984, where the rounded value
      // crosses -16, 0 and 16, to keep the rounding off this path.
      if (y[o] < -20'sd2112)
        dec[o] = -6'sd24;
      else if (y[o] < -20'sd64)
        dec[o] = -6'sd8;
      else if (y[o] < 20'sd1984)
        dec[o] = 6'sd8;
      else
        dec[o] = 6'sd24;

      residue[o] = 21'(y[o]) - 21'(dec[o]) * 21'sd128;
    end
  end

  // soft values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_data  <= '0;
    end else begin
      soft_valid <= y_valid;
      for (int o = 0; o < 4; o++)
        soft_data[6*o +: 6] <= y_valid ? soft_value[o] : 6'sd0;
    end
  end

  // errors of every word
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++)
      error[12*o +: 12] <= sat12(residue[o]);
  end

endmodule
