// Equalizer tile

module rxeq_tile #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      first_slot,
  input  logic                      smp_valid,
  input  logic [23:0]               smp_data,
  input  logic [6:0]                ref_cos,
  input  logic [6:0]                ref_sin,
  input  logic [1:0]                cup_row,
  input  logic [8*(4*TAPS+2)-1:0]   cup_data,
  input  logic                      gat_sel,
  input  logic [1:0]                gat_row,
  output logic [32*TAPS+28:0]       gat_data,
  input  logic [TAPS-2:0]           west_valid,
  input  logic [32*(TAPS-1)-1:0]    west_data,
  output logic [TAPS-2:0]           east_valid,
  output logic [32*(TAPS-1)-1:0]    east_data,
  output logic                      soft_valid,
  output logic [23:0]               soft_data,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                scan_out
);

  localparam int WINDOW = 4 * TAPS + 2;

  // tile reset and strap
  logic tile_rst_n;
  logic first_slot_q;

  always_ff @(posedge clk) begin
    tile_rst_n   <= rst_n;
    first_slot_q <= first_slot;
  end

  // scan chains stitched in layout
  assign scan_out = '0;

  // sample de-rotation
  logic        d_valid;
  logic [31:0] d_data;

  rxeq_derot u_derot (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .ref_cos   (ref_cos),
    .ref_sin   (ref_sin),
    .d_valid   (d_valid),
    .d_data    (d_data)
  );

  // power terms
  logic [13:0] power;

  rxeq_power u_power (
    .clk    (clk),
    .d_data (d_data),
    .power  (power)
  );

  // neighbor chain and window
  logic                win_valid;
  logic [32*TAPS-1:0]  win_taps;
  logic [13:0]         win_power;

  rxeq_lanes #(.TAPS(TAPS)) u_lanes (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .first_slot (first_slot_q),
    .d_valid    (d_valid),
    .d_data     (d_data),
    .power      (power),
    .west_valid (west_valid),
    .west_data  (west_data),
    .east_valid (east_valid),
    .east_data  (east_data),
    .win_valid  (win_valid),
    .win_taps   (win_taps),
    .win_power  (win_power)
  );

  // coefficient copy
  logic [32*WINDOW-1:0] coef;

  rxeq_coef_copy #(.TAPS(TAPS)) u_coef_copy (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .cup_row  (cup_row),
    .cup_data (cup_data),
    .coef     (coef)
  );

  // MIMO filter
  logic        y_valid;
  logic [79:0] y_data;

  rxeq_mimo #(.TAPS(TAPS)) u_mimo (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .win_valid (win_valid),
    .win_taps  (win_taps),
    .win_power (win_power),
    .coef      (coef),
    .y_valid   (y_valid),
    .y_data    (y_data)
  );

  // slicer and errors
  logic [47:0] error;

  rxeq_slicer u_slicer (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .y_valid    (y_valid),
    .y_data     (y_data),
    .soft_valid (soft_valid),
    .soft_data  (soft_data),
    .error      (error)
  );

  // gather window
  rxeq_gather #(.TAPS(TAPS)) u_gather (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .gat_sel   (gat_sel),
    .gat_row   (gat_row),
    .win_valid (win_valid),
    .win_taps  (win_taps),
    .win_power (win_power),
    .error     (error),
    .gat_data  (gat_data)
  );

endmodule
