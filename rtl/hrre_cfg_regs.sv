// ============================================================================
// hrre_cfg_regs.sv
// Shadow and next copies of weights and assignment
// ============================================================================

module hrre_cfg_regs
  import hrre_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                weight_write,
  input  logic                                assign_write,
  input  logic [3:0]                          write_item,
  input  logic [WEIGHT_W-1:0]                 write_data,
  input  logic                                config_copy,

  output logic [GROUPS-1:0][WEIGHT_W-1:0]     weight_next,
  output logic [TERMS-1:0][ASSIGN_W-1:0]      assign_next
);

  localparam logic [ASSIGN_W-1:0] ASSIGN_OFF = '1;

  logic [GROUPS-1:0][WEIGHT_W-1:0] weight_shadow;
  logic [TERMS-1:0][ASSIGN_W-1:0]  assign_shadow;

  logic weight_clk;
  logic assign_clk;
  logic next_clk;

  // ---------------------------------------------------------------- weight shadow
  hrre_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!reset_n) begin
      weight_shadow <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (write_item == 4'(g)) begin
          weight_shadow[g] <= write_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------- assignment shadow
  hrre_clock_gate u_assign_gate (
    .clk         (clk),
    .enable      (assign_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (assign_clk)
  );

  always_ff @(posedge assign_clk) begin
    if (!reset_n) begin
      assign_shadow <= {TERMS{ASSIGN_OFF}};
    end else begin
      for (int k = 0; k < TERMS; k++) begin
        if (write_item == 4'(k)) begin
          assign_shadow[k] <= write_data[ASSIGN_W-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- next copies
  hrre_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (config_copy | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!reset_n) begin
      weight_next <= '0;
      assign_next <= {TERMS{ASSIGN_OFF}};
    end else begin
      weight_next <= weight_shadow;
      assign_next <= assign_shadow;
    end
  end

endmodule
