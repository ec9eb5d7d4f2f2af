// Tile gather window

module rxeq_gather #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      gat_sel,
  input  logic [1:0]                gat_row,
  input  logic                      win_valid,
  input  logic [8*(4*TAPS+2)-1:0]   win_data,
  input  logic [47:0]               error,
  output logic [32*TAPS+28:0]       gat_data
);

  localparam int WINDOW = 4 * TAPS + 2;

  // Carry each request from the input register (g + 2) to g + 7
  logic       req_sel [6];
  logic [1:0] req_row [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++)
        req_sel[i] <= 1'b0;
    end else begin
      req_sel[0] <= gat_sel;
      for (int i = 1; i < 6; i++)
        req_sel[i] <= req_sel[i-1];
    end
  end

  always_ff @(posedge clk) begin
    req_row[0] <= gat_row;
    for (int i = 1; i < 6; i++)
      req_row[i] <= req_row[i-1];
  end

  // Capture the window on the first request of a group (g + 3). One copy is
  // enough because the engine asks the seven other slots before this one again.
  logic                held_valid;
  logic [8*WINDOW-1:0] held_x;

  always_ff @(posedge clk) begin
    if (req_sel[0] && req_row[0] == 2'd0) begin
      held_valid <= win_valid;
      held_x     <= win_data;
    end
  end

  // Capture the same word's errors four edges later (g + 7)
  logic [11:0] held_error [4];

  always_ff @(posedge clk) begin
    if (req_sel[4] && req_row[4] == 2'd0) begin
      for (int o = 0; o < 4; o++)
        held_error[o] <= error[12*o +: 12];
    end
  end

  // Answer each request of the group (g + 8)
  always_ff @(posedge clk) begin
    if (!rst_n)
      gat_data <= '0;
    else if (req_sel[5])
      gat_data <= {held_valid, held_error[req_row[5]], held_x};
    else
      gat_data <= '0;
  end

endmodule
