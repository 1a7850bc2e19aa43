// ============================================================================
// four_state_tb.sv
// Outputs from an all-X start through reset and a short stream
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  import hrre_pkg::*;

  localparam int  TILES        = 12;
  localparam int  RESET_CYCLES = 4;
  localparam int  LINES        = 5;
  localparam int  DRAIN        = 60;
  localparam realtime PERIOD   = 1ns;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_sot;
  logic        in_eol;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_sot;
  logic        out_eol;
  logic [27:0] scan_out;

  hrre_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sot    (in_sot),
    .in_eol    (in_eol),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sot   (out_sot),
    .out_eol   (out_eol),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------- tile ports
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_term_valid;
  logic [TILES-1:0] tile_lb_rd_en;
  logic [TILES-1:0] tile_lb_wr_en;

  // A netlist keeps the tile instances under escaped names, so there only
  // the top's ports are checked.
`ifdef FOUR_STATE_PORTS_ONLY
  assign tile_rst_n      = '1;
  assign tile_term_valid = '0;
  assign tile_lb_rd_en   = '0;
  assign tile_lb_wr_en   = '0;
`else
  for (genvar k = 0; k < TILES; k++) begin : g_probe
    assign tile_rst_n[k]      = dut.g_term[k].u_tile.rst_n;
    assign tile_term_valid[k] = dut.g_term[k].u_tile.term_valid;
    assign tile_lb_rd_en[k]   = dut.g_term[k].u_tile.lb_rd_en;
    assign tile_lb_wr_en[k]   = dut.g_term[k].u_tile.lb_wr_en;
  end
`endif

  // ---------------------------------------------------------------- checks
  // The check after rising edge n reads the outputs of the cycle after it.
  // The port rst_n then holds what edge n sampled, but a tile's rst_n pin
  // holds what edge n + 1 samples, being a register output. Each level is
  // checked from the second cycle after the cycle in which it samples its
  // reset pin low.
  int cycle = 0;
  int errors = 0;
  int top_errors = 0;
  int tile_errors = 0;
  int outputs = 0;
  int top_reset_cycle = -1;
  int tile_reset_cycle [TILES];

  initial begin
    foreach (tile_reset_cycle[k]) begin
      tile_reset_cycle[k] = -1;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 60) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_outputs();
    if (top_reset_cycle >= 0 && cycle >= top_reset_cycle + 1) begin
      if ($isunknown({out_valid, out_sot, out_eol})) begin
        top_errors++;
        fail($sformatf("out_valid %b out_sot %b out_eol %b", out_valid, out_sot, out_eol));
      end
      if (out_valid === 1'b0 && {out_data, out_sot, out_eol} !== '0) begin
        top_errors++;
        fail($sformatf("out_data %h out_sot %b out_eol %b without out_valid", out_data, out_sot, out_eol));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        top_errors++;
        fail($sformatf("out_data %h with out_valid", out_data));
      end
      outputs += (out_valid === 1'b1);
    end
    for (int k = 0; k < TILES; k++) begin
      if (tile_reset_cycle[k] >= 0 && cycle >= tile_reset_cycle[k] + 2) begin
        if ($isunknown({tile_term_valid[k], tile_lb_rd_en[k], tile_lb_wr_en[k]})) begin
          tile_errors++;
          fail($sformatf("tile %0d term_valid %b lb_rd_en %b lb_wr_en %b", k,
                         tile_term_valid[k], tile_lb_rd_en[k], tile_lb_wr_en[k]));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    #(PERIOD / 4);
    cycle++;
    if (top_reset_cycle < 0 && rst_n === 1'b0) begin
      top_reset_cycle = cycle;
    end
    for (int k = 0; k < TILES; k++) begin
      if (tile_reset_cycle[k] < 0 && tile_rst_n[k] === 1'b0) begin
        tile_reset_cycle[k] = cycle;
      end
    end
    check_outputs();
  end

  // ---------------------------------------------------------------- stream
  // Data and flags are X in every cycle without a beat, so that a beat
  // field read outside its beat shows at the outputs.
  task automatic beat(logic valid, logic [15:0] data = 'x, logic sot = 1'bx, logic eol = 1'bx);
    in_valid = valid;
    in_data  = data;
    in_sot   = sot;
    in_eol   = eol;
    @(posedge clk);
    #(PERIOD / 2);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) beat(1'b0);
  endtask

  task automatic pixel(logic [7:0] value, logic sot, logic eol);
    beat(1'b1, {8'h00, value}, sot, eol);
  endtask

  task automatic packet(logic [5:0] target, logic [13:0] payload []);
    beat(1'b1, {2'b11, target, 3'b000, 5'(payload.size())}, 1'b0, 1'b0);
    foreach (payload[i]) begin
      beat(1'b1, {2'b10, payload[i]}, 1'b0, 1'b0);
    end
  endtask

  initial begin
    // Reset from the first cycle, with in_valid unknown
    rst_n = 1'b0;
    repeat (RESET_CYCLES) beat(1'bx);
    rst_n = 1'b1;
    idle(2);

    // Stray pixels outside a tile
    pixel(8'd7, 1'b0, 1'b0);
    pixel(8'd9, 1'b0, 1'b1);
    idle(1);

    // Term 0 alone in group 0, unit weight and centre taps
    packet(6'h20, '{14'd2048, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0});
    packet(6'h21, '{14'd0, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7, 14'd7});
    packet(6'h00, '{14'd0, 14'd0, 14'd0, 14'd0, 14'd512, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0});
    packet(6'h10, '{14'd0, 14'd0, 14'd0, 14'd0, 14'd512, 14'd0, 14'd0, 14'd0, 14'd0, 14'd0});
    idle(3);

    // A tile start and its first lines, with gaps and a stray data word
    for (int line = 0; line < LINES; line++) begin
      for (int column = 0; column < 128; column++) begin
        pixel(8'((line * 37 + column * 11) % 256), line == 0 && column == 0, column == 127);
        if (column % 29 == 5) begin
          idle(1);
        end
        if (line == 2 && column == 64) begin
          beat(1'b1, {2'b10, 14'h1234}, 1'b1, 1'b1);
        end
      end
    end
    idle(DRAIN);

`ifdef FOUR_STATE_PORTS_ONLY
    $display("four-state: %0d cycles, %0d output pixels, %0d errors at the top outputs, tile ports not seen",
             cycle, outputs, top_errors);
`else
    $display("four-state: %0d cycles, %0d output pixels, %0d errors at the top outputs, %0d at tile ports",
             cycle, outputs, top_errors, tile_errors);
`endif
    if (errors != 0 || outputs == 0) begin
      $fatal(1, "four-state check failed");
    end
    $display("PASS four-state hrre_top");
    $finish;
  end

endmodule
