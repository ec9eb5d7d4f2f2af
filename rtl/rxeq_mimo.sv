// Tile MIMO filter

module rxeq_mimo #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      win_valid,
  input  logic [32*TAPS-1:0]        win_taps,
  input  logic [13:0]               win_power,
  input  logic [32*(4*TAPS+2)-1:0]  coef,
  output logic                      y_valid,
  output logic [79:0]               y_data
);

  localparam int WINDOW = 4 * TAPS + 2;

  // Sum the products in groups of four or five, whose adder tree is about as
  // deep as one multiply. Such a group of products up to 2**14 needs 18 bits,
  // and the output sum of two groups 19.
  localparam int PARTS = (WINDOW + 4) / 5;
  localparam int SUM_W = PARTS > 2 ? 20 : 19;

  // window and coefficient rows
  logic signed [7:0] x [WINDOW];
  logic signed [7:0] c8 [4][WINDOW];

  always_comb begin
    for (int j = 0; j < 4 * TAPS; j++)
      x[j] = win_taps[8*j +: 8];
    x[4*TAPS]   = {1'b0, win_power[6:0]};
    x[4*TAPS+1] = {1'b0, win_power[13:7]};
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j < WINDOW; j++)
        c8[o][j] = coef[8*(WINDOW*o + j) +: 8];
    end
  end

  // MIMO products
  logic               prod_valid;
  logic signed [15:0] tap_prod [4][4*TAPS];
  logic signed [14:0] power_prod [4][2];
  logic signed [15:0] prod [4][WINDOW];

  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else
      prod_valid <= win_valid;
  end

  // Keep the power products at 15 bits, since the power terms are never negative
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j < 4 * TAPS; j++)
        tap_prod[o][j] <= c8[o][j] * x[j];
      for (int i = 0; i < 2; i++)
        power_prod[o][i] <= c8[o][4*TAPS+i] * x[4*TAPS+i];
    end
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j < 4 * TAPS; j++)
        prod[o][j] = tap_prod[o][j];
      for (int i = 0; i < 2; i++)
        prod[o][4*TAPS+i] = 16'(power_prod[o][i]);
    end
  end

  // partial sums
  logic               part_valid;
  logic signed [17:0] part [4][PARTS];
  logic signed [17:0] part_next [4][PARTS];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int g = 0; g < PARTS; g++) begin
        part_next[o][g] = '0;
        for (int j = g * WINDOW / PARTS; j < (g + 1) * WINDOW / PARTS; j++)
          part_next[o][g] = part_next[o][g] + 18'(prod[o][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= prod_valid;
  end

  always_ff @(posedge clk) begin
    part <= part_next;
  end

  // output sums
  logic signed [SUM_W-1:0] y_next [4];
  logic signed [SUM_W-1:0] y [4];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      y_next[o] = '0;
      for (int g = 0; g < PARTS; g++)
        y_next[o] = y_next[o] + SUM_W'(part[o][g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_valid <= 1'b0;
    else
      y_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    y <= y_next;
  end

  always_comb begin
    for (int o = 0; o < 4; o++)
      y_data[20*o +: 20] = 20'(y[o]);
  end

endmodule
