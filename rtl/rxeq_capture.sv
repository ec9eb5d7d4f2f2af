// Capture buffer

module rxeq_capture #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Control
  input  logic                     cap_start,
  input  logic [1:0]               cap_source,
  input  logic                     cap_group,
  output logic                     cap_busy,
  input  logic                     cap_read,
  input  logic [9:0]               cap_rdaddr,
  output logic [31:0]              cap_rdword,

  // Delay buffer read register and reference register
  input  logic                     rd_valid,
  input  logic [191:0]             rd_data,
  input  logic [6:0]               ref_cos,
  input  logic [6:0]               ref_sin,

  // Gather input register and its request tags
  input  logic [32*TAPS+28:0]      gather_data,
  input  logic [1:0]               gather_row,
  input  logic [2:0]               gather_slot,

  // Broadcast register
  input  logic [1:0]               bc_row,
  input  logic [8*(4*TAPS+2)-1:0]  bc_data
);

  localparam int COEFS = 4 * TAPS + 2;
  localparam int GW = 32 * TAPS + 29;
  localparam int KEPT = (COEFS < 15) ? COEFS : 15;

  logic [7:0]   count;
  logic [127:0] entry;
  logic         data_clock;
  logic [1:0]   ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [63:0]  half;

  // Run for 256 edges from the start, and begin again on a new start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_busy <= 1'b0;
      count <= 8'd0;
    end else if (cap_start) begin
      cap_busy <= 1'b1;
      count <= 8'd0;
    end else if (cap_busy) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        cap_busy <= 1'b0;
      end
    end
  end

  // Format the entry from the selected source
  always_comb begin
    entry = '0;
    case (cap_source)
      2'd0: begin
        entry[95:0] = cap_group ? rd_data[191:96] : rd_data[95:0];
        entry[96] = rd_valid;
        entry[103:97] = ref_cos;
        entry[110:104] = ref_sin;
      end
      2'd1: begin
        entry[11:0] = gather_data[GW-2 -: 12];
        entry[13:12] = gather_row;
        entry[16:14] = gather_slot;
        entry[17] = gather_data[GW-1];
        entry[49:18] = gather_data[31:0];
        entry[65:50] = gather_data[32*TAPS +: 16];
      end
      default: begin
        entry[8*KEPT-1:0] = bc_data[8*KEPT-1:0];
        entry[127:126] = bc_row;
      end
    endcase
  end

  // Register the entry at the SRAM pins while a capture runs
  rxeq_icg u_data_icg (
    .clk     (clk),
    .en      (cap_busy),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ram_wdata <= entry;
  end

  // Write entry count during a capture, else read the word's half of the requested entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 2'b00;
      ram_write <= 1'b0;
      ram_addr <= 8'd0;
    end else if (cap_busy) begin
      ram_enable <= 2'b11;
      ram_write <= 1'b1;
      ram_addr <= count;
    end else if (cap_read) begin
      ram_enable <= {cap_rdaddr[1], !cap_rdaddr[1]};
      ram_write <= 1'b0;
      ram_addr <= cap_rdaddr[9:2];
    end else begin
      ram_enable <= 2'b00;
      ram_write <= 1'b0;
    end
  end

  // Entry bits 63:0 and 127:64
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rxeq_ram_cap u_ram (
      .clk        (clk),
      .enable     (ram_enable[bank]),
      .write_en   (ram_write),
      .addr       (ram_addr),
      .write_data (ram_wdata[64*bank +: 64]),
      .read_data  (ram_rdata[64*bank +: 64])
    );
  end

  // Select word CAP_RDADDR mod 4
  assign half = cap_rdaddr[1] ? ram_rdata[127:64] : ram_rdata[63:0];
  assign cap_rdword = cap_rdaddr[0] ? half[63:32] : half[31:0];

endmodule
