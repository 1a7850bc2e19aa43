// ============================================================================
// hrre_in_port.sv
// Input port registers and top reset register
// ============================================================================

module hrre_in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_sot,

  output logic        reset_n,
  output logic        beat_valid,
  output logic [15:0] beat_data,
  output logic        beat_sot
);

  logic beat_clk;

  // ---------------------------------------------------------------- top reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- beat valid
  // The valid takes the raw port reset. The top reset lags it by one cycle
  // and would drop the beat of the first cycle with rst_n high.
  always_ff @(posedge clk) begin
    beat_valid <= rst_n & in_valid;
  end

  // ---------------------------------------------------------------- beat data
  hrre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_sot  <= in_sot;
  end

endmodule
