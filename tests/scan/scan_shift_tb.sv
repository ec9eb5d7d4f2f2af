// Tile scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int PERIOD = 10;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // In shift mode every flop takes its scan input, so the functional inputs stay low
  rxeq_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .first_slot (1'b0),
    .smp_valid  (1'b0),
    .smp_data   ('0),
    .ref_cos    ('0),
    .ref_sin    ('0),
    .cup_row    ('0),
    .cup_data   ('0),
    .gat_sel    (1'b0),
    .gat_row    ('0),
    .gat_data   (),
    .west_valid ('0),
    .west_data  ('0),
    .east_valid (),
    .east_data  (),
    .soft_valid (),
    .soft_data  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
    if (chains < 1 || chains > CHAINS)
      $fatal(1, "scan: %0d chains, the tile has %0d", chains, CHAINS);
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

  // Shift, and check each output just before the next rising edge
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
      $display("scan: chain %0d, %0d flops, expected %s at scan_out", c, length[c],
               flip[c] ? "inverted" : "true");
    end

    // Open the clock gates with the clock low, from an unknown state
    clk = 0;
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

      // Drive the next bit and shift
      for (int c = 0; c < chains; c++) begin
        applied[c][shift + 1] = next_bit();
        scan_in[c] = applied[c][shift + 1];
      end
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 2) clk = 0;
      if ((shift + 1) % 200 == 0)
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
