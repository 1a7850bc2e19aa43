diff --git a/rtl/hrre_cfg_regs.sv b/rtl/hrre_cfg_regs.sv
index 4373f86..84d9043 100644
--- a/rtl/hrre_cfg_regs.sv
+++ b/rtl/hrre_cfg_regs.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // hrre_cfg_regs.sv
-// Shadow and next copies of weights and assignment
+// Shadow and next copies of weights, assignment and flare
 // ============================================================================
 
 module hrre_cfg_regs
@@ -12,22 +12,27 @@ module hrre_cfg_regs
 
   input  logic                                weight_write,
   input  logic                                assign_write,
+  input  logic                                flare_write,
   input  logic [3:0]                          write_item,
-  input  logic [WEIGHT_W-1:0]                 write_data,
+  input  logic [FLARE_W-1:0]                  write_data,
   input  logic                                config_copy,
 
   output logic [GROUPS-1:0][WEIGHT_W-1:0]     weight_next,
-  output logic [TERMS-1:0][ASSIGN_W-1:0]      assign_next
+  output logic [TERMS-1:0][ASSIGN_W-1:0]      assign_next,
+  output logic [FLARE_W-1:0]                  flare_next
 );
 
   localparam logic [ASSIGN_W-1:0] ASSIGN_OFF = '1;
 
   logic [GROUPS-1:0][WEIGHT_W-1:0] weight_shadow;
   logic [TERMS-1:0][ASSIGN_W-1:0]  assign_shadow;
+  logic [FLARE_W-1:0]              flare_shadow;
 
   logic weight_clk;
   logic assign_clk;
   logic next_clk;
