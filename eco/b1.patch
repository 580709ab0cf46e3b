B1 stepping RTL change
Made with diff -u from an edited copy of the frozen rtl/, and applied by make b1-rtl.

--- a/rtl/qmux_pkg.sv
+++ b/rtl/qmux_pkg.sv
@@ -11,7 +11,7 @@
   // lane flow control
   localparam int BUFFER_BEATS = 12;
   localparam int STEP_DEPTH = 8;
-  localparam int CREDIT_STOP = 2;
+  localparam int CREDIT_STOP = 3;
 
   // descriptor fields
   localparam int DESC_USER_LSB = 0;
--- a/rtl/qmux_regs.sv
+++ b/rtl/qmux_regs.sv
@@ -33,6 +33,7 @@
   logic                   scratch_write;
   logic                   desc_error_status;
   logic                   dma_error_status;
+  logic                   truncation_status;
   logic [31:0]            grant_count;
   logic [31:0]            scratch;
   logic [LANES-1:0][31:0] block_count;
@@ -59,9 +60,11 @@
     if (rst) begin
       desc_error_status <= 1'b0;
       dma_error_status <= 1'b0;
+      truncation_status <= 1'b0;
     end else begin
       desc_error_status <= desc_error | (desc_error_status & ~(status_write & reg_wdata[0]));
       dma_error_status <= dma_error | (dma_error_status & ~(status_write & reg_wdata[1]));
+      truncation_status <= (|truncated) | (truncation_status & ~(status_write & reg_wdata[2]));
     end
   end
 
@@ -108,7 +111,7 @@
     case (word_addr)
       REG_ID[7:2]: reg_rdata = {ID_CODE, ID_REVISION, 8'(LANES)};
       REG_CTRL[7:2]: reg_rdata[LANES-1:0] = lane_enable;
-      REG_STATUS[7:2]: reg_rdata[1:0] = {dma_error_status, desc_error_status};
+      REG_STATUS[7:2]: reg_rdata[2:0] = {truncation_status, dma_error_status, desc_error_status};
       REG_LANE_BUSY[7:2]: reg_rdata[LANES-1:0] = lane_busy;
       REG_GRANTS[7:2]: reg_rdata = grant_count;
       REG_SCRATCH[7:2]: reg_rdata = scratch;
