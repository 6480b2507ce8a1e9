--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=latency", "+test=mixed +seed=1", "+test=control", "+test=reset_core",
                  "+test=reset_fabric", "+test=reset_both", "+test=slots", "+test=ordering", "+test=drain",
-                 "+test=edits", "+test=routed_source"]
+                 "+test=keep_ttl", "+test=routed_source"]
   },
   "spec": "doc/interface.rst",
   "model": "model/mre_model.py",