+  logic flare_clk;
+  logic flare_next_clk;
 
   // ---------------------------------------------------------------- weight shadow
   hrre_clock_gate u_weight_gate (
@@ -43,7 +48,7 @@ module hrre_cfg_regs
     end else begin
       for (int g = 0; g < GROUPS; g++) begin
         if (write_item == 4'(g)) begin
-          weight_shadow[g] <= write_data;
+          weight_shadow[g] <= write_data[WEIGHT_W-1:0];
         end
       end
     end
@@ -87,4 +92,39 @@ module hrre_cfg_regs
     end
   end
 
+  // ---------------------------------------------------------------- flare shadow
+  hrre_clock_gate u_flare_gate (
+    .clk         (clk),
+    .enable      (flare_write | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (flare_clk)
+  );
+
+  always_ff @(posedge flare_clk) begin
+    if (!reset_n) begin
+      flare_shadow <= '0;
+    end else begin
+      flare_shadow <= write_data;
+    end
+  end
+
+  // ---------------------------------------------------------------- flare next
+  // The flare bank has a gate of its own for its next copy, although the
+  // enable equals that of the other next copies, so that the bank adds no
+  // sink to the released gate's branch.
+  hrre_clock_gate u_flare_next_gate (
+    .clk         (clk),
+    .enable      (config_copy | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (flare_next_clk)
+  );
+
+  always_ff @(posedge flare_next_clk) begin
+    if (!reset_n) begin
+      flare_next <= '0;
+    end else begin
+      flare_next <= flare_shadow;
+    end
+  end
+
 endmodule
diff --git a/rtl/hrre_out_format.sv b/rtl/hrre_out_format.sv
index d441bae..349e528 100644
--- a/rtl/hrre_out_format.sv
+++ b/rtl/hrre_out_format.sv
@@ -6,27 +6,35 @@
 module hrre_out_format
   import hrre_pkg::*;
 (
-  input  logic             clk,
-  input  logic             reset_n,
-  input  logic             scan_en,
+  input  logic               clk,
+  input  logic               reset_n,
+  input  logic               scan_en,
 
-  input  logic             result_valid,
-  input  logic             result_sot,
-  input  logic             result_eol,
-  input  logic [OUT_W-1:0] result_data,
+  input  logic               result_start,
+  input  logic [FLARE_W-1:0] flare_next,
 
-  output logic             out_valid,
-  output logic [OUT_W-1:0] out_data,
-  output logic             out_sot,
-  output logic             out_eol
+  input  logic               result_valid,
+  input  logic               result_sot,
+  input  logic               result_eol,
+  input  logic [OUT_W-1:0]   result_data,
+
+  output logic               out_valid,
+  output logic [OUT_W-1:0]   out_data,
+  output logic               out_sot,
+  output logic               out_eol
 );
 
-  logic             format_clk;
-  logic             format_valid;
-  logic [OUT_W-1:0] format_data;
-  logic             format_sot;
-  logic             format_eol;
-  logic             port_valid;
+  logic               format_clk;
+  logic               format_valid;
+  logic [OUT_W-1:0]   format_data;
+  logic               format_sot;
+  logic               format_eol;
+  logic               port_valid;
+
+  logic               flare_clk;
+  logic [FLARE_W-1:0] flare_active;
+  logic [OUT_W:0]     flare_sum;
+  logic [OUT_W-1:0]   port_data;
 
   // ---------------------------------------------------------------- c22 formatter
   always_ff @(posedge clk) begin
@@ -50,6 +58,28 @@ module hrre_out_format
     format_eol  <= result_eol;
   end
 
+  // ---------------------------------------------------------------- c22 active flare
+  // The active copy loads with the start-of-tile marker, in the same edge as
+  // the format register takes that pixel, so a tile's outputs share one F.
+  hrre_clock_gate u_flare_gate (
+    .clk         (clk),
+    .enable      (result_start | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (flare_clk)
+  );
+
+  always_ff @(posedge flare_clk) begin
+    if (!reset_n) begin
+      flare_active <= '0;
+    end else begin
+      flare_active <= flare_next;
+    end
+  end
+
+  // ---------------------------------------------------------------- c23 flare sum
+  assign flare_sum = (OUT_W + 1)'(format_data) + (OUT_W + 1)'(flare_active);
+  assign port_data = flare_sum[OUT_W] ? '1 : flare_sum[OUT_W-1:0];
+
   // ---------------------------------------------------------------- c23 output port
   // The port register runs ungated and clears its data with the valid, so
   // that the outputs read zero in every cycle without a pixel.
@@ -57,7 +87,7 @@ module hrre_out_format
 
   always_ff @(posedge clk) begin
     out_valid <= port_valid;
-    out_data  <= port_valid ? format_data : '0;
+    out_data  <= port_valid ? port_data : '0;
     out_sot   <= port_valid & format_sot;
     out_eol   <= port_valid & format_eol;
   end
diff --git a/rtl/hrre_parser.sv b/rtl/hrre_parser.sv
index 237b685..4356eea 100644
--- a/rtl/hrre_parser.sv
+++ b/rtl/hrre_parser.sv
@@ -25,8 +25,9 @@ module hrre_parser
 
   output logic                  weight_write,
   output logic                  assign_write,
+  output logic                  flare_write,
   output logic [3:0]            write_item,
-  output logic [WEIGHT_W-1:0]   write_data,
+  output logic [FLARE_W-1:0]    write_data,
   output logic                  config_copy,
 
   output logic                  mark_valid,
@@ -132,8 +133,9 @@ module hrre_parser
 
   assign weight_write = write & (target == 6'(TARGET_WEIGHT)) & (item < ITEM_W'(GROUPS));
   assign assign_write = write & (target == 6'(TARGET_ASSIGN)) & (item < ITEM_W'(TERMS));
+  assign flare_write  = write & (target == 6'(TARGET_FLARE)) & (item == '0);
   assign write_item   = item[3:0];
-  assign write_data   = beat_data[WEIGHT_W-1:0];
+  assign write_data   = beat_data[FLARE_W-1:0];
   assign config_copy  = start;
 
   // ---------------------------------------------------------------- valid registers
diff --git a/rtl/hrre_pkg.sv b/rtl/hrre_pkg.sv
index 2d6f50f..cca4992 100644
--- a/rtl/hrre_pkg.sv
+++ b/rtl/hrre_pkg.sv
@@ -24,6 +24,7 @@ package hrre_pkg;
   localparam int MAG_W      = 24;
   localparam int WPROD_W    = 20;
   localparam int WEIGHT_W   = 12;
+  localparam int FLARE_W    = 14;
   localparam int OUT_W      = 16;
   localparam int ASSIGN_W   = 3;
 
@@ -44,6 +45,7 @@ package hrre_pkg;
   localparam int TARGET_COL = 6'h10;
   localparam int TARGET_WEIGHT = 6'h20;
   localparam int TARGET_ASSIGN = 6'h21;
+  localparam int TARGET_FLARE = 6'h22;
 
   // ---------------------------------------------------------------- latency
   localparam int LATENCY    = 23;
diff --git a/rtl/hrre_reduce.sv b/rtl/hrre_reduce.sv
index d4e4e2a..d7d95d4 100644
--- a/rtl/hrre_reduce.sv
+++ b/rtl/hrre_reduce.sv
@@ -22,6 +22,7 @@ module hrre_reduce
   input  logic [GROUPS-1:0][WEIGHT_W-1:0] weight_next,
   input  logic [TERMS-1:0][ASSIGN_W-1:0]  assign_next,
 
+  output logic                            result_start,
   output logic                            result_valid,
   output logic                            result_sot,
   output logic                            result_eol,
@@ -59,7 +60,7 @@ module hrre_reduce
   logic [21:3] stage_valid;
   logic [21:3] stage_sot;
   logic [21:3] stage_eol;
-  logic [16:3] stage_start;
+  logic [21:3] stage_start;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -67,7 +68,7 @@ module hrre_reduce
       stage_start <= '0;
     end else begin
       stage_valid <= {stage_valid[20:3], mark_valid};
-      stage_start <= {stage_start[15:3], mark_start};
+      stage_start <= {stage_start[20:3], mark_start};
     end
   end
 
@@ -440,6 +441,7 @@ module hrre_reduce
   end
 
   // ---------------------------------------------------------------- result marker
+  assign result_start = stage_start[21];
   assign result_valid = stage_valid[21];
   assign result_sot   = stage_sot[21];
   assign result_eol   = stage_eol[21];
diff --git a/rtl/hrre_top.sv b/rtl/hrre_top.sv
index 4c83912..e26612d 100644
--- a/rtl/hrre_top.sv
+++ b/rtl/hrre_top.sv
@@ -61,8 +61,9 @@ module hrre_top
   logic [COEF_W-1:0]     cfg_data;
   logic                  weight_write;
   logic                  assign_write;
+  logic                  flare_write;
   logic [3:0]            write_item;
-  logic [WEIGHT_W-1:0]   write_data;
+  logic [FLARE_W-1:0]    write_data;
   logic                  config_copy;
   logic                  mark_valid;
   logic                  mark_sot;
@@ -85,6 +86,7 @@ module hrre_top
     .cfg_data     (cfg_data),
     .weight_write (weight_write),
     .assign_write (assign_write),
+    .flare_write  (flare_write),
     .write_item   (write_item),
     .write_data   (write_data),
     .config_copy  (config_copy),
@@ -97,6 +99,7 @@ module hrre_top
   // ---------------------------------------------------------------- weights and assignment
   logic [GROUPS-1:0][WEIGHT_W-1:0] weight_next;
   logic [TERMS-1:0][ASSIGN_W-1:0]  assign_next;
+  logic [FLARE_W-1:0]              flare_next;
 
   hrre_cfg_regs u_cfg_regs (
     .clk          (clk),
@@ -104,11 +107,13 @@ module hrre_top
     .scan_en      (scan_en),
     .weight_write (weight_write),
     .assign_write (assign_write),
+    .flare_write  (flare_write),
     .write_item   (write_item),
     .write_data   (write_data),
     .config_copy  (config_copy),
     .weight_next  (weight_next),
-    .assign_next  (assign_next)
+    .assign_next  (assign_next),
+    .flare_next   (flare_next)
   );
 
   // ---------------------------------------------------------------- broadcast
@@ -209,6 +214,7 @@ module hrre_top
   assign scan_out[27:TILE_SCAN_W*TERMS] = '0;
 
   // ---------------------------------------------------------------- reduction
+  logic             result_start;
   logic             result_valid;
   logic             result_sot;
   logic             result_eol;
@@ -227,6 +233,7 @@ module hrre_top
     .term_q       (term_q),
     .weight_next  (weight_next),
     .assign_next  (assign_next),
+    .result_start (result_start),
     .result_valid (result_valid),
     .result_sot   (result_sot),
     .result_eol   (result_eol),
@@ -238,6 +245,8 @@ module hrre_top
     .clk          (clk),
     .reset_n      (reset_n),
     .scan_en      (scan_en),
+    .result_start (result_start),
+    .flare_next   (flare_next),
     .result_valid (result_valid),
     .result_sot   (result_sot),
     .result_eol   (result_eol),
