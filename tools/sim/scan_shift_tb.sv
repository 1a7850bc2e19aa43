// ============================================================================
// scan_shift_tb.sv
// Scan shift of a netlist from a pattern file
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime HALF = 2.5ns;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open. With scan_en high every flop takes SI, so
  // nothing they drive reaches a chain.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF clk = ~clk;

  // ---------------------------------------------------------------- shift
  // Each vector is driven after a falling edge and scan_out is read just
  // before the next rising edge, so a chain of N flops answers N vectors later.
  string patterns_path;
  string response_path;
  int    patterns;
  int    response;
  int    cycles;
  logic [CHAINS-1:0] vector;

  initial begin
    if (!$value$plusargs("patterns=%s", patterns_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan shift needs +patterns= and +response=");
    end
    patterns = $fopen(patterns_path, "r");
    response = $fopen(response_path, "w");
    if (patterns == 0 || response == 0) begin
      $fatal(1, "cannot open %s or %s", patterns_path, response_path);
    end

    cycles = 0;
    while ($fscanf(patterns, "%b\n", vector) == 1) begin
      @(negedge clk);
      scan_in = vector;
      #(HALF - 0.5ns);
      $fdisplay(response, "%b", scan_out);
      cycles++;
    end

    $fclose(patterns);
    $fclose(response);
    $display("scan shift: %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
