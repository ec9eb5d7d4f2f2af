// Coefficient update engine

module rxeq_update #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Settings
  input  logic                     adapt_en,
  input  logic [3:0]               mu,

  // Coefficient preload and readback
  input  logic                     coef_write,
  input  logic [1:0]               coef_row,
  input  logic [4:0]               coef_index,
  input  logic [15:0]              coef_wdata,
  output logic [15:0]              coef_rdata,

  // Broadcast register
  output logic [1:0]               bc_row,
  output logic [8*(4*TAPS+2)-1:0]  bc_data,

  // Request register
  output logic [2:0]               rq_slot,
  output logic [1:0]               rq_row,
  output logic                     rq_on,

  // Gather input register and its request tags
  input  logic [32*TAPS+28:0]      gat_in,
  output logic [32*TAPS+28:0]      gather_data,
  output logic [1:0]               gather_row,
  output logic [2:0]               gather_slot
);

  localparam int COEFS = 4 * TAPS + 2;
  localparam int GW = 32 * TAPS + 29;

  // Coefficients after a compute reset, c8 = 64 on the diagonal of tap 0
  function automatic logic [15:0] reset_value(int row, int index);
    return (index == row) ? 16'd16384 : 16'd0;
  endfunction

  function automatic logic [15:0] sat16(logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [15:0]        coef [4][COEFS];
  logic [4:0]         count;
  logic [4:0]         count_next;
  logic               gather_live;
  logic signed [11:0] error;
  logic signed [19:0] product [COEFS];
  logic               product_valid;
  logic [19:0]        half;
  logic signed [19:0] biased [COEFS];
  logic signed [19:0] rounded [COEFS];
  logic               rounded_valid;
  logic [1:0]         write_row;
  logic [3:0]         preload;
  logic [3:0]         update;
  logic [15:0]        current [COEFS];
  logic [15:0]        updated [COEFS];

  // Cycle counter n, 0 at the first running edge
  assign count_next = rq_on ? count + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      rq_on <= 1'b0;
    end else begin
      count <= count_next;
      rq_on <= 1'b1;
    end
  end

  // Request slot n div 4 for row n mod 4
  assign rq_row = count[1:0];
  assign rq_slot = count[4:2];

  // Broadcast row n mod 4 as held before the edge. In reset the register holds row 0 of the reset values, so that a tile copy written from it stays at the identity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_row <= 2'd0;
      for (int j = 0; j < COEFS; j++) begin
        bc_data[8*j +: 8] <= 8'(reset_value(0, j) >> 8);
      end
    end else begin
      bc_row <= count_next[1:0];
      for (int j = 0; j < COEFS; j++) begin
        bc_data[8*j +: 8] <= coef[count_next[1:0]][j][15:8];
      end
    end
  end

  // Gather input register, tagged with the request issued at g = n - 10. The counter holds n - 1 before edge n, and the tags stay zero until the first answer arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_data <= '0;
      gather_row <= 2'd0;
      gather_slot <= 3'd0;
      gather_live <= 1'b0;
    end else begin
      gather_data <= gat_in;
      {gather_slot, gather_row} <= gather_live ? count - 5'd9 : 5'd0;
      if (count == 5'd9) begin
        gather_live <= 1'b1;
      end
    end
  end

  // Products e x_j
  assign error = gather_data[GW-2 -: 12];

  always_ff @(posedge clk) begin
    for (int j = 0; j < COEFS; j++) begin
      product[j] <= error * $signed(gather_data[8*j +: 8]);
    end
  end

  // Round with MU, ties away from zero. A negative product takes one less of bias, so that the floor shift sends its ties away from zero.
  assign half = (20'd1 << mu) >> 1;

  always_comb begin
    for (int j = 0; j < COEFS; j++) begin
      biased[j] = product[j] + $signed(half) - 20'(product[j][19] && mu != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COEFS; j++) begin
      rounded[j] <= biased[j] >>> mu;
    end
  end

  // Carry the gathered word's valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      product_valid <= gather_data[GW-1];
      rounded_valid <= product_valid;
    end
  end

  // Row written at g + 13, which the request counter shows again just before that edge
  assign write_row = count[1:0];

  // Drop updates of a preloaded row issued in the 13 edges before the preload landed
  for (genvar r = 0; r < 4; r++) begin : g_drop
    logic [3:0] hold_off;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_off <= 4'd0;
      end else if (preload[r]) begin
        hold_off <= 4'd12;
      end else if (hold_off != 4'd0) begin
        hold_off <= hold_off - 4'd1;
      end
    end

    assign preload[r] = coef_write && coef_row == 2'(r);
    assign update[r] = rounded_valid && adapt_en && write_row == 2'(r) && hold_off == 4'd0 && !preload[r];
  end

  // New values of the row being written
  always_comb begin
    for (int j = 0; j < COEFS; j++) begin
      current[j] = coef[write_row][j];
      updated[j] = sat16(21'($signed(current[j])) - 21'(rounded[j]));
    end
  end

  // Coefficient rows, each on its own gated clock
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        row_clock;
    logic [15:0] held [COEFS];

    rxeq_icg u_icg (
      .clk     (clk),
      .en      (!rst_n || preload[r] || update[r]),
      .test_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int j = 0; j < COEFS; j++) begin
        if (!rst_n) begin
          held[j] <= reset_value(r, j);
        end else if (preload[r] && coef_index == 5'(j)) begin
          held[j] <= coef_wdata;
        end else if (update[r]) begin
          held[j] <= updated[j];
        end
      end
    end

    assign coef[r] = held;
  end

  // Readback of the value held before the landing edge
  always_comb begin
    coef_rdata = '0;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < COEFS; j++) begin
        if (coef_row == 2'(r) && coef_index == 5'(j)) begin
          coef_rdata = coef[r][j];
        end
      end
    end
  end

endmodule
