--- a/rtl/vq_ahb_slave.sv
+++ b/rtl/vq_ahb_slave.sv
@@ -3,7 +3,9 @@
 // states while it is full. CTRL and COMMIT take one wait state so that their
 // data can be checked before the response, because no path from ahb_wdata to
 // ahb_readyout fits the port budget. Queue status snapshots come back from
-// the router over a toggle handshake and land in QSTAT and QDROP.
+// the router over a toggle handshake and land in QSTAT and QDROP. A snapshot
+// of a QSEL write from before the last hresetn is still taken, and dropped
+// here.
 
 module vq_ahb_slave #(
   parameter int LANES = 2
@@ -62,6 +64,7 @@
   logic [5:0]  qsel_q;
   logic        status_valid_q;
   logic [2:0]  status_count_q;
+  logic [2:0]  status_stale_q;
   logic [18:0] qstat_q;
   logic [15:0] qdrop_q;
   logic        snap_seen;
@@ -178,7 +181,9 @@
     .q   (snap_seen)
   );
 
-  assign snap_arrive = snap_seen != snap_prev_q;
+  // A core reset clears the toggle pair, and the change that this makes at
+  // the synchroniser is no snapshot.
+  assign snap_arrive = (snap_seen != snap_prev_q) && fifo_core_ready;
   assign snap_ack = snap_prev_q;
 
   // The handshake follows the core reset, not hresetn, so that both ends of
@@ -191,12 +196,20 @@
     end
   end
 
+  // snapshots of status tokens sent before the last hresetn
+  logic snap_stale;
+  logic snap_fresh;
+
+  assign snap_stale = snap_arrive && (status_stale_q != 3'd0);
+  assign snap_fresh = snap_arrive && (status_stale_q == 3'd0);
+
   // register next values
   logic        ctrl_write;
   logic        qsel_write;
   logic [31:0] ctrl_d;
   logic [5:0]  qsel_d;
   logic [2:0]  status_count_d;
+  logic [2:0]  status_stale_d;
   logic        status_valid_d;
   logic [18:0] qstat_d;
   logic [15:0] qdrop_d;
@@ -206,16 +219,16 @@
   assign qsel_write = send && (kind_q == W_QSEL);
   assign ctrl_d = ctrl_write ? ahb_wdata : ctrl_q;
   assign qsel_d = qsel_write ? ahb_wdata[5:0] : qsel_q;
-  assign qstat_d = snap_arrive ? snap_data[18:0] : qstat_q;
-  assign qdrop_d = snap_arrive ? snap_data[34:19] : qdrop_q;
+  assign qstat_d = snap_fresh ? snap_data[18:0] : qstat_q;
+  assign qdrop_d = snap_fresh ? snap_data[34:19] : qdrop_q;
 
   always_comb begin
     status_count_d = status_count_q;
     if (!fifo_core_ready) begin
       status_count_d = '0;
-    end else if (qsel_write && !(snap_arrive && (status_count_q != 3'd0))) begin
+    end else if (qsel_write && !(snap_fresh && (status_count_q != 3'd0))) begin
       status_count_d = status_count_q + 3'd1;
-    end else if (!qsel_write && snap_arrive && (status_count_q != 3'd0)) begin
+    end else if (!qsel_write && snap_fresh && (status_count_q != 3'd0)) begin
       status_count_d = status_count_q - 3'd1;
     end
   end
@@ -224,12 +237,27 @@
     status_valid_d = status_valid_q;
     if (qsel_write) begin
       status_valid_d = 1'b0;
-    end else if (snap_arrive && (status_count_d == 3'd0)) begin
+    end else if (snap_fresh && (status_count_d == 3'd0)) begin
       status_valid_d = 1'b1;
     end
   end
 
-  assign busy_d = fifo_busy || send || (status_count_d != 3'd0);
+  // The stale count survives hresetn and is cleared by the core reset only,
+  // like the toggle pair. hresetn moves every snapshot still to come into it.
+  always_comb begin
+    status_stale_d = status_stale_q - {2'd0, snap_stale};
+    if (!fifo_core_ready) begin
+      status_stale_d = '0;
+    end else if (!hresetn) begin
+      status_stale_d = status_stale_d + status_count_d;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    status_stale_q <= status_stale_d;
+  end
+
+  assign busy_d = fifo_busy || send || (status_count_d != 3'd0) || (status_stale_d != 3'd0);
 
   // read data
   logic [31:0] read_value;
