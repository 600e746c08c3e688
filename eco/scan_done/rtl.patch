--- a/rtl/yasp_regs.sv
+++ b/rtl/yasp_regs.sv
@@ -88,7 +88,7 @@
   localparam logic [7:0] ADDR_RES_ASYM_FIRST = 8'h50;
   localparam logic [7:0] ADDR_RES_ASYM_LAST = 8'h53;
 
-  localparam logic [15:0] CHIP_ID = {8'hA5, 4'h1, 4'(FIT_LANES)};
+  localparam logic [15:0] CHIP_ID = {8'hA5, 4'h2, 4'(FIT_LANES)};
   localparam logic [31:0] PERIOD_MIN = 32'h0002_0000;
 
   // write strobes
@@ -116,7 +116,7 @@
   logic [2:0]  ref_ch_q;
   logic [15:0] amp_min_q;
   logic [31:0] period_q;
-  logic [3:0]  irq_en_q;
+  logic [4:0]  irq_en_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -133,7 +133,7 @@
       ref_ch_q <= 3'd0;
       amp_min_q <= 16'h0040;
       period_q <= 32'h0004_1893;
-      irq_en_q <= 4'd0;
+      irq_en_q <= 5'd0;
     end else begin
       start_q <= write_ctrl & (wr_data[1] | wr_data[0]) & ~wr_data[2];
       abort_q <= write_ctrl & wr_data[2];
@@ -153,7 +153,7 @@
           ADDR_AMP_MIN: amp_min_q <= wr_data;
           ADDR_PERIOD_LO: period_q[15:0] <= wr_data;
           ADDR_PERIOD_HI: period_q[31:16] <= wr_data;
-          ADDR_IRQ_EN: irq_en_q <= wr_data[3:0];
+          ADDR_IRQ_EN: irq_en_q <= wr_data[4:0];
           default: ;
         endcase
       end
@@ -202,25 +202,31 @@
   assign bank_lost = res_commit & lock_now;
 
   // interrupt and result status, hardware set wins over the clear
-  logic [3:0] irq_status_q;
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [4:0] irq_status_q;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
   logic [2:0] res_status_q;
   logic [2:0] res_set;
   logic [2:0] res_clear;
   logic       irq_q;
+  logic       scan_running_q;
+  logic       scan_done;
 
-  assign irq_set = {bank_lost, error_a | error_b | error_pos, scan_lost, res_commit};
-  assign irq_clear = write_irq_status ? wr_data[3:0] : 4'd0;
+  // a scan ends on the falling edge of STATUS[4], stored, lost or aborted
+  assign scan_done = scan_running_q & ~scan_running;
+  assign irq_set = {scan_done, bank_lost, error_a | error_b | error_pos, scan_lost, res_commit};
+  assign irq_clear = write_irq_status ? wr_data[4:0] : 5'd0;
   assign res_set = {bank_lost, bank_store & res_status_q[0], bank_store};
   assign res_clear = write_res_status ? wr_data[2:0] : 3'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status_q <= 4'd0;
+      irq_status_q <= 5'd0;
       res_status_q <= 3'd0;
       irq_q <= 1'b0;
+      scan_running_q <= 1'b0;
     end else begin
+      scan_running_q <= scan_running;
       irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
       res_status_q <= (res_status_q & ~res_clear) | res_set;
       irq_q <= |(irq_status_q & irq_en_q);
@@ -383,8 +389,8 @@
       ADDR_AMP_MIN: rd_data = amp_min_q;
       ADDR_PERIOD_LO: rd_data = period_q[15:0];
       ADDR_PERIOD_HI: rd_data = period_q[31:16];
-      ADDR_IRQ_EN: rd_data = {12'd0, irq_en_q};
-      ADDR_IRQ_STATUS: rd_data = {12'd0, irq_status_q};
+      ADDR_IRQ_EN: rd_data = {11'd0, irq_en_q};
+      ADDR_IRQ_STATUS: rd_data = {11'd0, irq_status_q};
       ADDR_STATUS: rd_data = status_value;
       ADDR_RES_STATUS: rd_data = {13'd0, res_status_q};
       ADDR_LOST_SCANS: rd_data = lost_scans_q;
