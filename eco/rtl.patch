diff -ruN a/rtl/vpc.sv b/rtl/vpc.sv
--- a/rtl/vpc.sv
+++ b/rtl/vpc.sv
@@ -44,6 +44,7 @@
   logic [31:0]                   cfg_gb_x;
   logic [31:0]                   cfg_gb_y;
   logic [4:0]                    cfg_cull_ctrl;
+  logic [31:0]                   cfg_sample_pos;
   logic                          publish;
   logic                          publish_done;
   logic                          fetch;
@@ -61,6 +62,7 @@
   logic [31:0]                   gb_x;
   logic [31:0]                   gb_y;
   logic [4:0]                    cull_ctrl;
+  logic [31:0]                   lane_sample_pos;
   logic [191:0]                  core_status;
 
   logic                          xform_in_valid;
@@ -161,6 +163,7 @@
     .cfg_gb_x         (cfg_gb_x),
     .cfg_gb_y         (cfg_gb_y),
     .cfg_cull_ctrl    (cfg_cull_ctrl),
+    .cfg_sample_pos   (cfg_sample_pos),
     .publish          (publish),
     .publish_done     (publish_done),
     .fetch            (fetch),
@@ -179,6 +182,7 @@
     .cfg_gb_x         (cfg_gb_x),
     .cfg_gb_y         (cfg_gb_y),
     .cfg_cull_ctrl    (cfg_cull_ctrl),
+    .cfg_sample_pos   (cfg_sample_pos),
     .publish          (publish),
     .publish_done     (publish_done),
     .fetch            (fetch),
@@ -198,6 +202,7 @@
     .gb_x             (gb_x),
     .gb_y             (gb_y),
     .cull_ctrl        (cull_ctrl),
+    .lane_sample_pos  (lane_sample_pos),
     .core_status      (core_status)
   );
 
@@ -326,6 +331,7 @@
       .issue_slots     (issue_slots[lane]),
       .issue_tag       (issue_tag[lane]),
       .issue_cull_ctrl (issue_cull_ctrl),
+      .sample_pos      (lane_sample_pos),
       .pos_rd_en       (pos_rd_en[lane]),
       .pos_rd_addr     (pos_rd_addr[lane]),
       .pos_rd_data     (pos_rd_data[lane]),
diff -ruN a/rtl/vpc_cfg_cdc.sv b/rtl/vpc_cfg_cdc.sv
--- a/rtl/vpc_cfg_cdc.sv
+++ b/rtl/vpc_cfg_cdc.sv
@@ -10,6 +10,7 @@
   input  logic [31:0]  cfg_gb_x,
   input  logic [31:0]  cfg_gb_y,
   input  logic [4:0]   cfg_cull_ctrl,
+  input  logic [31:0]  cfg_sample_pos,
   input  logic         publish,
   output logic         publish_done,
   input  logic         fetch,
@@ -29,10 +30,11 @@
   output logic [31:0]  gb_x,
   output logic [31:0]  gb_y,
   output logic [4:0]   cull_ctrl,
+  output logic [31:0]  lane_sample_pos,
   input  logic [191:0] core_status
 );
 
-  localparam int SET_WIDTH = 181;
+  localparam int SET_WIDTH = 213;
 
   // A configuration reset can drop req or status_req while the core is still
   // acting on it, and the core may then take a copy and raise its ack for a few
@@ -62,6 +64,8 @@
   logic                 status_ack_sync;
   logic                 fetch_pending;
   logic                 fetch_start;
+  logic [31:0]          sample_pos;
+  logic [5:1]           take_delay;
 
   // Synchronize the core levels
   vpc_sync u_ack_sync (
@@ -128,7 +132,7 @@
   // Load the holding register
   always_ff @(posedge cfg_clk) begin
     if (start) begin
-      holding_set <= {cfg_cull_ctrl, cfg_gb_y, cfg_gb_x, cfg_offset_y, cfg_offset_x, cfg_scale_y, cfg_scale_x};
+      holding_set <= {cfg_sample_pos, cfg_cull_ctrl, cfg_gb_y, cfg_gb_x, cfg_offset_y, cfg_offset_x, cfg_scale_y, cfg_scale_x};
     end
   end
 
@@ -180,7 +184,26 @@
   );
 
   always_ff @(posedge set_clk) begin
