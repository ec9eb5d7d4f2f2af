// Two-flop synchronizer

module rxeq_sync (
  input  logic clk,
  input  logic clr_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
