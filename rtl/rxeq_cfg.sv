// Compute-side registers and crossing

module rxeq_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Crossing from the fabric side
  input  logic        req,
  input  logic [9:0]  cross_addr,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  input  logic        frs,
  output logic        ack,
  output logic [31:0] cross_rdata,
  output logic        cross_error,
  output logic        crs,

  // Data path settings
  output logic        tone_pol,
  output logic [3:0]  tone_shift,
  output logic [19:0] nco_freq,
  output logic        nco_freq_land,
  output logic [15:0] frame_len,
  output logic [19:0] frame_step,

  // Update engine
  output logic        adapt_en,
  output logic [3:0]  mu,
  output logic        coef_write,
  output logic [1:0]  coef_row,
  output logic [4:0]  coef_index,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata,

  // Capture buffer
  output logic        cap_start,
  output logic [1:0]  cap_source,
  output logic        cap_group,
  input  logic        cap_busy,
  output logic        cap_read,
  output logic [9:0]  cap_rdaddr,
  input  logic [31:0] cap_rdword
);

  // Word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] MU = 10'h001;
  localparam logic [9:0] TONE_SHIFT = 10'h002;
  localparam logic [9:0] NCO_FREQ = 10'h003;
  localparam logic [9:0] FRAME_LEN = 10'h004;
  localparam logic [9:0] FRAME_STEP = 10'h005;
  localparam logic [9:0] CAP_CTRL = 10'h008;
  localparam logic [9:0] CAP_STATUS = 10'h009;
  localparam logic [9:0] CAP_RDADDR = 10'h00a;
  localparam logic [9:0] CAP_RDDATA = 10'h00b;

  logic        req_seen;
  logic        fabric_reset;
  logic        armed;
  logic [1:0]  read_delay;
  logic        land;
  logic        land_write;
  logic        land_read;
  logic        is_coef;
  logic        rddata_read;
  logic        rdaddr_step;
  logic [31:0] read_value;
  logic        ctrl_clock;
  logic        mu_clock;
  logic        shift_clock;
  logic        freq_clock;
  logic        length_clock;
  logic        step_clock;
  logic        capture_clock;
  logic        rdaddr_clock;

  // Synchronize req and the fabric reset state
  rxeq_sync u_req_sync (
    .clk   (clk),
    .clr_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  rxeq_sync u_frs_sync (
    .clk   (clk),
    .clr_n (1'b1),
    .d     (frs),
    .q     (fabric_reset)
  );

  // Compute reset state for the fabric side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crs <= 1'b1;
    end else begin
      crs <= 1'b0;
    end
  end

  // Serve nothing until req has been seen low after either reset, so that a cut transfer is never replayed
  always_ff @(posedge clk) begin
    if (!rst_n || fabric_reset) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  // Land the access at c1 + 2, the edge after the synchronized req rises
  assign land = armed && req_seen && !ack && read_delay == 2'b00 && !fabric_reset;
  assign land_write = land && cross_write;
  assign land_read = land && !cross_write;
  assign is_coef = cross_addr[9:7] == 3'b010;
  assign rddata_read = land_read && cross_addr == CAP_RDDATA;

  // Hold ack back two edges while the capture SRAM is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], rddata_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fabric_reset) begin
      ack <= 1'b0;
    end else if ((land && !rddata_read) || read_delay[1]) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // Refuse a buffer read while a capture runs
  always_ff @(posedge clk) begin
    if (land) begin
      cross_error <= rddata_read && cap_busy;
    end
  end

  // Read data, held until the next access
  always_comb begin
    read_value = '0;
    if (is_coef) begin
      read_value = {{16{coef_rdata[15]}}, coef_rdata};
    end
    case (cross_addr)
      CTRL: read_value[1:0] = {tone_pol, adapt_en};
      MU: read_value[3:0] = mu;
      TONE_SHIFT: read_value[3:0] = tone_shift;
      NCO_FREQ: read_value[19:0] = nco_freq;
      FRAME_LEN: read_value[15:0] = frame_len;
      FRAME_STEP: read_value[19:0] = frame_step;
      CAP_CTRL: read_value[2:0] = {cap_group, cap_source};
      CAP_STATUS: read_value[0] = cap_busy;
      CAP_RDADDR: read_value[9:0] = cap_rdaddr;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (land_read && !rddata_read) begin
      cross_rdata <= read_value;
    end else if (read_delay[1]) begin
      cross_rdata <= cap_rdword;
    end
  end

  // Settings, each on its own gated clock
  rxeq_icg u_ctrl_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == CTRL)),
    .test_en (scan_en),
    .gclk    (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
      tone_pol <= 1'b0;
    end else begin
      adapt_en <= cross_wdata[0];
      tone_pol <= cross_wdata[1];
    end
  end

  rxeq_icg u_mu_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == MU)),
    .test_en (scan_en),
    .gclk    (mu_clock)
  );

  always_ff @(posedge mu_clock) begin
    if (!rst_n) begin
      mu <= 4'd10;
    end else begin
      mu <= cross_wdata[3:0];
    end
  end

  rxeq_icg u_shift_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == TONE_SHIFT)),
    .test_en (scan_en),
    .gclk    (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (!rst_n) begin
      tone_shift <= 4'd4;
    end else begin
      tone_shift <= cross_wdata[3:0];
    end
  end

  rxeq_icg u_freq_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == NCO_FREQ)),
    .test_en (scan_en),
    .gclk    (freq_clock)
  );

  always_ff @(posedge freq_clock) begin
    if (!rst_n) begin
      nco_freq <= 20'd0;
    end else begin
      nco_freq <= cross_wdata[19:0];
    end
  end

  rxeq_icg u_length_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == FRAME_LEN)),
    .test_en (scan_en),
    .gclk    (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (!rst_n) begin
      frame_len <= 16'd0;
    end else begin
      frame_len <= cross_wdata[15:0];
    end
  end

  rxeq_icg u_step_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == FRAME_STEP)),
    .test_en (scan_en),
    .gclk    (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      frame_step <= 20'd0;
    end else begin
      frame_step <= cross_wdata[19:0];
    end
  end

  rxeq_icg u_capture_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == CAP_CTRL)),
    .test_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      cap_source <= 2'd0;
      cap_group <= 1'b0;
    end else begin
      cap_source <= cross_wdata[1:0];
      cap_group <= cross_wdata[2];
    end
  end

  // Buffer read address, written or stepped by each buffer read that is served
  assign rdaddr_step = read_delay[1] && !cross_error;

  rxeq_icg u_rdaddr_icg (
    .clk     (clk),
    .en      (!rst_n || (land_write && cross_addr == CAP_RDADDR) || rdaddr_step),
    .test_en (scan_en),
    .gclk    (rdaddr_clock)
  );

  always_ff @(posedge rdaddr_clock) begin
    if (!rst_n) begin
      cap_rdaddr <= 10'd0;
    end else if (rdaddr_step) begin
      cap_rdaddr <= cap_rdaddr + 10'd1;
    end else begin
      cap_rdaddr <= cross_wdata[9:0];
    end
  end

  // Frequency landing flag for the tone path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_freq_land <= 1'b0;
    end else begin
      nco_freq_land <= land_write && cross_addr == NCO_FREQ;
    end
  end

  // Strobes to the update engine and the capture buffer at the landing edge
  assign coef_write = land_write && is_coef;
  assign coef_row = cross_addr[6:5];
  assign coef_index = cross_addr[4:0];
  assign coef_wdata = cross_wdata[15:0];
  assign cap_start = land_write && cross_addr == CAP_CTRL && cross_wdata[8];
  assign cap_read = rddata_read && !cap_busy;

endmodule
