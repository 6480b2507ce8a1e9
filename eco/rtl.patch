--- a/rtl/mre_editor.sv
+++ b/rtl/mre_editor.sv
@@ -277,11 +277,12 @@
   assign read_ip_out[1] = read_tagged ? !read_insert && !read_strip : read_insert;
   assign read_ip_out[2] = read_tagged && read_insert;
 
-  // TTL edit, and the tag operation performed as the copy descriptor gives it
+  // TTL edit unless the profile keeps the TTL, and the tag operation performed as the copy
+  // descriptor gives it
   logic       read_ttl_edit;
   logic [1:0] read_operation;
 
-  assign read_ttl_edit  = read_routed & read_ipv4 & read_ttl_live;
+  assign read_ttl_edit  = read_routed & read_ipv4 & read_ttl_live & ~prof_rdata[53];
   assign read_operation = read_insert ? 2'd1 : read_replace ? 2'd2 : read_strip ? 2'd3 : 2'd0;
 
   // Capture stage
