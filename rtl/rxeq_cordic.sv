// Tone vectoring CORDIC

module rxeq_cordic (
  input  logic               clk,
  input  logic signed [16:0] in_x,
  input  logic signed [16:0] in_y,
  output logic [7:0]         angle_index
);

  localparam logic [15:0] ATAN [10] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
    16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  logic signed [19:0] x_stage [6];
  logic signed [19:0] y_stage [6];
  logic [15:0]        a_stage [6];

  // Pre-rotate into the right half plane
  always_ff @(posedge clk) begin
    if (in_x < 0) begin
      x_stage[0] <= -20'(in_x);
      y_stage[0] <= -20'(in_y);
      a_stage[0] <= 16'd32768;
    end else begin
      x_stage[0] <= 20'(in_x);
      y_stage[0] <= 20'(in_y);
      a_stage[0] <= 16'd0;
    end
  end

  // Two iterations a stage
  for (genvar st = 0; st < 5; st++) begin : g_stage
    localparam int FIRST = 2 * st;
    localparam int SECOND = 2 * st + 1;

    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic [15:0]        a_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [15:0]        a_next;

    always_comb begin
      if (y_stage[st] >= 0) begin
        x_mid = x_stage[st] + (y_stage[st] >>> FIRST);
        y_mid = y_stage[st] - (x_stage[st] >>> FIRST);
        a_mid = a_stage[st] + ATAN[FIRST];
      end else begin
        x_mid = x_stage[st] - (y_stage[st] >>> FIRST);
        y_mid = y_stage[st] + (x_stage[st] >>> FIRST);
        a_mid = a_stage[st] - ATAN[FIRST];
      end
    end

    always_comb begin
      if (y_mid >= 0) begin
        x_next = x_mid + (y_mid >>> SECOND);
        y_next = y_mid - (x_mid >>> SECOND);
        a_next = a_mid + ATAN[SECOND];
      end else begin
        x_next = x_mid - (y_mid >>> SECOND);
        y_next = y_mid + (x_mid >>> SECOND);
        a_next = a_mid - ATAN[SECOND];
      end
    end

    always_ff @(posedge clk) begin
      x_stage[st+1] <= x_next;
      y_stage[st+1] <= y_next;
      a_stage[st+1] <= a_next;
    end
  end

  // Round the angle to the table index
  always_ff @(posedge clk) begin
    angle_index <= a_stage[5][15:8] + {7'd0, a_stage[5][7]};
  end

endmodule
