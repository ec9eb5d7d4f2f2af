// Tile coefficient copy

module rxeq_coef_copy #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                cup_row,
  input  logic [8*(4*TAPS+2)-1:0]   cup_data,
  output logic [32*(4*TAPS+2)-1:0]  coef
);

  localparam int WINDOW = 4 * TAPS + 2;

  // broadcast input registers
  logic [1:0]          row_in;
  logic [8*WINDOW-1:0] data_in;

  always_ff @(posedge clk) begin
    row_in  <= cup_row;
    data_in <= cup_data;
  end

  // Ignore the broadcast pipeline for the first three running edges, since it
  // still holds what the top registered in reset.
  logic [2:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n)
      live <= '0;
    else
      live <= {live[1:0], 1'b1};
  end

  // Write one row per cycle
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic                gclk;
    logic [8*WINDOW-1:0] identity;
    logic [8*WINDOW-1:0] row_coef;

    always_comb begin
      identity = '0;
      identity[8*r +: 8] = 8'd64;
    end

    rxeq_icg u_icg (
      .clk     (clk),
      .en      (!rst_n || (live[2] && row_in == 2'(r))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n)
        row_coef <= identity;
      else
        row_coef <= data_in;
    end

    assign coef[8*WINDOW*r +: 8*WINDOW] = row_coef;
  end

endmodule
