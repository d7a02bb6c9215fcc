Release 1.3: lanes taken out of service (LANE_ENABLE), RTL part.
Applied with patch -p1 to a copy of the sources; rtl/ stays release 1.2.

diff -ruN a/rtl/top/dlp_alloc.sv b/rtl/top/dlp_alloc.sv
--- a/rtl/top/dlp_alloc.sv
+++ b/rtl/top/dlp_alloc.sv
@@ -33,10 +33,13 @@
   output logic                          inc_packets,
   output logic                          inc_truncated,
   output logic                          inc_lost,
-  output logic [NUM_LANES-1:0][7:0]     lane_backlog
+  output logic [NUM_LANES-1:0][7:0]     lane_backlog,
+  input  logic [NUM_LANES-1:0]          lane_enable,
+  input  logic [NUM_LANES-1:0]          queue_near_full
 );
 
   logic [NUM_LANES-1:0][7:0] backlog;
+  logic [NUM_LANES-1:0][7:0] effective;
 
   logic                      a_valid;
   logic [6:0]                a_xing;
@@ -92,6 +95,17 @@
   // Step B: backlog sample, pairs and quads
   // ==========================================================================
 
+  // A lane out of service compares as 0xFF and one whose writer queue is
+  // nearly full as 0xFE, so either is passed over while a lane below the
+  // backlog limit remains, and a packet given to a nearly full lane is
+  // truncated and takes no queue entry
+  always_comb begin
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      effective[lane][7:1] = backlog[lane][7:1] | {7{~lane_enable[lane] | queue_near_full[lane]}};
+      effective[lane][0]   = ~lane_enable[lane] | (backlog[lane][0] & ~queue_near_full[lane]);
+    end
+  end
+
   // The previous crossing's update is registered one cycle before this step.
   // Within each group of four lanes all six comparisons run side by side, so
   // the least lane of the group is known after one comparator and a select.
@@ -105,9 +119,9 @@
         least[i] = 1'b1;
         for (int j = 0; j < 4; j++) begin
           if (j < i) begin
-            least[i] = least[i] & (backlog[4*quad+i] < backlog[4*quad+j]);
+            least[i] = least[i] & (effective[4*quad+i] < effective[4*quad+j]);
           end else if (j > i) begin
-            least[i] = least[i] & (backlog[4*quad+i] <= backlog[4*quad+j]);
+            least[i] = least[i] & (effective[4*quad+i] <= effective[4*quad+j]);
           end
         end
       end
@@ -115,7 +129,7 @@
       quad_lane_next[quad]  = '0;
       for (int i = 0; i < 4; i++) begin
         if (least[i]) begin
-          quad_value_next[quad] = quad_value_next[quad] | backlog[4*quad+i];
+          quad_value_next[quad] = quad_value_next[quad] | effective[4*quad+i];
           quad_lane_next[quad]  = quad_lane_next[quad] | 3'(4*quad+i);
         end
       end
diff -ruN a/rtl/top/dlp_apb.sv b/rtl/top/dlp_apb.sv
--- a/rtl/top/dlp_apb.sv
+++ b/rtl/top/dlp_apb.sv
@@ -25,7 +25,8 @@
   output logic [3:0]   cfg_addr,
   output logic [31:0]  cfg_wdata,
   input  logic [3:0]   cfg_rvalid,
-  input  logic [127:0] cfg_rdata
+  input  logic [127:0] cfg_rdata,
+  output logic [7:0]   lane_enable
 );
 
   logic        request;
@@ -92,7 +93,8 @@
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
     .cfg_rvalid     (cfg_rvalid),
