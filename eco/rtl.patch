--- a/rtl/mre_prune.sv
+++ b/rtl/mre_prune.sv
@@ -133,14 +133,14 @@
     .rdata   (vlan_rdata[1])
   );
 
-  // Check congestion and the source port
+  // Check congestion and the source port; a routed group's copy may leave on its source port
   logic [LANES-1:0] congested;
   logic [LANES-1:0] to_source;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       congested[l] = drop_q[port[l]];
-      to_source[l] = port[l] == nd_src;
+      to_source[l] = ~nd_routed & (port[l] == nd_src);
     end
   end
 
