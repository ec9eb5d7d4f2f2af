// Tone filter component

module rxeq_tone_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update,
  input  logic [3:0]         shift,
  input  logic signed [16:0] sample,
  output logic signed [24:0] state
);

  logic signed [24:0] target;
  logic signed [25:0] error;
  logic signed [25:0] step;

  assign target = {sample, 8'd0};
  assign error = target - state;
  assign step = error >>> shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (update) begin
      state <= state + step[24:0];
    end
  end

endmodule
