// Receive equalizer top

module rxeq #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Samples and soft values
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  output logic         soft_valid,
  output logic [191:0] soft_data,

  // AHB-Lite
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int WINDOW = 4 * TAPS + 2;
  localparam int GW = 32 * TAPS + 29;
  localparam int LANES = TAPS - 1;

  // Resets
  logic rstn_tile;
  logic rstn_top;

  rxeq_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rstn_tile (rstn_tile),
    .rstn_top  (rstn_top)
  );

  // AHB slave and crossing
  logic        req;
  logic [9:0]  cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        frs;
  logic        ack;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        crs;

  rxeq_ahb #(.TAPS(TAPS)) u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .req          (req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .frs          (frs),
    .ack          (ack),
    .cross_rdata  (cross_rdata),
    .cross_error  (cross_error),
    .crs          (crs)
  );

  // Compute-side registers
  logic        tone_pol;
  logic [3:0]  tone_shift;
  logic [19:0] nco_freq;
  logic        nco_freq_land;
  logic [15:0] frame_len;
  logic [19:0] frame_step;
  logic        adapt_en;
  logic [3:0]  mu;
  logic        coef_write;
  logic [1:0]  coef_row;
  logic [4:0]  coef_index;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;
  logic        cap_start;
  logic [1:0]  cap_source;
  logic        cap_group;
  logic        cap_busy;
  logic        cap_read;
  logic [9:0]  cap_rdaddr;
  logic [31:0] cap_rdword;

  rxeq_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rstn_top),
    .scan_en       (scan_en),
    .req           (req),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .frs           (frs),
    .ack           (ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .crs           (crs),
    .tone_pol      (tone_pol),
    .tone_shift    (tone_shift),
    .nco_freq      (nco_freq),
    .nco_freq_land (nco_freq_land),
    .frame_len     (frame_len),
    .frame_step    (frame_step),
    .adapt_en      (adapt_en),
    .mu            (mu),
    .coef_write    (coef_write),
    .coef_row      (coef_row),
    .coef_index    (coef_index),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .cap_start     (cap_start),
    .cap_source    (cap_source),
    .cap_group     (cap_group),
    .cap_busy      (cap_busy),
    .cap_read      (cap_read),
    .cap_rdaddr    (cap_rdaddr),
    .cap_rdword    (cap_rdword)
  );

  // Sample port
  logic         in_valid;
  logic [191:0] in_data;

  rxeq_inport u_inport (
    .clk       (clk),
    .rst_n     (rstn_top),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  // Delay-match buffer
  logic         rd_valid;
  logic [191:0] rd_data;

  rxeq_delay u_delay (
    .clk       (clk),
    .rst_n     (rstn_top),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (rd_valid),
    .out_data  (rd_data)
  );

  // Tone path
  logic [6:0] ref_cos;
  logic [6:0] ref_sin;

  rxeq_tone u_tone (
    .clk           (clk),
    .rst_n         (rstn_top),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .tone_pol      (tone_pol),
    .tone_shift    (tone_shift),
    .nco_freq      (nco_freq),
    .nco_freq_land (nco_freq_land),
    .frame_len     (frame_len),
    .frame_step    (frame_step),
    .ref_cos       (ref_cos),
    .ref_sin       (ref_sin)
  );

  // Update engine
  logic [1:0]          bc_row;
  logic [8*WINDOW-1:0] bc_data;
  logic [2:0]          rq_slot;
  logic [1:0]          rq_row;
  logic                rq_on;
  logic [GW-1:0]       gat_in;
  logic [GW-1:0]       gather_data;
  logic [1:0]          gather_row;
  logic [2:0]          gather_slot;

  rxeq_update #(.TAPS(TAPS)) u_update (
    .clk         (clk),
    .rst_n       (rstn_top),
    .scan_en     (scan_en),
    .adapt_en    (adapt_en),
    .mu          (mu),
    .coef_write  (coef_write),
    .coef_row    (coef_row),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .bc_row      (bc_row),
    .bc_data     (bc_data),
    .rq_slot     (rq_slot),
    .rq_row      (rq_row),
    .rq_on       (rq_on),
    .gat_in      (gat_in),
    .gather_data (gather_data),
    .gather_row  (gather_row),
    .gather_slot (gather_slot)
  );

  // Capture buffer
  rxeq_capture #(.TAPS(TAPS)) u_capture (
    .clk         (clk),
    .rst_n       (rstn_top),
    .scan_en     (scan_en),
    .cap_start   (cap_start),
    .cap_source  (cap_source),
    .cap_group   (cap_group),
    .cap_busy    (cap_busy),
    .cap_read    (cap_read),
    .cap_rdaddr  (cap_rdaddr),
    .cap_rdword  (cap_rdword),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .ref_cos     (ref_cos),
    .ref_sin     (ref_sin),
    .gather_data (gather_data),
    .gather_row  (gather_row),
    .gather_slot (gather_slot),
    .bc_row      (bc_row),
    .bc_data     (bc_data)
  );

  // North band transport
  logic [1:0]          cup_row;
  logic [8*WINDOW-1:0] cup_data;
  logic [7:0]          gat_sel;
  logic [1:0]          gat_row;
  logic [8*GW-1:0]     tile_gat_data;
  logic                east_valid;
  logic [191:0]        east_data;
  logic [6:0]          east_cos;
  logic [6:0]          east_sin;

  rxeq_transport #(.TAPS(TAPS)) u_transport (
    .clk           (clk),
    .bc_row        (bc_row),
    .bc_data       (bc_data),
    .cup_row       (cup_row),
    .cup_data      (cup_data),
    .rq_slot       (rq_slot),
    .rq_row        (rq_row),
    .rq_on         (rq_on),
    .gat_sel       (gat_sel),
    .gat_row       (gat_row),
    .tile_gat_data (tile_gat_data),
    .gat_in        (gat_in),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .ref_cos       (ref_cos),
    .ref_sin       (ref_sin),
    .east_valid    (east_valid),
    .east_data     (east_data),
    .east_cos      (east_cos),
    .east_sin      (east_sin)
  );

  // Tiles
  logic [LANES-1:0]    lane_valid [8];
  logic [32*LANES-1:0] lane_data [8];
  logic [3:0]          chain [9];
  logic [7:0]          tile_soft_valid;

  assign chain[0] = scan_in[3:0];

  for (genvar s = 0; s < 8; s++) begin : g_tile
    rxeq_tile u_tile (
      .clk        (clk),
      .rst_n      (rstn_tile),
      .first_slot (s == 0),
      .smp_valid  (east_valid),
      .smp_data   (east_data[24*s +: 24]),
      .ref_cos    (east_cos),
      .ref_sin    (east_sin),
      .cup_row    (cup_row),
      .cup_data   (cup_data),
      .gat_sel    (gat_sel[s]),
      .gat_row    (gat_row),
      .gat_data   (tile_gat_data[GW*s +: GW]),
      .west_valid (lane_valid[(s+7) % 8]),
      .west_data  (lane_data[(s+7) % 8]),
      .east_valid (lane_valid[s]),
      .east_data  (lane_data[s]),
      .soft_valid (tile_soft_valid[s]),
      .soft_data  (soft_data[24*s +: 24]),
      .scan_en    (scan_en),
      .scan_in    (chain[s]),
      .scan_out   (chain[s+1])
    );
  end

  // Every tile reports the same word, so tile 0 drives the port
  assign soft_valid = tile_soft_valid[0];

  // Scan ports, the top's own chains being stitched in layout
  assign scan_out = {4'd0, chain[8]};

endmodule
