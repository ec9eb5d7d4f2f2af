// Tile gather window

module rxeq_gather #(
  parameter int TAPS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      gat_sel,
  input  logic [1:0]                gat_row,
  input  logic                      win_valid,
  input  logic [32*TAPS-1:0]        win_taps,
  input  logic [13:0]               win_power,
  input  logic [47:0]               error,
  output logic [32*TAPS+28:0]       gat_data
);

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
  logic               held_valid;
  logic [32*TAPS-1:0] held_taps;
  logic [13:0]        held_power;

  always_ff @(posedge clk) begin
    if (req_sel[0] && req_row[0] == 2'd0) begin
      held_valid <= win_valid;
      held_taps  <= win_taps;
      held_power <= win_power;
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
  logic               answer_valid;
  logic [11:0]        answer_error;
  logic [13:0]        answer_power;
  logic [32*TAPS-1:0] answer_taps;

  always_ff @(posedge clk) begin
    if (!rst_n || !req_sel[5]) begin
      answer_valid <= 1'b0;
      answer_error <= '0;
      answer_power <= '0;
      answer_taps  <= '0;
    end else begin
      answer_valid <= held_valid;
      answer_error <= held_error[req_row[5]];
      answer_power <= held_power;
      answer_taps  <= held_taps;
    end
  end

  // Tie the sign bits of the power terms low
  assign gat_data = {answer_valid, answer_error, 1'b0, answer_power[13:7], 1'b0, answer_power[6:0], answer_taps};

endmodule
