// Tone slot products and word sum

module rxeq_tone_slots (
  input  logic               clk,
  input  logic [191:0]       in_data,
  input  logic               tone_pol,
  input  logic signed [6:0]  slot_cos [1:7],
  input  logic signed [6:0]  slot_sin [1:7],
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im
);

  logic signed [12:0] product_re [8];
  logic signed [12:0] product_im [8];
  logic signed [14:0] half_re [2];
  logic signed [14:0] half_im [2];

  // Slot products against the slot phasors
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic signed [5:0] sample_i;
    logic signed [5:0] sample_q;
    logic signed [6:0] phasor_cos;
    logic signed [6:0] phasor_sin;

    assign sample_i = tone_pol ? in_data[24*s+12 +: 6] : in_data[24*s +: 6];
    assign sample_q = tone_pol ? in_data[24*s+18 +: 6] : in_data[24*s+6 +: 6];

    if (s == 0) begin : g_fixed
      assign phasor_cos = 7'sd63;
      assign phasor_sin = 7'sd0;
    end else begin : g_rotate
      assign phasor_cos = slot_cos[s];
      assign phasor_sin = slot_sin[s];
    end

    always_ff @(posedge clk) begin
      product_re[s] <= sample_i * phasor_cos + sample_q * phasor_sin;
      product_im[s] <= sample_q * phasor_cos - sample_i * phasor_sin;
    end
  end

  // Sum each half of the word
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      half_re[h] <= 15'(product_re[4*h]) + 15'(product_re[4*h+1]) + 15'(product_re[4*h+2]) + 15'(product_re[4*h+3]);
      half_im[h] <= 15'(product_im[4*h]) + 15'(product_im[4*h+1]) + 15'(product_im[4*h+2]) + 15'(product_im[4*h+3]);
    end
  end

  // Sum the word
  always_ff @(posedge clk) begin
    sum_re <= 16'(half_re[0]) + 16'(half_re[1]);
    sum_im <= 16'(half_im[0]) + 16'(half_im[1]);
  end

endmodule
