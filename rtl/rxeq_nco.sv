// Tone NCO

module rxeq_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [19:0]       freq,
  input  logic [15:0]       frame_len,
  input  logic [19:0]       frame_step,
  output logic signed [6:0] mix_cos,
  output logic signed [6:0] mix_sin
);

  logic              started;
  logic [15:0]       frame_count;
  logic [19:0]       phase;
  logic [16:0]       frame_next;
  logic              wrap;
  logic [7:0]        index;
  logic signed [6:0] table_cos;
  logic signed [6:0] table_sin;

  // Decide the frame wrap, comparing in 17 bits so that a count of 65535 still wraps
  assign frame_next = {1'b0, frame_count} + 17'd1;
  assign wrap = (frame_len != 16'd0) && (frame_next >= {1'b0, frame_len});

  // Step the phase once per valid word after the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      frame_count <= 16'd0;
      phase <= 20'd0;
    end else if (in_valid) begin
      started <= 1'b1;
      if (started) begin
        frame_count <= wrap ? 16'd0 : frame_next[15:0];
        phase <= phase + {freq[16:0], 3'b000} + (wrap ? frame_step : 20'd0);
      end
    end
  end

  // Round the phase to the table index
  always_ff @(posedge clk) begin
    index <= phase[19:12] + {7'd0, phase[11]};
  end

  // Look up the word phasor
  rxeq_trig_rom u_rom (
    .index     (index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk) begin
    mix_cos <= table_cos;
    mix_sin <= table_sin;
  end

endmodule
