// Tile netlist reset from an unknown state

module tile_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 10;
  localparam int KNOWN_AFTER = 2;

  logic clk;
  logic rst_n;

  // Inputs at the values the top holds in reset, with the reference of a cleared filter
  rxeq_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .first_slot (1'b1),
    .smp_valid  (1'b0),
    .smp_data   ('0),
    .ref_cos    (-7'sd11),
    .ref_sin    (7'sd62),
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
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  int errors;
  int edges;
  int checks;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= 10)
      $display("%8.1f ns  reset: %s", $realtime, text);
  endtask

  always @(posedge clk)
    edges = edges + 1;

  always @(negedge rst_n)
    edges = 0;

  // Read the outputs through the instance, whatever their widths
  always @(negedge clk) begin
    if (edges >= KNOWN_AFTER) begin
      checks = checks + 1;
      if ($isunknown(dut.soft_valid) || $isunknown(dut.soft_data))
        report($sformatf("soft_valid %b, soft_data %h after edge %0d", dut.soft_valid, dut.soft_data, edges));
      if ($isunknown(dut.gat_data))
        report($sformatf("gat_data %h after edge %0d", dut.gat_data, edges));
      if ($isunknown(dut.east_valid))
        report($sformatf("east_valid %b after edge %0d", dut.east_valid, edges));
      if ($isunknown(dut.scan_out))
        report($sformatf("scan_out %b after edge %0d", dut.scan_out, edges));
    end
  end

  initial begin
    clk = 0;
    forever begin
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 2) clk = 0;
    end
  end

  initial begin
    errors = 0;
    edges = 0;
    checks = 0;
    rst_n = 1'bx;
    $display("reset: tile netlist, outputs checked from edge %0d after rst_n falls", KNOWN_AFTER);

    // Hold the reset as long as the top does, then run idle
    #1 rst_n = 0;
    repeat (14)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    $display("%8.1f ns  reset: released after %0d checks", $realtime, checks);
    repeat (40)
      @(posedge clk);

    $display("reset: %0d cycles checked", checks);
    if (errors != 0) begin
      $display("RESET FAIL, %0d unknown outputs", errors);
      $error("unknown tile outputs after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
