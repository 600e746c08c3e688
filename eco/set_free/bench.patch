--- a/tb/yasp_tb.sv
+++ b/tb/yasp_tb.sv
@@ -1412,25 +1412,55 @@
   endtask
 
   task automatic held_reset_scan();
+    logic [15:0] status;
     int base;
+    int first;
+    int scan_set;
     bit seen;
     real cycles;
+    string what;
 
     setup_synthetic(16, 16'h0800);
     spi_write(REG_CTRL, CTRL_CORR_EN | CTRL_RST_A);
-    base = irq_rises;
-    spi_write(REG_CTRL, CTRL_CORR_EN | CTRL_RST_A | CTRL_START);
-    void'(push_positions($realtime + 100.0, 16));
-    wait_fit(base, "scan with link A held in reset", seen);
-    if (seen) begin
-      cycles = (irq_rise_time - u_link_pos.last_end) / period_ns;
-      expect_true($sformatf("scan with link A held in reset: FIT_DONE %0.0f cycles after the last frame", cycles),
-                  cycles <= fit_bound());
+
+    // Two scans, so that the second takes the other set and STATUS[7] must change
+    for (int scan = 0; scan < 2; scan++) begin
+      what = {scan == 0 ? "first" : "second", " scan with link A held in reset"};
+      spi_write(REG_IRQ_STATUS, IRQ_FIT_DONE);
+      base = irq_rises;
+      spi_write(REG_CTRL, CTRL_CORR_EN | CTRL_RST_A | CTRL_START);
+      first = push_positions($realtime + 100.0, 16);
+
+      // set taken by the scan
+      wait_until(sent_end[first + 1]);
+      spi_read(REG_STATUS, status);
+      expect_true($sformatf("%s: STATUS reads %04h while it runs, expected one set filling", what, status),
+                  status[4] && ((status[1:0] == 2'd1) != (status[3:2] == 2'd1)));
+      scan_set = status[3:2] == 2'd1 ? 1 : 0;
+
+      wait_fit(base, what, seen);
+      if (seen) begin
+        cycles = (irq_rise_time - u_link_pos.last_end) / period_ns;
+        expect_true($sformatf("%s: FIT_DONE %0.0f cycles after the last frame", what, cycles), cycles <= fit_bound());
+      end
+      read_expect(REG_RES_POINTS, 16'd0);
+      read_expect(REG_RES_DROPPED, 16'd16);
+      read_expect_masked(REG_RES_INFO, 16'hFF07, 16'h0000);
+
+      // set freed by the fit with no points
+      spi_read(REG_STATUS, status);
+      expect_true($sformatf("%s: STATUS reads %04h, expected LINK_RST_A set and no scan running", what, status),
+                  (status & 16'h0110) == 16'h0100);
+      expect_true($sformatf("%s: STATUS reads %04h, expected set %0d free after its fit with M = 0", what, status,
+                            scan_set),
+                  status[2 * scan_set +: 2] == 2'd0);
+      expect_true($sformatf("%s: STATUS reads %04h, expected bit 7 to name set %0d of its fit", what, status,
+                            scan_set),
+                  status[7] == 1'(scan_set));
+      readback_grant(scan_set, 10000.0);
+      spi_write(REG_RB_CTRL, 16'h0000);
     end
-    read_expect(REG_RES_POINTS, 16'd0);
-    read_expect(REG_RES_DROPPED, 16'd16);
-    read_expect_masked(REG_RES_INFO, 16'hFF07, 16'h0000);
-    read_expect_masked(REG_STATUS, 16'h0110, 16'h0100);
+
     spi_write(REG_CTRL, CTRL_CORR_EN);
     read_expect(REG_LINK_ERR_A, 16'h0000);
   endtask
