diff --git a/rtl/dir_resolver.sv b/rtl/dir_resolver.sv
index 335f368..7fb4391 100644
--- a/rtl/dir_resolver.sv
+++ b/rtl/dir_resolver.sv
@@ -192,10 +192,11 @@ module dir_resolver #(
     d_holders   = d_others | (d_has_owner ? socket_bit(d_owner) : 4'b0000);
     d_owner_is_req = d_has_owner && (d_owner == l_socket);
 
-    // read error rows apply only to the first resolution, WbOtoI's to both
+    // A read's Err rows, an invalid code among them, apply to its first
+    // resolution only. WbOtoI's apply to both.
     case (l_op)
-      OP_RD_SHARED: d_err = r1_initial && d_owner_is_req;
-      OP_RD_OWN:    d_err = r1_initial && d_state_m && d_owner_is_req;
+      OP_RD_SHARED: d_err = r1_initial && (d_owner_is_req || d_bad);
+      OP_RD_OWN:    d_err = r1_initial && ((d_state_m && d_owner_is_req) || d_bad);
       OP_WB_O_TO_I: d_err = !(d_state_o && d_owner_is_req);
       default:      d_err = 1'b0;
     endcase
