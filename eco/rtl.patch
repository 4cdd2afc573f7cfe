diff --git a/rtl/mask_eval.sv b/rtl/mask_eval.sv
index fc0e897..2d62fa4 100644
--- a/rtl/mask_eval.sv
+++ b/rtl/mask_eval.sv
@@ -48,6 +48,7 @@ module mask_eval
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]     window_low;
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]     window_high;
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0]   min_mult;
+  logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0]   max_mult;
   logic [MASKS_PER_PART-1:0]                             mask_enable;
 
   logic [NUM_DET-1:0][ID_W-1:0]                          ids_bin;
@@ -98,6 +99,7 @@ module mask_eval
     .window_low  (window_low),
     .window_high (window_high),
     .min_mult    (min_mult),
+    .max_mult    (max_mult),
     .mask_enable (mask_enable)
   );
 
@@ -153,6 +155,7 @@ module mask_eval
         .window_low      (window_low[m][d]),
         .window_high     (window_high[m][d]),
         .min_mult        (min_mult[m][d]),
+        .max_mult        (max_mult[m][d]),
         .detector_pass   (detector_pass[m][d]),
         .mult_sum        (mult_sum[m][d])
       );
diff --git a/rtl/mask_eval_detector.sv b/rtl/mask_eval_detector.sv
index 4f43fdc..c3738a9 100644
--- a/rtl/mask_eval_detector.sv
+++ b/rtl/mask_eval_detector.sv
@@ -25,6 +25,7 @@ module mask_eval_detector
   input  logic [REL_W-1:0]     window_low,
   input  logic [REL_W-1:0]     window_high,
   input  logic [COUNT_W-1:0]   min_mult,
+  input  logic [COUNT_W-1:0]   max_mult,
 
   // results
   output logic                 detector_pass,
@@ -53,6 +54,7 @@ module mask_eval_detector
   logic                      ids_pass_none_q;
   logic                      ids_pass_q;
   logic [COUNT_W-1:0]        mult_sum_q;
+  logic                      below_max;
 
   // A word that is not a hit arrives as zero and adds nothing to IDS or SUM,
   // so the windows leave its count unchecked.
@@ -111,9 +113,10 @@ module mask_eval_detector
     end
   end
 
-  // The minimum multiplicity is compared in the output station against the
-  // registered sum, where the upper cut can compare the same value.
-  assign detector_pass = ids_pass_q && (mult_sum_q >= min_mult);
+  // Compare both multiplicity bounds in the output station against the
+  // registered sum. A maximum of zero turns the upper cut off.
+  assign below_max     = (max_mult == '0) || (mult_sum_q <= max_mult);
+  assign detector_pass = ids_pass_q && (mult_sum_q >= min_mult) && below_max;
   assign mult_sum      = mult_sum_q;
 
 endmodule
diff --git a/rtl/mask_eval_regs.sv b/rtl/mask_eval_regs.sv
index 66dd2d5..3b42675 100644
--- a/rtl/mask_eval_regs.sv
+++ b/rtl/mask_eval_regs.sv
@@ -20,12 +20,14 @@ module mask_eval_regs
   output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]   window_low,
   output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REL_W-1:0]   window_high,
   output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0] min_mult,
+  output logic [MASKS_PER_PART-1:0][NUM_DET-1:0][COUNT_W-1:0] max_mult,
   output logic [MASKS_PER_PART-1:0]                         mask_enable
 );
 
   localparam int BLOCK_W  = 6;
   localparam int BLOCK_INDEX_W = REG_ADDR_W - BLOCK_W;
   localparam int CTRL_OFFSET = 2 * NUM_DET;
+  localparam int MAX_OFFSET = CTRL_OFFSET + 1;
 
   // register map fields
   localparam int HIGH_LSB = 16;
@@ -38,6 +40,7 @@ module mask_eval_regs
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0]          ids_write;
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0]          window_write;
   logic [MASKS_PER_PART-1:0]                       ctrl_write;
+  logic [MASKS_PER_PART-1:0]                       max_write;
 
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REG_DATA_W-1:0] ids_q;
   logic [MASKS_PER_PART-1:0][NUM_DET-1:0][REG_DATA_W-1:0] window_word;
@@ -55,6 +58,7 @@ module mask_eval_regs
         window_write[m][d] = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(2 * d + 1));
       end
       ctrl_write[m] = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(CTRL_OFFSET));
+      max_write[m]  = write && (block == BLOCK_INDEX_W'(m)) && (offset == BLOCK_W'(MAX_OFFSET));
     end
   end
 
@@ -98,6 +102,17 @@ module mask_eval_regs
       .write_data (reg_wdata[0]),
       .value      (enable_q[m])
     );
+
+    mask_eval_reg #(
+      .WIDTH (REG_DATA_W)
+    ) u_max (
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .write      (max_write[m]),
+      .write_data (reg_wdata),
+      .value      (max_mult[m])
+    );
   end
 
   assign mask_enable = enable_q;
@@ -111,6 +126,8 @@ module mask_eval_regs
           reg_rdata = offset[0] ? window_word[m][offset[3:1]] : ids_q[m][offset[3:1]];
         end else if (offset == BLOCK_W'(CTRL_OFFSET)) begin
           reg_rdata = {31'b0, enable_q[m]};
+        end else if (offset == BLOCK_W'(MAX_OFFSET)) begin
+          reg_rdata = max_mult[m];
         end
       end
     end