-    .cfg_rdata      (cfg_rdata)
+    .cfg_rdata      (cfg_rdata),
+    .lane_enable    (lane_enable)
   );
 
   dlp_regs u_regs (
diff -ruN a/rtl/top/dlp_apb_core.sv b/rtl/top/dlp_apb_core.sv
--- a/rtl/top/dlp_apb_core.sv
+++ b/rtl/top/dlp_apb_core.sv
@@ -23,7 +23,8 @@
   output logic [3:0]   cfg_addr,
   output logic [31:0]  cfg_wdata,
   input  logic [3:0]   cfg_rvalid,
-  input  logic [127:0] cfg_rdata
+  input  logic [127:0] cfg_rdata,
+  output logic [7:0]   lane_enable
 );
 
   typedef enum logic [2:0] {
@@ -54,11 +55,14 @@
   logic        hit_overflow;
   logic        hit_backlog;
   logic        hit_mask;
+  logic        hit_lanes;
   logic        read_only;
   logic        decode_error;
   logic        decode_local;
   logic        access_error;
   logic        access_local;
+  logic        access_lanes;
+  logic [7:0]  lane_off;
   logic [3:0]  access_part;
   logic [31:0] cfg_read_word;
   logic        cfg_done;
@@ -165,14 +169,24 @@
   assign hit_overflow = copy_addr[11:4] == 8'h02;
   assign hit_backlog  = copy_addr[11:5] == 7'h02;
   assign hit_mask     = copy_addr[11:7] == 5'h02;
+  assign hit_lanes    = copy_addr == 12'h01C;
   assign read_only    = hit_id | hit_backlog;
 
-  assign decode_error = ~aligned
-                      | ~(hit_id | hit_counter | hit_overflow | hit_backlog | hit_mask)
-                      | (copy_write & read_only);
-  assign decode_local = hit_id | hit_counter | hit_backlog;
+  // A write that would take every lane out of service is refused
+  always_comb begin
+    if (hit_lanes) begin
+      decode_error = copy_write & (copy_wdata[7:0] == 8'd0);
+    end else begin
+      decode_error = ~aligned
+                   | ~(hit_id | hit_counter | hit_overflow | hit_backlog | hit_mask)
+                   | (copy_write & read_only);
+    end
+  end
 
-  // Select codes: 0 PACKETS, 1 TRUNCATED, 2 LOST, 3 ID, 8 + k BACKLOG[k]
+  assign decode_local = hit_id | hit_counter | hit_backlog | hit_lanes;
+
+  // Select codes: 0 PACKETS, 1 TRUNCATED, 2 LOST, 3 ID, 8 + k BACKLOG[k].
+  // LANE_ENABLE takes code 11, a backlog read, so that bits 31:8 read 0.
   dlp_clk_gate u_gate_decode (
     .clk         (clk),
     .enable      (state == DECODE || !rst_n),
@@ -184,19 +198,21 @@
     if (!rst_n) begin
       access_error <= 1'b0;
       access_local <= 1'b0;
+      access_lanes <= 1'b0;
       access_part  <= '0;
       reg_select   <= '0;
       cfg_addr     <= '0;
     end else begin
       access_error <= decode_error;
       access_local <= decode_local;
+      access_lanes <= hit_lanes;
       access_part  <= 4'b0001 << (hit_mask ? copy_addr[6:5] : copy_addr[3:2]);
       if (hit_backlog) begin
         reg_select <= {1'b1, copy_addr[4:2]};
       end else if (hit_id) begin
         reg_select <= 4'd3;
       end else begin
-        reg_select <= {2'b00, copy_addr[3:2]};
+        reg_select <= {hit_lanes, 1'b0, copy_addr[3:2]};
       end
       if (hit_mask) begin
         cfg_addr <= {1'b0, copy_addr[4:2]};
@@ -212,6 +228,21 @@
 
   assign reg_write = (state == EXECUTE) & ~access_error & access_local & copy_write;
 
+  // ==========================================================================
+  // Lane enables
+  // ==========================================================================
+
+  // Held inverted, so that a reset leaves every lane in service
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_off <= '0;
+    end else if (reg_write && access_lanes) begin
+      lane_off <= ~copy_wdata[7:0];
+    end
+  end
+
+  assign lane_enable = ~lane_off;
+
   always_comb begin
     cfg_read_word = '0;
     for (int part = 0; part < 4; part++) begin
@@ -297,8 +328,9 @@
       response_data  <= '0;
       response_error <= 1'b1;
     end else if (state == EXECUTE && access_local) begin
-      response_data  <= copy_write ? 32'd0 : reg_rdata;
-      response_error <= 1'b0;
+      response_data[31:8] <= copy_write ? 24'd0 : reg_rdata[31:8];
+      response_data[7:0]  <= copy_write ? 8'd0 : (access_lanes ? lane_enable : reg_rdata[7:0]);
+      response_error      <= 1'b0;
     end else begin
       response_data  <= copy_write ? 32'd0 : cfg_read_word;
       response_error <= 1'b0;
diff -ruN a/rtl/top/dlp_lane_writer.sv b/rtl/top/dlp_lane_writer.sv
--- a/rtl/top/dlp_lane_writer.sv
+++ b/rtl/top/dlp_lane_writer.sv
@@ -41,7 +41,8 @@
   output logic [7:0]                  write_addr,
   output logic [15:0]                 write_data,
   output logic [7:0]                  publish_pointer,
-  output logic [7:0]                  fill
+  output logic [7:0]                  fill,
+  output logic                        queue_near_full
 );
 
   // A lane is given packets back to back only while its backlog is the
@@ -553,6 +554,20 @@
     end
   end
 
+  // ==========================================================================
+  // Queue flag for the allocator
+  // ==========================================================================
+
+  // Seven entries in use leave one for the push that may still be on its
+  // way when the allocator samples this flag, so the queue never overflows
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_near_full <= 1'b0;
+    end else begin
+      queue_near_full <= (tail - head) >= (QUEUE_BITS+1)'(QUEUE_DEPTH - 1);
+    end
+  end
+
   // ==========================================================================
   // Assertions
   // ==========================================================================
diff -ruN a/rtl/top/dlp_top.sv b/rtl/top/dlp_top.sv
--- a/rtl/top/dlp_top.sv
+++ b/rtl/top/dlp_top.sv
@@ -120,6 +120,8 @@
   logic                               inc_truncated;
   logic                               inc_lost;
   logic [NUM_LANES-1:0][7:0]          lane_backlog;
+  logic [NUM_LANES-1:0]               lane_enable;
+  logic [NUM_LANES-1:0]               queue_near_full;
   logic                               done_valid;
   logic [2:0]                         done_lane;
   logic [15:0]                        done_crc;
@@ -197,7 +199,8 @@
     .cfg_addr      (cfg_addr),
     .cfg_wdata     (cfg_wdata),
     .cfg_rvalid    (cfg_rvalid),
-    .cfg_rdata     (cfg_rdata)
+    .cfg_rdata     (cfg_rdata),
+    .lane_enable   (lane_enable)
   );
 
   // ==========================================================================
@@ -445,8 +448,10 @@
     .release_xing  (release_xing),
     .inc_packets   (inc_packets),
     .inc_truncated (inc_truncated),
-    .inc_lost      (inc_lost),
-    .lane_backlog  (lane_backlog)
+    .inc_lost        (inc_lost),
+    .lane_backlog    (lane_backlog),
+    .lane_enable     (lane_enable),
+    .queue_near_full (queue_near_full)
   );
 
   dlp_crc_combine u_crc_combine (
@@ -561,7 +566,8 @@
       .write_addr      (write_addr[lane]),
       .write_data      (write_data[lane]),
       .publish_pointer (publish_pointer[lane]),
-      .fill            (fill[lane])
+      .fill            (fill[lane]),
+      .queue_near_full (queue_near_full[lane])
     );
 
     dlp_lane_fifo u_fifo (
