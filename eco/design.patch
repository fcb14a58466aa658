--- a/design.json
+++ b/design.json
@@ -32,7 +32,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=holds", "+test=partial", "+test=random_ready", "+test=back_to_back", "+test=wrap", "+test=drops", "+test=errors", "+test=map_change", "+test=stall", "+test=resets", "+test=cdc"]
+    "plusargs": ["+test=workload", "+test=holds", "+test=partial", "+test=random_ready", "+test=back_to_back", "+test=wrap", "+test=drops", "+test=errors", "+test=map_change", "+test=stall,sticky_stall", "+test=resets", "+test=cdc"]
   },
   "spec": "doc/specification.rst",
   "model": "model/mwt_ref.sv",
