diff -ruN a/rtl/dsync.sv b/rtl/dsync.sv
--- a/rtl/dsync.sv
+++ b/rtl/dsync.sv
@@ -98,6 +98,7 @@
   logic [NUM_CHAN-1:0][15:0]      cfg_gain;
   logic [NUM_CHAN-1:0][31:0]      cfg_lockwin;
   logic [NUM_CHAN-1:0][2:0]       clr_sticky;
+  logic [NUM_CHAN-1:0]            clr_lost;
 
   // channel outputs, before and after the clamps
   logic [NUM_CHAN-1:0]            chan_valid;
@@ -292,6 +293,7 @@
       .cfg_gain    (cfg_gain[c]),
       .cfg_lockwin (cfg_lockwin[c]),
       .clr_sticky  (clr_sticky[c]),
+      .clr_lost    (clr_lost[c]),
       .ser_valid   (chan_valid[c]),
       .ser_data    (chan_data[c]),
       .ser_freq    (chan_freq[c]),
@@ -329,8 +331,17 @@
                 status_out[c][4:0]})
       );
 
+      // STATUS[5] of release 1.2 has a clamp of its own, so that the clamps above keep their bits
+      dsync_clamp #(
+        .WIDTH (1)
+      ) u_clamp_lost (
+        .pass (clamp_pass[c]),
+        .d    (chan_status[c][5]),
+        .q    (status_out[c][5])
+      );
+
       assign status_out[c][31:30] = '0;
-      assign status_out[c][15:5]  = '0;
+      assign status_out[c][15:6]  = '0;
     end
 
     assign ser_freq[32*c +: 32] = freq_out[c];
@@ -380,7 +391,8 @@
     .cfg_target      (cfg_target),
     .cfg_gain        (cfg_gain),
     .cfg_lockwin     (cfg_lockwin),
-    .clr_sticky      (clr_sticky)
+    .clr_sticky      (clr_sticky),
+    .clr_lost        (clr_lost)
   );
 
   // Scan chains are stitched after placement; the ports are tied off until then
diff -ruN a/rtl/dsync.upf b/rtl/dsync.upf
--- a/rtl/dsync.upf
+++ b/rtl/dsync.upf
@@ -40,8 +40,9 @@
 
 # Isolation
 # The library has no isolation cells, so the RTL instantiates the clamps. Every PD_SW output passes a
-# dsync_clamp in the top (gen_out[c].g_clamp.u_clamp, one sg13g2_and2_1 per bit on VDD). Each switched
-# channel has its own enable, u_pwr/clamp_pass[c], low while sw_iso is set. No cell is to be inserted.
+# dsync_clamp in the top (gen_out[c].g_clamp.u_clamp, one sg13g2_and2_1 per bit on VDD, and from
+# release 1.2 gen_out[c].g_clamp.u_clamp_lost for STATUS[5]). Each switched channel has its own
+# enable, u_pwr/clamp_pass[c], low while sw_iso is set. No cell is to be inserted.
 set_isolation ISO_SW3 -domain PD_SW \
   -elements {gen_chan[3].u_chan} \
   -applies_to outputs \
diff -ruN a/rtl/dsync_chan.sv b/rtl/dsync_chan.sv
--- a/rtl/dsync_chan.sv
+++ b/rtl/dsync_chan.sv
@@ -22,6 +22,7 @@
     input  logic [15:0]  cfg_gain,
     input  logic [31:0]  cfg_lockwin,
     input  logic [2:0]   clr_sticky,
+    input  logic         clr_lost,
 
     output logic         ser_valid,
     output logic [39:0]  ser_data,
@@ -31,6 +32,7 @@
 
     logic        restart;
     logic        writing;
+    logic        lost;
     logic [4:0]  accept_count;
     logic [1:0]  write_valid;
     logic [9:0]  write_word;
@@ -74,6 +76,7 @@
         .rate_valid   (rate_valid),
         .restart      (restart),
         .writing      (writing),
+        .lost         (lost),
         .accept_count (accept_count),
         .write_valid  (write_valid),
         .write_word   (write_word),
@@ -167,6 +170,8 @@
         .underflow   (underflow),
         .lock_lost   (lock_lost),
         .clr_sticky  (clr_sticky),
+        .lost        (lost),
+        .clr_lost    (clr_lost),
         .running     (running),
         .locked      (locked),
         .fill        (fill),
diff -ruN a/rtl/dsync_pack.sv b/rtl/dsync_pack.sv
--- a/rtl/dsync_pack.sv
+++ b/rtl/dsync_pack.sv
@@ -19,6 +19,7 @@
     input  logic         restart,
 
     output logic         writing,
+    output logic         lost,
     output logic [4:0]   accept_count,
     output logic [1:0]   write_valid,
     output logic [9:0]   write_word,
@@ -65,6 +66,10 @@
     assign accept       = beat_match & (writing | start) & ~stop;
     assign accept_count = accept ? bus_count : 5'd0;
 
