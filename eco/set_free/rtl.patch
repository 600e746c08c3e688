--- a/rtl/yasp_scan_buffer.sv
+++ b/rtl/yasp_scan_buffer.sv
@@ -238,8 +238,9 @@
       if (fit_ack) begin
         fitting_set_q <= request_set;
       end
+      // a fit with no points is acknowledged and done in one cycle
       if (fit_done) begin
-        last_fit_set_q <= fitting_set_q;
+        last_fit_set_q <= fit_ack ? request_set : fitting_set_q;
       end
     end
   end
@@ -308,11 +309,11 @@
           end
           SET_FULL: begin
             if (fit_ack && request_set == s) begin
-              state_q[s] <= SET_FITTING;
+              state_q[s] <= fit_done ? SET_FREE : SET_FITTING;
             end
           end
           SET_FITTING: begin
-            if (fit_done) begin
+            if (fit_done && fitting_set_q == s) begin
               state_q[s] <= SET_FREE;
             end
           end
