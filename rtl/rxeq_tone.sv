// Tone path

module rxeq_tone (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [191:0]      in_data,
  input  logic              tone_pol,
  input  logic [3:0]        tone_shift,
  input  logic [19:0]       nco_freq,
  input  logic              nco_freq_land,
  input  logic [15:0]       frame_len,
  input  logic [19:0]       frame_step,
  output logic signed [6:0] ref_cos,
  output logic signed [6:0] ref_sin
);

  logic [19:0]        freq;
  logic signed [6:0]  slot_cos [1:7];
  logic signed [6:0]  slot_sin [1:7];
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [6:0]  mix_cos;
  logic signed [6:0]  mix_sin;
  logic [7:3]         valid_delay;
  logic signed [22:0] re_cos;
  logic signed [22:0] im_sin;
  logic signed [22:0] im_cos;
  logic signed [22:0] re_sin;
  logic signed [22:0] mix_re;
  logic signed [22:0] mix_im;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic signed [24:0] filter_re;
  logic signed [24:0] filter_im;
  logic [7:0]         angle_index;
  logic signed [6:0]  table_cos;
  logic signed [6:0]  table_sin;

  // Slot phasors
  rxeq_tone_phasor u_phasor (
    .clk           (clk),
    .rst_n         (rst_n),
    .nco_freq      (nco_freq),
    .nco_freq_land (nco_freq_land),
    .freq          (freq),
    .slot_cos      (slot_cos),
    .slot_sin      (slot_sin)
  );

  // Slot products and word sum
  rxeq_tone_slots u_slots (
    .clk      (clk),
    .in_data  (in_data),
    .tone_pol (tone_pol),
    .slot_cos (slot_cos),
    .slot_sin (slot_sin),
    .sum_re   (sum_re),
    .sum_im   (sum_im)
  );

  // Word phase
  rxeq_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .freq       (freq),
    .frame_len  (frame_len),
    .frame_step (frame_step),
    .mix_cos    (mix_cos),
    .mix_sin    (mix_sin)
  );

  // Carry the word valid to the filter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[6:3], in_valid};
    end
  end

  // Word mix products
  always_ff @(posedge clk) begin
    re_cos <= sum_re * mix_cos;
    im_sin <= sum_im * mix_sin;
    im_cos <= sum_im * mix_cos;
    re_sin <= sum_re * mix_sin;
  end

  // Scale the mixed word
  assign mix_re = re_cos + im_sin;
  assign mix_im = im_cos - re_sin;

  always_ff @(posedge clk) begin
    scaled_re <= mix_re[22:6];
    scaled_im <= mix_im[22:6];
  end

  // Tone filter
  rxeq_tone_filter u_filter_re (
    .clk    (clk),
    .rst_n  (rst_n),
    .update (valid_delay[7]),
    .shift  (tone_shift),
    .sample (scaled_re),
    .state  (filter_re)
  );

  rxeq_tone_filter u_filter_im (
    .clk    (clk),
    .rst_n  (rst_n),
    .update (valid_delay[7]),
    .shift  (tone_shift),
    .sample (scaled_im),
    .state  (filter_im)
  );

  // Vector the filtered tone. The stages from here to the reference register carry
  // no reset: they flush from the cleared filter within eight edges, well inside the
  // shortest rst_n pulse, and then hold C[71], S[71] until the first valid word.
  rxeq_cordic u_cordic (
    .clk         (clk),
    .in_x        (filter_re[24:8]),
    .in_y        (filter_im[24:8]),
    .angle_index (angle_index)
  );

  // Reference register
  rxeq_trig_rom u_rom (
    .index     (angle_index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk) begin
    ref_cos <= table_cos;
    ref_sin <= table_sin;
  end

endmodule
