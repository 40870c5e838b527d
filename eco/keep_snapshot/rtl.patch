--- a/rtl/vq_fault_router.sv
+++ b/rtl/vq_fault_router.sv
@@ -224,10 +224,12 @@
                       phase[read_queue], tail[read_queue]};
 
   // status snapshot, held until the hclk side has taken it
+  // The snapshot register has no reset. The hclk side may still take a
+  // snapshot in the first cycles of a core reset, after the toggle has
+  // changed, so the register keeps its value until the next status token.
   always_ff @(posedge clk) begin
     if (rst) begin
       snap_toggle_q <= 1'b0;
-      snap_q <= '0;
     end else if (status_now) begin
       snap_toggle_q <= !snap_toggle_q;
       snap_q <= read_word;