-    {cull_ctrl, gb_y, gb_x, offset_y, offset_x, scale_y, scale_x} <= holding_set;
+    {sample_pos, cull_ctrl, gb_y, gb_x, offset_y, offset_x, scale_y, scale_x} <= holding_set;
+  end
+
+  // Delay the take to the lanes' small-primitive test
+  // A primitive takes CULL_CTRL at issue and reaches the test's second stage five
+  // cycles later, and no stage in between can stall. The lane copy is therefore
+  // loaded five cycles after the shadow, so that each primitive sees the positions
+  // of the set it issued with. The delay must follow the lane depth.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      take_delay <= '0;
+    end else begin
+      take_delay <= {take_delay[4:1], take};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (take_delay[5]) begin
+      lane_sample_pos <= sample_pos;
+    end
   end
 
   // Run the configuration side of the status fetch
diff -ruN a/rtl/vpc_cull_lane.sv b/rtl/vpc_cull_lane.sv
--- a/rtl/vpc_cull_lane.sv
+++ b/rtl/vpc_cull_lane.sv
@@ -12,6 +12,7 @@
   input  logic [20:0]      issue_slots,
   input  logic [15:0]      issue_tag,
   input  logic [4:0]       issue_cull_ctrl,
+  input  logic [31:0]      sample_pos,
   output logic             pos_rd_en,
   output logic [2:0][6:0]  pos_rd_addr,
   input  logic [2:0][63:0] pos_rd_data,
@@ -250,7 +251,7 @@
     area <= signed'(final_rows[0] + final_rows[1]);
   end
 
-  // Test the bounding box against pixel centers
+  // Test the bounding box against the sample positions
   vpc_clock_gate u_small_gate (
     .clk     (clk),
     .en      ((valid[3] & setup[3]) | (valid[4] & setup[4])),
@@ -259,14 +260,15 @@
   );
 
   vpc_smallprim u_smallprim (
-    .clk       (small_clk),
-    .x0        (position_edge[0][23:0]),
-    .y0        (position_edge[0][47:24]),
-    .x1        (position_edge[1][23:0]),
-    .y1        (position_edge[1][47:24]),
-    .x2        (position_edge[2][23:0]),
-    .y2        (position_edge[2][47:24]),
-    .no_sample (no_sample)
+    .clk        (small_clk),
+    .sample_pos (sample_pos),
+    .x0         (position_edge[0][23:0]),
+    .y0         (position_edge[0][47:24]),
+    .x1         (position_edge[1][23:0]),
+    .y1         (position_edge[1][47:24]),
+    .x2         (position_edge[2][23:0]),
+    .y2         (position_edge[2][47:24]),
+    .no_sample  (no_sample)
   );
 
   // Read the depth copies in time for the output register
diff -ruN a/rtl/vpc_regs.sv b/rtl/vpc_regs.sv
--- a/rtl/vpc_regs.sv
+++ b/rtl/vpc_regs.sv
@@ -16,6 +16,7 @@
   output logic [31:0]  cfg_gb_x,
   output logic [31:0]  cfg_gb_y,
   output logic [4:0]   cfg_cull_ctrl,
+  output logic [31:0]  cfg_sample_pos,
   output logic         publish,
   input  logic         publish_done,
   output logic         fetch,
@@ -25,6 +26,7 @@
 );
 
   localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
+  localparam logic [31:0] PIXEL_CENTERS = 32'h8888_8888;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -56,7 +58,7 @@
   end
 
   // Decode the word address
-  assign settings_hit = (word_q[13:3] == '0) && (word_q[2:0] != 3'd7);
+  assign settings_hit = (word_q[13:3] == '0);
   assign core_hit = (word_q[13:4] == '0) && word_q[3] && (word_q[2:0] <= 3'd5);
 
   // Find the requests that need a handshake
@@ -74,7 +76,7 @@
       3'd4: settings_word = cfg_gb_x;
       3'd5: settings_word = cfg_gb_y;
       3'd6: settings_word = {27'd0, cfg_cull_ctrl};
-      default: settings_word = '0;
+      default: settings_word = cfg_sample_pos;
     endcase
   end
 
@@ -157,13 +159,14 @@
   // Update the settings registers
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
-      cfg_scale_x   <= FP32_ONE;
-      cfg_scale_y   <= FP32_ONE;
-      cfg_offset_x  <= '0;
-      cfg_offset_y  <= '0;
-      cfg_gb_x      <= FP32_ONE;
-      cfg_gb_y      <= FP32_ONE;
-      cfg_cull_ctrl <= '0;
+      cfg_scale_x    <= FP32_ONE;
+      cfg_scale_y    <= FP32_ONE;
+      cfg_offset_x   <= '0;
+      cfg_offset_y   <= '0;
+      cfg_gb_x       <= FP32_ONE;
+      cfg_gb_y       <= FP32_ONE;
+      cfg_cull_ctrl  <= '0;
+      cfg_sample_pos <= PIXEL_CENTERS;
     end else if (write_settings) begin
       case (word_q[2:0])
         3'd0: cfg_scale_x <= wdata_q;
