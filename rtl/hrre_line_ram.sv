// ============================================================================
// hrre_line_ram.sv
// Line-buffer macro wrapper, one register file
// ============================================================================

module hrre_line_ram
  import hrre_pkg::*;
(
  input  logic                  clk,

  input  logic                  rd_en,
  input  logic [LB_ADDR_W-1:0]  rd_addr,
  output logic [RAM_DATA_W-1:0] rd_data,

  input  logic                  wr_en,
  input  logic [LB_ADDR_W-1:0]  wr_addr,
  input  logic [RAM_DATA_W-1:0] wr_data
);

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({RAM_DATA_W{1'b1}})
  );

endmodule
