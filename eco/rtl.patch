--- a/rtl/mwt_csr.v
+++ b/rtl/mwt_csr.v
@@ -265,6 +265,7 @@
   localparam C_RETIRE = 3'd7;
 
   reg        resync_required;
+  reg        replica_stalled;
   reg        command_refused;
   reg [8:0]  map_volume;
   reg [31:0] map_data_lo;
@@ -371,7 +372,7 @@
     if (start & ~req_write) begin
       case (req_index)
         CONTROL_INDEX:  ack_rdata <= {31'd0, scan_enable};
-        STATUS_INDEX:   ack_rdata <= {25'd0, port_retired, command_refused, command_busy, owt_stalled, resync_required};
+        STATUS_INDEX:   ack_rdata <= {25'd0, port_retired, command_refused, command_busy, replica_stalled, resync_required};
         AGE_INDEX:      ack_rdata <= {12'd0, age_limit};
         VOLUME_INDEX:   ack_rdata <= {23'd0, map_volume};
         DATA_LO_INDEX:  ack_rdata <= map_data_lo;
@@ -391,6 +392,7 @@
     if (rst) begin
       scan_enable <= 1'b0;
       resync_required <= 1'b1;
+      replica_stalled <= 1'b0;
       command_refused <= 1'b0;
       age_limit <= 20'hFFFFF;
       map_volume <= 9'd0;
@@ -403,6 +405,10 @@
 
       if (write_status & strobe[0] & wdata[0])
         resync_required <= 1'b0;
+      if (owt_stalled)
+        replica_stalled <= 1'b1;
+      else if (write_status & strobe[0] & wdata[1])
+        replica_stalled <= 1'b0;
       if (refuse_now | check_fail)
         command_refused <= 1'b1;
       else if (write_status & strobe[0] & wdata[3])