+    // A writing channel stopped by a loss of rate valid or by a beat with Cm unknown or 0, and not
+    // by the restart of an overflow or underflow (release 1.2)
+    assign lost         = writing & ~restart & (~rate_valid | (beat_match & ~cm_known));
+
     // Complete words
     assign write_valid[0] = combine_count[4] | combine_count[3];
     assign write_valid[1] = combine_count[4];
diff -ruN a/rtl/dsync_regbank.sv b/rtl/dsync_regbank.sv
--- a/rtl/dsync_regbank.sv
+++ b/rtl/dsync_regbank.sv
@@ -43,7 +43,8 @@
   output logic [NUM_CHAN-1:0][13:0]     cfg_target,
   output logic [NUM_CHAN-1:0][15:0]     cfg_gain,
   output logic [NUM_CHAN-1:0][31:0]     cfg_lockwin,
-  output logic [NUM_CHAN-1:0][2:0]      clr_sticky
+  output logic [NUM_CHAN-1:0][2:0]      clr_sticky,
+  output logic [NUM_CHAN-1:0]           clr_lost
 );
 
   localparam int FIRST_SW = NUM_CHAN - NUM_CHAN / 2;
@@ -97,6 +98,7 @@
   logic [NUM_CHAN-1:0]     crc5_hit;
 
   logic [NUM_CHAN-1:0][4:0]  stage_flags;
+  logic [NUM_CHAN-1:0]       stage_lost;
   logic [NUM_CHAN-1:0][13:0] stage_fill;
   logic [NUM_CHAN-1:0][15:0] stage_length;
   logic [NUM_CHAN-1:0][15:0] stage_restarts;
@@ -219,6 +221,23 @@
       end
     end
 
+    // STATUS[5], stopped without a flag, cleared by a write of 1 (release 1.2)
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        clr_lost[c] <= 1'b0;
+      end else begin
+        clr_lost[c] <= wr_chan && wr_index == 8'h08 && wr_data[5];
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage_lost[c] <= 1'b0;
+      end else begin
+        stage_lost[c] <= chan_status[c][5];
+      end
+    end
+
     // JC errors registered per channel ahead of the flags and counters
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -327,6 +346,7 @@
       readable[16 * c + 24][2:0]   = stage_flags[c][2:0];
       readable[16 * c + 24][3]     = crc8_flag[c];
       readable[16 * c + 24][4]     = crc5_flag[c];
+      readable[16 * c + 24][5]     = stage_lost[c];
       readable[16 * c + 24][9:8]   = stage_flags[c][4:3];
       readable[16 * c + 24][10]    = stage_rate_valid[c];
       readable[16 * c + 24][12:11] = stage_rate_code[c];
diff -ruN a/rtl/dsync_ring.sv b/rtl/dsync_ring.sv
--- a/rtl/dsync_ring.sv
+++ b/rtl/dsync_ring.sv
@@ -46,7 +46,8 @@
   output logic [NUM_CHAN-1:0][13:0]     cfg_target,
   output logic [NUM_CHAN-1:0][15:0]     cfg_gain,
   output logic [NUM_CHAN-1:0][31:0]     cfg_lockwin,
-  output logic [NUM_CHAN-1:0][2:0]      clr_sticky
+  output logic [NUM_CHAN-1:0][2:0]      clr_sticky,
+  output logic [NUM_CHAN-1:0]           clr_lost
 );
 
   localparam int WORDS = (NUM_CHAN + 1) * 16;
@@ -330,7 +331,8 @@
     .cfg_target      (cfg_target),
     .cfg_gain        (cfg_gain),
     .cfg_lockwin     (cfg_lockwin),
-    .clr_sticky      (clr_sticky)
+    .clr_sticky      (clr_sticky),
+    .clr_lost        (clr_lost)
   );
 
 endmodule
diff -ruN a/rtl/dsync_status.sv b/rtl/dsync_status.sv
--- a/rtl/dsync_status.sv
+++ b/rtl/dsync_status.sv
@@ -10,6 +10,8 @@
     input  logic        underflow,
     input  logic        lock_lost,
     input  logic [2:0]  clr_sticky,
+    input  logic        lost,
+    input  logic        clr_lost,
 
     input  logic        running,
     input  logic        locked,
@@ -22,6 +24,7 @@
 
     logic [2:0]  event_set;
     logic [2:0]  sticky;
+    logic        lost_sticky;
     logic        error;
     logic [15:0] restarts;
 
@@ -46,6 +49,16 @@
         end
     end
 
+    // Stop without a flag: loss of rate valid or a beat with Cm unknown or 0 (release 1.2); a new
+    // event wins over its clear
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lost_sticky <= 1'b0;
+        end else begin
+            lost_sticky <= lost | (lost_sticky & ~clr_lost);
+        end
+    end
+
     // Status vector
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -54,7 +67,8 @@
             status[2:0]   <= sticky;
             status[3]     <= running;
             status[4]     <= locked;
-            status[15:5]  <= 11'd0;
+            status[5]     <= lost_sticky;
+            status[15:6]  <= 10'd0;
             status[29:16] <= fill;
             status[31:30] <= 2'd0;
             status[47:32] <= line_length;
