// Delay-match buffer

module rxeq_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         out_valid,
  output logic [191:0] out_data
);

  // Write-to-read distance in cycles
  localparam int WRITE_TO_READ = 12;

  logic [5:0]   write_addr;
  logic [5:0]   read_addr;
  logic [191:0] read_data;
  logic [12:0]  valid_delay;

  // Address counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 6'd0;
      read_addr <= 6'(-WRITE_TO_READ);
    end else begin
      write_addr <= write_addr + 6'd1;
      read_addr <= read_addr + 6'd1;
    end
  end

  // Buffer banks
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    rxeq_ram_dly u_ram (
      .clk        (clk),
      .read_en    (1'b1),
      .read_addr  (read_addr),
      .read_data  (read_data[64*bank +: 64]),
      .write_en   (1'b1),
      .write_addr (write_addr),
      .write_data (in_data[64*bank +: 64])
    );
  end

  // Carry the valid bits beside the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[11:0], in_valid};
    end
  end

  // Read register, invalid words zeroed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_delay[12];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= valid_delay[12] ? read_data : '0;
  end

endmodule
