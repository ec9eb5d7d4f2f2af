// Compute reset pipeline

module rxeq_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rstn_tile,
  output logic rstn_top
);

  logic released;

  // Release rst_n into clk
  rxeq_sync u_sync (
    .clk   (clk),
    .clr_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Stage the release for the tiles, then for the top
  always_ff @(posedge clk) begin
    rstn_tile <= released;
    rstn_top <= rstn_tile;
  end

endmodule