@@ -172,7 +175,8 @@
         3'd3: cfg_offset_y <= wdata_q[23:0];
         3'd4: cfg_gb_x <= wdata_q;
         3'd5: cfg_gb_y <= wdata_q;
-        default: cfg_cull_ctrl <= wdata_q[4:0];
+        3'd6: cfg_cull_ctrl <= wdata_q[4:0];
+        3'd7: cfg_sample_pos <= wdata_q;
       endcase
     end
   end
diff -ruN a/rtl/vpc_smallprim.sv b/rtl/vpc_smallprim.sv
--- a/rtl/vpc_smallprim.sv
+++ b/rtl/vpc_smallprim.sv
@@ -2,6 +2,7 @@
 
 module vpc_smallprim (
   input  logic        clk,
+  input  logic [31:0] sample_pos,
   input  logic [23:0] x0,
   input  logic [23:0] y0,
   input  logic [23:0] x1,
@@ -21,14 +22,12 @@
   logic signed [23:0] low_y;
   logic signed [23:0] high_y;
 
-  logic signed [24:0] right_edge;
-  logic signed [24:0] left_edge;
-  logic signed [24:0] top_edge;
-  logic signed [24:0] bottom_edge;
-  logic signed [16:0] last_column;
-  logic signed [16:0] first_column;
-  logic signed [16:0] last_row;
-  logic signed [16:0] first_row;
+  logic               same_x;
+  logic               next_x;
+  logic               same_y;
+  logic               next_y;
+  logic [3:0]         hold_x;
+  logic [3:0]         hold_y;
 
   // Find the bounding box from all three comparisons at once
   always_comb begin
@@ -84,20 +83,48 @@
     max_y <= high_y;
   end
 
-  // Find the first and last pixel centers inside the box
-  assign left_edge   = 25'(min_x) + 25'sd127;
-  assign right_edge  = 25'(max_x) - 25'sd128;
-  assign bottom_edge = 25'(min_y) + 25'sd127;
-  assign top_edge    = 25'(max_y) - 25'sd128;
-
-  assign first_column = 17'(left_edge >>> 8);
-  assign last_column  = 17'(right_edge >>> 8);
-  assign first_row    = 17'(bottom_edge >>> 8);
-  assign last_row     = 17'(top_edge >>> 8);
+  // Tell pixel distances 0, 1 and 2 or more apart without a subtract
+  // next_x is set when the pixel index of max plus the inverted index of min is 0
+  // modulo 2^16. That sum is found bitwise from the carries it needs, so no carry
+  // chain is built.
+  assign same_x = (max_x[23:8] == min_x[23:8]);
+  assign same_y = (max_y[23:8] == min_y[23:8]);
+  assign next_x = ((max_x[23:8] ^ ~min_x[23:8]) == {max_x[22:8] | ~min_x[22:8], 1'b0});
+  assign next_y = ((max_y[23:8] ^ ~min_y[23:8]) == {max_y[22:8] | ~min_y[22:8], 1'b0});
+
+  // Find the sample columns and rows inside the box
+  // The first sample column at or above min lies a pixel on when min[7:0] is past
+  // it, and the last one at or below max a pixel back when max[7:4] falls short of
+  // it. The box holds the column when the pixel distance covers both steps.
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      logic [3:0] column;
+      logic [3:0] row;
+      logic       first_column_late;
+      logic       last_column_early;
+      logic       first_row_late;
+      logic       last_row_early;
+
+      column = sample_pos[8*k +: 4];
+      row    = sample_pos[8*k+4 +: 4];
+
+      first_column_late = min_x[7:0] > {column, 4'd0};
+      last_column_early = max_x[7:4] < column;
+      first_row_late    = min_y[7:0] > {row, 4'd0};
+      last_row_early    = max_y[7:4] < row;
+
+      hold_x[k] = (!first_column_late && !last_column_early) ||
+                  (!same_x && !(first_column_late && last_column_early)) ||
+                  (!same_x && !next_x);
+      hold_y[k] = (!first_row_late && !last_row_early) ||
+                  (!same_y && !(first_row_late && last_row_early)) ||
+                  (!same_y && !next_y);
+    end
+  end
 
-  // Flag a box that holds no center column or no center row
+  // Flag a box that holds none of the four samples
   always_ff @(posedge clk) begin
-    no_sample <= (last_column < first_column) | (last_row < first_row);
+    no_sample <= !(|(hold_x & hold_y));
   end
 
 endmodule
