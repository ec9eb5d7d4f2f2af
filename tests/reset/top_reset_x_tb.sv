// Block netlist reset from an unknown state

module top_reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 889;
  localparam int HCLK_PERIOD = 2500;
  localparam int KNOWN_AFTER = 3;

  localparam logic [11:0] A_STATUS = 12'h018;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  wire          ahb_ready;
  wire          ahb_readyout;
  wire  [31:0]  ahb_rdata;
  wire          ahb_resp;
  wire          soft_valid;
  wire  [191:0] soft_data;
  wire  [7:0]   scan_out;

  // An unknown HREADYOUT is fed back as ready, so that the bench puts no X on the slave's own input
  assign ahb_ready = ahb_readyout !== 1'b0;

  // Functional inputs at their reset values
  rxeq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (1'b0),
    .smp_data     ('0),
    .soft_valid   (soft_valid),
    .soft_data    (soft_data),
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
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= 10)
      $display("%8.1f ns  reset: %s", $realtime / 1000.0, text);
  endtask

  // Clocks, both low at the start
  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD / 2) clk = 1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 0;
    end
  end

  initial begin
    hclk = 0;
    #300;
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1;
      #(HCLK_PERIOD / 2) hclk = 0;
    end
  end

  // Count edges from each reset's assertion
  int clk_edges;
  int hclk_edges;

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  always @(posedge hclk)
    hclk_edges = hclk_edges + 1;

  always @(negedge rst_n)
    clk_edges = 0;

  always @(negedge hresetn)
    hclk_edges = 0;

  // Check the compute outputs between clk edges once the compute reset has acted
  bit compute_armed;
  bit fabric_armed;
  int compute_checks;
  int fabric_checks;

  always @(negedge clk) begin
    if (!compute_armed && rst_n === 1'b0 && clk_edges >= KNOWN_AFTER)
      compute_armed = 1;
    if (compute_armed) begin
      compute_checks = compute_checks + 1;
      if ($isunknown(soft_valid))
        report($sformatf("soft_valid is %b after clk edge %0d", soft_valid, clk_edges));
      if ($isunknown(soft_data))
        report($sformatf("soft_data has unknown bits %h after clk edge %0d", soft_data, clk_edges));
      if (soft_valid === 1'b0 && soft_data !== '0)
        report($sformatf("soft_data is %h while soft_valid is low", soft_data));
    end
  end

  // Check the bus outputs between hclk edges once the fabric reset has acted
  always @(negedge hclk) begin
    if (!fabric_armed && hresetn === 1'b0 && hclk_edges >= KNOWN_AFTER)
      fabric_armed = 1;
    if (fabric_armed) begin
      fabric_checks = fabric_checks + 1;
      if ($isunknown(ahb_readyout) || $isunknown(ahb_resp))
        report($sformatf("ahb_readyout %b, ahb_resp %b after hclk edge %0d", ahb_readyout, ahb_resp, hclk_edges));
    end
  end

  // One read at a time, waiting out its data phase
  localparam int WAIT_LIMIT = 16;

  task automatic read(logic [11:0] addr, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #1;
    ahb_sel = 1;
    ahb_addr = addr;
    ahb_trans = 2'b10;
    ahb_write = 0;
    @(posedge hclk);
    #1;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      waits = waits + 1;
    end while (ahb_readyout !== 1'b1 && waits < WAIT_LIMIT);
    rdata = ahb_rdata;
    if (ahb_readyout !== 1'b1) begin
      report($sformatf("read of %h still waits after %0d hclk cycles, ahb_readyout %b", addr, waits,
                       ahb_readyout));
      rdata = 'x;
      return;
    end
    if (ahb_resp !== 1'b0)
      report($sformatf("read of %h answered with ahb_resp %b", addr, ahb_resp));
    else if ($isunknown(rdata))
      report($sformatf("read of %h returned %h", addr, rdata));
  endtask

  initial begin
    logic [31:0] data;
    int          polls;

    errors = 0;
    clk_edges = 0;
    hclk_edges = 0;
    compute_armed = 0;
    fabric_armed = 0;
    compute_checks = 0;
    fabric_checks = 0;
    rst_n = 1'bx;
    hresetn = 1'bx;
    ahb_sel = 0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
    $display("reset: block netlist, outputs checked from edge %0d after each reset falls", KNOWN_AFTER);

    // Assert both resets from an unknown state
    #100;
    rst_n = 0;
    hresetn = 0;
    $display("reset: both resets asserted");
    repeat (20)
      @(posedge clk);

    // Release the fabric reset after an hclk edge, the compute reset between clk edges
    @(posedge hclk);
    #10;
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    $display("%8.1f ns  reset: both released, %0d compute and %0d bus checks so far", $realtime / 1000.0,
             compute_checks, fabric_checks);

    // Wait until the fabric side sees the compute side running
    polls = 0;
    do begin
      read(A_STATUS, data);
      polls = polls + 1;
    end while (data !== 32'd0 && polls < 20 && errors == 0);
    if (data !== 32'd0)
      report($sformatf("STATUS still reads %h", data));
    $display("%8.1f ns  reset: STATUS reads %h after %0d reads", $realtime / 1000.0, data, polls);

    // Idle, then the compute reset alone
    repeat (100)
      @(posedge clk);
    #200;
    rst_n = 0;
    repeat (14)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (40)
      @(posedge clk);
    read(A_STATUS, data);

    // Only note scan_out, since chain 7 ends in the crossing's address register, which has no reset
    $display("reset: scan_out is %b", scan_out);

    $display("reset: %0d compute and %0d bus cycles checked", compute_checks, fabric_checks);
    if (errors != 0) begin
      $display("RESET FAIL, %0d unknown outputs", errors);
      $error("unknown block outputs after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
