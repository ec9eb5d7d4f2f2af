// North band transport

module rxeq_transport #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic                         clk,

  // Broadcast
  input  logic [1:0]                   bc_row,
  input  logic [8*(4*TAPS+2)-1:0]      bc_data,
  output logic [1:0]                   cup_row,
  output logic [8*(4*TAPS+2)-1:0]      cup_data,

  // Gather request
  input  logic [2:0]                   rq_slot,
  input  logic [1:0]                   rq_row,
  input  logic                         rq_on,
  output logic [7:0]                   gat_sel,
  output logic [1:0]                   gat_row,

  // Gather reduction
  input  logic [8*(32*TAPS+29)-1:0]    tile_gat_data,
  output logic [32*TAPS+28:0]          gat_in,

  // Eastward samples and reference
  input  logic                         rd_valid,
  input  logic [191:0]                 rd_data,
  input  logic [6:0]                   ref_cos,
  input  logic [6:0]                   ref_sin,
  output logic                         east_valid,
  output logic [191:0]                 east_data,
  output logic [6:0]                   east_cos,
  output logic [6:0]                   east_sin
);

  localparam int GW = 32 * TAPS + 29;

  // None of these registers is reset. Each takes its source's reset value one edge
  // after the source, and rq_on holds every gat_sel low while the engine is in reset.

  // Broadcast middle register
  always_ff @(posedge clk) begin
    cup_row <= bc_row;
    cup_data <= bc_data;
  end

  // Request middle register, slot decoded one-hot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      gat_sel[s] <= rq_on && (rq_slot == 3'(s));
    end
    gat_row <= rq_row;
  end

  // OR each half of the tiles' answers in a chain of two-input gates toward its register. The links are
  // kept, so that synthesis leaves one gate beside each tile and the band carries one copy of each half.
  (* keep *) logic [GW-1:0] chain [8];

  for (genvar t = 0; t < 8; t++) begin : g_chain
    if (t == 3 || t == 7) begin : g_end
      assign chain[t] = tile_gat_data[GW*t +: GW];
    end else begin : g_link
      assign chain[t] = chain[t+1] | tile_gat_data[GW*t +: GW];
    end
  end

  // Register each half, then join them for the engine
  logic [GW-1:0] gat_west;
  logic [GW-1:0] gat_east;

  always_ff @(posedge clk) begin
    gat_west <= chain[0];
    gat_east <= chain[4];
  end

  assign gat_in = gat_west | gat_east;

  // Eastward middle register
  always_ff @(posedge clk) begin
    east_valid <= rd_valid;
    east_data <= rd_data;
    east_cos <= ref_cos;
    east_sin <= ref_sin;
  end

endmodule
