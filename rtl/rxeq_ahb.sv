// AHB-Lite slave and fabric side of the crossing

module rxeq_ahb #(
  parameter int TAPS = rxeq_pkg::TAPS
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Crossing to the compute side
  output logic        req,
  output logic [9:0]  cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  output logic        frs,
  input  logic        ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        crs
);

  localparam int COEFS = 4 * TAPS + 2;

  logic       hresetn_seen;
  logic       fabric_reset;
  logic       ack_seen;
  logic       crs_seen;
  logic       accept;
  logic [9:0] word;
  logic       is_status;
  logic       is_coef;
  logic       is_writable;
  logic       is_readable;
  logic       refuse;
  logic       handshake;
  logic       waiting;

  // Fabric reset, asserted two edges after hresetn falls and released with it
  rxeq_sync u_hresetn_sync (
    .clk   (hclk),
    .clr_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_seen)
  );

  assign fabric_reset = !hresetn && !hresetn_seen;

  always_ff @(posedge hclk) begin
    frs <= fabric_reset;
  end

  // Synchronize ack and the compute reset state
  rxeq_sync u_ack_sync (
    .clk   (hclk),
    .clr_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  rxeq_sync u_crs_sync (
    .clk   (hclk),
    .clr_n (1'b1),
    .d     (crs),
    .q     (crs_seen)
  );

  // Decode the address phase
  assign accept = ahb_sel && ahb_trans[1] && ahb_ready;
  assign word = ahb_addr[11:2];
  assign is_status = word == 10'h006;
  assign is_coef = word[9:7] == 3'b010 && word[4:0] < 5'(COEFS);

  always_comb begin
    case (word)
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h008, 10'h00a: is_writable = 1'b1;
      default: is_writable = is_coef;
    endcase
  end

  assign is_readable = is_writable || is_status || word == 10'h009 || word == 10'h00b;

  assign refuse = ahb_size != 3'b010
               || ahb_addr[1:0] != 2'b00
               || !is_readable
               || (ahb_write && !is_writable)
               || (!is_status && crs_seen);

  assign handshake = accept && !refuse && !is_status;

  // Data phase of a handshake transfer, before its response starts
  assign waiting = !ahb_readyout && !ahb_resp;

  // Response and handshake. A handshake transfer waits with ahb_readyout and ahb_resp both low. An ERROR holds ahb_resp high for one cycle with ahb_readyout low and one with it high.
  // req rises only at an edge where hresetn is high, since a master in reset need not hold its write data. The
  // req register is the only one that samples hresetn for this: the write data taken at the same edge is used
  // only once req has risen, and the data is taken no more once it has.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      req <= 1'b0;
    end else if (accept) begin
      ahb_readyout <= !refuse && is_status;
      ahb_resp <= refuse;
      if (!refuse && is_status) begin
        ahb_rdata <= {31'd0, crs_seen};
      end
    end else if (!ahb_readyout && ahb_resp) begin
      ahb_readyout <= 1'b1;
    end else if (ahb_readyout) begin
      ahb_resp <= 1'b0;
    end else if (crs_seen) begin
      ahb_resp <= 1'b1;
      req <= 1'b0;
    end else if (req && ack_seen) begin
      req <= 1'b0;
      ahb_readyout <= !cross_error;
      ahb_resp <= cross_error;
      if (!cross_write) begin
        ahb_rdata <= cross_rdata;
      end
    end else if (!req && !ack_seen && hresetn) begin
      req <= 1'b1;
    end
  end

  // Held transfer, cleared by no reset so that a landing access always sees a whole one
  always_ff @(posedge hclk) begin
    if (handshake) begin
      cross_addr <= word;
      cross_write <= ahb_write;
    end
  end

  // Take the write data until req rises, as the master holds it through the wait states
  always_ff @(posedge hclk) begin
    if (waiting && !req && cross_write) begin
      cross_wdata <= ahb_wdata;
    end
  end

endmodule
