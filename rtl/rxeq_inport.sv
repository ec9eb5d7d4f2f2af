// Sample port and westward transport

module rxeq_inport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  output logic         in_valid,
  output logic [191:0] in_data
);

  logic         port_valid;
  logic [191:0] port_data;
  logic         middle_valid;
  logic [191:0] middle_data;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
  end

  // Middle of the north band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= port_data;
  end

  // West region input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= middle_data;
  end

endmodule
