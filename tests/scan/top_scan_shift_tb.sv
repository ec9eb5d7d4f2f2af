// Block scan shift bench

module top_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int HCLK_CHAIN = 7;
  localparam int PERIOD = 10;

  logic              clk;
  logic              hclk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // In shift mode every flop takes its scan input, so the functional inputs stay low
  rxeq dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .hclk         (hclk),
    .hresetn      (1'b0),
    .smp_valid    (1'b0),
    .smp_data     ('0),
    .soft_valid   (),
    .soft_data    (),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_rdata    (),
    .ahb_resp     (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain lengths and output polarity from the trace
  int chains;
  int length [CHAINS];
  bit flip [CHAINS];
  int longest;
  int extra;
  int seed;
  int errors;
  int max_errors;

  task automatic read_settings();
    chains = CHAINS;
    extra = 64;
    seed = 1;
    max_errors = 8;
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (chains != CHAINS)
      $fatal(1, "scan: %0d chains traced, the block has %0d", chains, CHAINS);
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      int flip_bit;
      length[c] = 0;
      flip_bit = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("flip%0d=%%d", c), flip_bit));
      flip[c] = flip_bit != 0;
      if (length[c] < 1)
        $fatal(1, "scan: no length for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
    end
  endtask

  // Pattern bits, one per shift and chain
  int unsigned state;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  task automatic report(int chain, int shift, string text);
    errors = errors + 1;
    if (errors <= max_errors)
      $display("scan: chain %0d after %0d shifts: %s", chain, shift, text);
  endtask

  // Shift, and check each output before the next rising edges
  initial begin
    bit applied [CHAINS][];
    int total;
    int compared [CHAINS];
    int first_known [CHAINS];

    read_settings();
    state = 32'h2545F491 ^ seed;
    total = longest + extra;
    errors = 0;
    for (int c = 0; c < chains; c++) begin
      applied[c] = new[total + 1];
      compared[c] = 0;
      first_known[c] = -1;
      $display("scan: chain %0d on %s, %0d flops, expected %s at scan_out", c, c == HCLK_CHAIN ? "hclk" : "clk",
               length[c], flip[c] ? "inverted" : "true");
    end

    // Open the clock gates with both clocks low, from an unknown state
    clk = 0;
    hclk = 0;
    scan_en = 1;
    scan_in = '0;
    #(PERIOD);

    for (int shift = 0; shift <= total; shift++) begin

      // Compare what has arrived after this many shifts
      for (int c = 0; c < chains; c++) begin
        logic expected;
        expected = shift >= length[c] ? applied[c][shift - length[c] + 1] ^ flip[c] : 1'bx;
        if (first_known[c] < 0 && (scan_out[c] === 1'b0 || scan_out[c] === 1'b1))
          first_known[c] = shift;
        if (scan_out[c] !== expected)
          report(c, shift, $sformatf("scan_out is %b, expected %b", scan_out[c], expected));
        else if (shift >= length[c])
          compared[c] = compared[c] + 1;
      end
      if (shift == total)
        break;

      // Drive the next bit, then give each clock one edge, hclk 2 ns behind clk
      for (int c = 0; c < chains; c++) begin
        applied[c][shift + 1] = next_bit();
        scan_in[c] = applied[c][shift + 1];
      end
      #2 clk = 1;
      #2 hclk = 1;
      #3 clk = 0;
      #2 hclk = 0;
      #1;
      if ((shift + 1) % 1000 == 0)
        $display("scan: %0d of %0d shifts", shift + 1, total);
    end

    for (int c = 0; c < chains; c++)
      if (first_known[c] < 0)
        $display("scan: chain %0d: scan_out never took a known value", c);
      else
        $display("scan: chain %0d: first known value after %0d shifts, %0d bits matched", c, first_known[c],
                 compared[c]);
    if (errors != 0) begin
      $display("SCAN FAIL, %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
