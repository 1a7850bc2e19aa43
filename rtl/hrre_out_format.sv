// ============================================================================
// hrre_out_format.sv
// Output formatter and output port registers
// ============================================================================

module hrre_out_format
  import hrre_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             result_valid,
  input  logic             result_sot,
  input  logic             result_eol,
  input  logic [OUT_W-1:0] result_data,

  output logic             out_valid,
  output logic [OUT_W-1:0] out_data,
  output logic             out_sot,
  output logic             out_eol
);

  logic             format_clk;
  logic             format_valid;
  logic [OUT_W-1:0] format_data;
  logic             format_sot;
  logic             format_eol;
  logic             port_valid;

  // ---------------------------------------------------------------- c22 formatter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= result_valid;
    end
  end

  hrre_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_data <= result_data;
    format_sot  <= result_sot;
    format_eol  <= result_eol;
  end

  // ---------------------------------------------------------------- c23 output port
  // The port register runs ungated and clears its data with the valid, so
  // that the outputs read zero in every cycle without a pixel.
  assign port_valid = reset_n & format_valid;

  always_ff @(posedge clk) begin
    out_valid <= port_valid;
    out_data  <= port_valid ? format_data : '0;
    out_sot   <= port_valid & format_sot;
    out_eol   <= port_valid & format_eol;
  end

endmodule
