// Tile de-rotation

module rxeq_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [6:0]  ref_cos,
  input  logic [6:0]  ref_sin,
  output logic        d_valid,
  output logic [31:0] d_data
);

  function automatic logic signed [7:0] sat8(input logic signed [8:0] value);
    if (value > 9'sd127)
      return 8'sd127;
    if (value < -9'sd128)
      return -8'sd128;
    return value[7:0];
  endfunction

  // input registers
  logic              in_valid;
  logic signed [5:0] in_sample [4];
  logic signed [6:0] in_cos;
  logic signed [6:0] in_sin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      in_sample[i] <= smp_data[6*i +: 6];
    in_cos <= ref_cos;
    in_sin <= ref_sin;
  end

  // Form the four products of each polarization
  logic               prod_valid;
  logic signed [12:0] prod_ic [2];
  logic signed [12:0] prod_qs [2];
  logic signed [12:0] prod_qc [2];
  logic signed [12:0] prod_is [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else
      prod_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      prod_ic[pol] <= in_sample[2*pol] * in_cos;
      prod_qs[pol] <= in_sample[2*pol+1] * in_sin;
      prod_qc[pol] <= in_sample[2*pol+1] * in_cos;
      prod_is[pol] <= in_sample[2*pol] * in_sin;
    end
  end

  // Round, scale and saturate
  logic signed [13:0] sum_i [2];
  logic signed [13:0] sum_q [2];

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      sum_i[pol] = 14'(prod_ic[pol]) + 14'(prod_qs[pol]) + 14'sd16;
      sum_q[pol] = 14'(prod_qc[pol]) - 14'(prod_is[pol]) + 14'sd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= prod_valid;
  end

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      d_data[16*pol +: 8]     <= sat8(sum_i[pol][13:5]);
      d_data[16*pol + 8 +: 8] <= sat8(sum_q[pol][13:5]);
    end
  end

endmodule
