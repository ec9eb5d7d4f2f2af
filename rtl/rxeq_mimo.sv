// Tile MIMO filter

module rxeq_mimo #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      win_valid,
  input  logic [8*(4*TAPS+2)-1:0]   win_data,
  input  logic [32*(4*TAPS+2)-1:0]  coef,
  output logic                      y_valid,
  output logic [79:0]               y_data
);

  localparam int WINDOW = 4 * TAPS + 2;

  // Sum the products in groups of five, whose adder tree is about as deep as
  // one multiply. Five products of at most 2**14 fit 18 bits.
  localparam int GROUP = 5;
  localparam int PARTS = (WINDOW + GROUP - 1) / GROUP;

  // window and coefficient rows
  logic signed [7:0] x [WINDOW];
  logic signed [7:0] c8 [4][WINDOW];

  always_comb begin
    for (int j = 0; j < WINDOW; j++)
      x[j] = win_data[8*j +: 8];
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j < WINDOW; j++)
        c8[o][j] = coef[8*(WINDOW*o + j) +: 8];
    end
  end

  // MIMO products
  logic               prod_valid;
  logic signed [15:0] prod [4][WINDOW];

  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else
      prod_valid <= win_valid;
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j < WINDOW; j++)
        prod[o][j] <= c8[o][j] * x[j];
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
        for (int j = GROUP * g; j < GROUP * (g + 1) && j < WINDOW; j++)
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
  logic signed [19:0] y_next [4];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      y_next[o] = '0;
      for (int g = 0; g < PARTS; g++)
        y_next[o] = y_next[o] + 20'(part[o][g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_valid <= 1'b0;
    else
      y_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++)
      y_data[20*o +: 20] <= y_next[o];
  end

endmodule
