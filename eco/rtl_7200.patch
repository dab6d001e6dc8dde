--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -32,7 +32,8 @@
   input  logic        rsp_pop
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4841, 8'h01, 8'(N_ENTRIES)};
+  // Version 2: release 1.3, which adds CONTROL.
+  localparam logic [31:0] ID_VALUE = {16'h4841, 8'h02, 8'(N_ENTRIES)};
 
   localparam logic [3:0] OP_CFG_RD = 4'h8;
   localparam logic [3:0] OP_CFG_WR = 4'h9;
@@ -48,6 +49,7 @@
   logic [31:0] snoops;
   logic [31:0] mem_writes;
   logic [31:0] errors;
+  logic        control_freeze;           // CONTROL bit 0, FREEZE
 
   assign snoop_en   = snoop_en_reg[3:0];
   assign socket_map = socket_map_reg[7:0];
@@ -65,7 +67,19 @@
     return is_write && (cfg_index == index);
   endfunction
 
+  // CONTROL
+  // FREEZE takes a write at the same edge as the other registers; the
+  // counters see the new value from the next cycle on.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      control_freeze <= 1'b0;
+    end else if (write_to(8'h03)) begin
+      control_freeze <= cfg_wdata[0];
+    end
+  end
+
   // REGISTERS AND COUNTERS
+  // While FREEZE is 1 no event is counted; a write still clears a counter.
   always_ff @(posedge clk) begin
     if (rst) begin
       snoop_en_reg   <= 32'h0000_000f;
@@ -82,11 +96,16 @@
       if (write_to(8'h02)) begin
         socket_map_reg <= cfg_wdata;
       end
-      reads      <= (write_to(8'h10) ? '0 : reads) + 32'(count_reads);
-      writebacks <= (write_to(8'h11) ? '0 : writebacks) + 32'(count_writebacks);
-      snoops     <= (write_to(8'h12) ? '0 : snoops) + 32'(count_snoops);
-      mem_writes <= (write_to(8'h13) ? '0 : mem_writes) + 32'(count_mem_writes);
-      errors     <= (write_to(8'h14) ? '0 : errors) + 32'(count_errors) + 32'(is_unknown);
+      reads      <= (write_to(8'h10) ? '0 : reads)
+                    + (control_freeze ? '0 : 32'(count_reads));
+      writebacks <= (write_to(8'h11) ? '0 : writebacks)
+                    + (control_freeze ? '0 : 32'(count_writebacks));
+      snoops     <= (write_to(8'h12) ? '0 : snoops)
+                    + (control_freeze ? '0 : 32'(count_snoops));
+      mem_writes <= (write_to(8'h13) ? '0 : mem_writes)
+                    + (control_freeze ? '0 : 32'(count_mem_writes));
+      errors     <= (write_to(8'h14) ? '0 : errors)
+                    + (control_freeze ? '0 : 32'(count_errors) + 32'(is_unknown));
     end
   end
 
@@ -98,6 +117,7 @@
       8'h00:   read_value = ID_VALUE;
       8'h01:   read_value = snoop_en_reg;
       8'h02:   read_value = socket_map_reg;
+      8'h03:   read_value = {31'b0, control_freeze};
       8'h10:   read_value = reads;
       8'h11:   read_value = writebacks;
       8'h12:   read_value = snoops;
