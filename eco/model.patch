--- a/model/mwt_ref.sv
+++ b/model/mwt_ref.sv
@@ -203,6 +203,14 @@
     bit        resync_required;
     bit        command_refused;
 
+    // sticky REPLICA_STALLED, known only while no stall may have begun or ended unseen
+    bit        replica_stalled;
+    bit        stalled_known;
+    longint    stalled_changed;
+    longint    stall_cycle;
+    longint    stall_certain_from;
+    longint    stall_possible_last;
+
     function new();
       core_reset();
       for (int i = 0; i < 64; i++) last_gen[i] = -1;
@@ -254,6 +262,11 @@
       command_known = 1;
       resync_required = 1;
       command_refused = 0;
+      replica_stalled = 0;
+      stalled_known = 1;
+      stalled_changed = stall_cycle;
+      stall_certain_from = -1;
+      stall_possible_last = -1;
     endfunction
 
     // bitmap
@@ -777,9 +790,43 @@
       invalidate_running[volume] = 0;
     endfunction
 
-    // register write with strobes; returns the expected response. COMMAND comes here only without byte 0, which
-    // starts nothing
-    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+    // the bench says in every cycle whether the table is stalled for certain, or may be
+    function void stall_state(longint cycle, bit certain, bit possible);
+      stall_cycle = cycle;
+      if (!certain) stall_certain_from = -1;
+      else if (stall_certain_from < 0) stall_certain_from = cycle;
+      if (certain || possible) stall_possible_last = cycle;
+      if (certain && !(replica_stalled && stalled_known)) begin
+        replica_stalled = 1;
+        stalled_known = 1;
+        stalled_changed = cycle;
+      end else if (possible && !replica_stalled && stalled_known) begin
+        stalled_known = 0;
+        stalled_changed = cycle;
+      end
+    endfunction
+
+    // W1C of an access that began in cycle from. A stall that holds now sets the bit again whatever the write did.
+    function void stalled_clear(longint from);
+      if (stall_certain_from >= 0) return;
+      replica_stalled = 0;
+      stalled_known = stall_possible_last < from;
+      stalled_changed = stall_cycle;
+    endfunction
+
+    // a read of an unknown bit that began in cycle from: a 1 stays until cleared, and a 0 holds while no stall
+    // was possible since
+    function void stalled_read(bit value, longint from);
+      if (stalled_known) return;
+      if (value) replica_stalled = 1;
+      else if (stall_possible_last >= from) return;
+      stalled_known = 1;
+      stalled_changed = stall_cycle;
+    endfunction
+
+    // register write with strobes, from the cycle of its submission; returns the expected response. COMMAND comes
+    // here only without byte 0, which starts nothing
+    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint from = -1);
       bit [31:0] mask;
       for (int b = 0; b < 4; b++) mask[b*8 +: 8] = {8{strobe[b]}};
       case ({address[11:2], 2'b00})
@@ -797,6 +844,7 @@
         REG_COMMAND: ;
         REG_STATUS: begin
           if (strobe[0] && data[0]) resync_required = 0;
+          if (strobe[0] && data[1]) stalled_clear(from);
           if (strobe[0] && data[3]) command_refused = 0;
         end
         default: return RESP_SLVERR;
@@ -804,9 +852,9 @@
       return RESP_OKAY;
     endfunction
 
-    // expected read value; mask gives the bits that the model knows at this moment
+    // expected read value of an access submitted in cycle from; mask gives the bits that the model knows
     function bit [1:0] register_read(bit [11:0] address, bit quiet, output bit [31:0] value,
-                                     output bit [31:0] mask);
+                                     output bit [31:0] mask, input longint from = -1);
       value = 0;
       mask = '1;
       case ({address[11:2], 2'b00})
@@ -814,8 +862,8 @@
         REG_CORE_STATE: value = 1;
         REG_CONTROL: value = control;
         REG_STATUS: begin
-          value = {25'd0, retired, command_refused, 1'b0, 1'b0, resync_required};
-          mask = 32'hFFFF_FFF9;
+          value = {25'd0, retired, command_refused, 1'b0, replica_stalled, resync_required};
+          mask = (stalled_known && stalled_changed < from) ? 32'hFFFF_FFFB : 32'hFFFF_FFF9;
         end
         REG_AGE_LIMIT: value = age_limit;
         REG_MAP_VOLUME: value = map_volume;
