--- a/tb/vpc_tb.sv
+++ b/tb/vpc_tb.sv
@@ -50,6 +50,7 @@
   localparam logic [15:0] ADDR_VP_OFFSET_X = 16'h0008;
   localparam logic [15:0] ADDR_CULL_CTRL = 16'h0018;
   localparam logic [15:0] ADDR_SAMPLE_POS = 16'h001C;
+  localparam logic [31:0] SAMPLE_POS_RESET = 32'h8888_8888;
   localparam logic [15:0] ADDR_STATUS = 16'h0020;
   localparam logic [15:0] ADDR_PRIM_COUNT = 16'h0024;
 
@@ -2195,16 +2196,19 @@
         end
         poll_last[which] = int'(data);
         poll_reads++;
-        reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS during traffic");
+        reg_expect(ADDR_SAMPLE_POS, SAMPLE_POS_RESET, "SAMPLE_POS during traffic");
         which = (which + 1) % 5;
       end
     endtask
 
     task idle_register_checks();
       logic [31:0] data;
-      reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS");
+      reg_expect(ADDR_SAMPLE_POS, SAMPLE_POS_RESET, "SAMPLE_POS");
       reg_write_wait(ADDR_SAMPLE_POS, 32'hFFFF_FFFF);
-      reg_expect(ADDR_SAMPLE_POS, 32'h0, "SAMPLE_POS after a write");
+      reg_expect(ADDR_SAMPLE_POS, 32'hFFFF_FFFF, "SAMPLE_POS after a write");
+
+      // Put the samples back at the pixel centers, which the cases expect
+      reg_write_wait(ADDR_SAMPLE_POS, SAMPLE_POS_RESET);
       reg_write_wait(16'h0040, 32'hDEAD_BEEF);
       reg_expect(16'h0040, 32'h0, "unmapped 0040 after a write");
       reg_write_wait(16'hFFFC, 32'h1234_5678);
@@ -2385,7 +2389,6 @@
       quiet_access(1'b1, 16'h003C, 32'h5A5A_5A5A, 32'h0);
       quiet_access(1'b1, 16'h0040, 32'h0000_0001, 32'h0);
       quiet_access(1'b1, 16'hFFFC, 32'h8000_0000, 32'h0);
-      quiet_access(1'b1, ADDR_SAMPLE_POS, 32'h1234_5678, 32'h0);
     endtask
 
     // Access each address that starts no handshake, a share of them in each case; a core register only by
@@ -2396,7 +2399,7 @@
       quiet_access(1'b0, 16'h0038, 32'h0, 32'h0);
       quiet_access(1'b0, 16'h003C, 32'h0, 32'h0);
       addresses = '{16'h0038, 16'h003C, 16'h003B, 16'h0040, 16'h0044, 16'h007C, 16'h0080, 16'h00FC, 16'h0100,
-                    16'h0420, 16'h1000, 16'h4020, 16'h8024, 16'hFFE0, 16'hFFFC, ADDR_SAMPLE_POS, ADDR_STATUS,
+                    16'h0420, 16'h1000, 16'h4020, 16'h8024, 16'hFFE0, 16'hFFFC, ADDR_STATUS,
                     16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034};
       for (item = share - 1; item < addresses.size(); item += ARITH_SETS) begin
         if (addresses[item][15:2] < ADDR_STATUS[15:2] || addresses[item][15:2] > 14'h000D) begin
