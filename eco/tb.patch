diff -ruN a/tb/dsync_tb.sv b/tb/dsync_tb.sv
--- a/tb/dsync_tb.sv
+++ b/tb/dsync_tb.sv
@@ -167,6 +167,12 @@
     always @(posedge clk_core)
         cycle <= cycle + 1;
 
+    // time of the latest rising edge of clk_core, for the phase of clk_ring against it
+    realtime core_rise;
+
+    always @(posedge clk_core)
+        core_rise = $realtime;
+
     // -------------------------------------------------------------------------
     // Failures
     // -------------------------------------------------------------------------
@@ -726,9 +732,15 @@
     bit                preset_on;
     int                preset_code [MAX_CHAN];
 
+    // STATUS[5] as the tests expect it: set where they stop a channel without
+    // a flag, cleared by core reset, a disable or a write of 1
+    bit                lost_flag   [MAX_CHAN];
+
     task automatic reset_both();
         rst_core_n    = 1'b0;
         rst_ring_n    = 1'b0;
+        for (int c = 0; c < MAX_CHAN; c++)
+            lost_flag[c] = 1'b0;
         repeat (6) @(negedge clk_ring);
         #(7.1);
         rst_ring_n = 1'b1;
@@ -906,6 +918,9 @@
                 fail($sformatf("channel %0d STATUS %08h not running", c, data));
             if (!crc_errors[c] && data[4:3] != 2'd0)
                 fail($sformatf("channel %0d STATUS %08h has CRC flags", c, data));
+            if (data[5] != lost_flag[c])
+                fail($sformatf("channel %0d STATUS %08h, stopped without a flag should be %0b", c, data,
+                               lost_flag[c]));
             if (data[10] != 1'b1 || data[12:11] != 2'(rate_of[c]))
                 fail($sformatf("channel %0d STATUS %08h rate not %0d", c, data, rate_of[c]));
             if (data[16])
@@ -969,24 +984,35 @@
         end
     endtask
 
-    // statuses seen after a reset, against the limits of the crossings
-    task automatic read_after_reset(longint rise, string which);
+    // one read answered after a reset, against the limits of the crossings;
+    // 1 once it is answered done
+    function automatic bit answer_after_reset(int id, bit [3:0] status, bit [31:0] data, longint rise,
+                                              string which, bit [31:0] mask, bit [31:0] value);
+        longint head;
+        head = ring.packet_head[id];
+        $display("read of %04h %0d ring cycles after the %s reset rose: status %0d, data %08h", ring.packet_in[id][1],
+                 head - rise, which, status, data);
+        if (status == 4'd3 && head > rise + 8)
+            fail($sformatf("not ready %0d ring cycles after the %s reset rose", head - rise, which));
+        if (status == 4'd2 && head > rise + 32)
+            fail($sformatf("retry %0d ring cycles after the %s reset rose", head - rise, which));
+        if (status == 4'd0 || status > 4'd3)
+            fail($sformatf("read %0d ring cycles after the %s reset answered %0d", head - rise, which, status));
+        if (status == 4'd1 && (data & mask) != (value & mask))
+            fail($sformatf("%04h reads %08h after the %s reset, expected %08h under mask %08h",
+                           ring.packet_in[id][1], data, which, value, mask));
+        return status == 4'd1;
+    endfunction
+
+    task automatic read_after_reset(longint rise, string which, bit [15:0] address, bit [31:0] mask,
+                                    bit [31:0] value);
         bit [3:0]  status;
         bit [31:0] data;
         int        id;
-        longint    head;
         for (int attempt = 0; attempt < 40; attempt++) begin
-            ring.access(1'b0, ID, 32'd0, status, data, id);
-            head = ring.packet_head[id];
-            if (status == 4'd3 && head > rise + 8)
-                fail($sformatf("not ready %0d ring cycles after the %s reset rose", head - rise, which));
-            if (status == 4'd2 && head > rise + 32)
-                fail($sformatf("retry %0d ring cycles after the %s reset rose", head - rise, which));
-            if (status == 4'd1) begin
-                if (data != 32'h4453_0000 + nchan)
-                    fail($sformatf("ID reads %08h after the %s reset", data, which));
+            ring.access(1'b0, address, 32'd0, status, data, id);
+            if (answer_after_reset(id, status, data, rise, which, mask, value))
                 return;
-            end
         end
         fail($sformatf("no read answered done after the %s reset", which));
     endtask
@@ -1208,8 +1234,9 @@
         expect_reg(chan_reg(0, ERRCNT), 32'hFFFF_FFFF, 32'(demux.framer[0].sent_crc8), "channel 0 ERRCNT");
         expect_reg(chan_reg(1, ERRCNT), 32'hFFFF_FFFF, 32'(demux.framer[1].sent_crc5) << 16, "channel 1 ERRCNT");
         expect_reg(chan_reg(2, ERRCNT), 32'hFFFF_FFFF, 32'd0, "channel 2 ERRCNT");
-        expect_reg(chan_reg(0, STATUS), 32'h18, 32'h08, "channel 0 STATUS");
-        expect_reg(chan_reg(1, STATUS), 32'h18, 32'h10, "channel 1 STATUS");
+        // a JC that fails keeps Cm, so the channels keep running and STATUS[5] stays clear
+        expect_reg(chan_reg(0, STATUS), 32'h3F, 32'h08, "channel 0 STATUS");
+        expect_reg(chan_reg(1, STATUS), 32'h3F, 32'h10, "channel 1 STATUS");
         for (int c = 0; c < 2; c++) begin
             reg_read(chan_reg(c, CM), data);
             if (int'(data[13:0]) != demux.framer[c].cm_cur && int'(data[13:0]) != demux.framer[c].cm_prev)
@@ -1235,17 +1262,24 @@
             fail($sformatf("channel 0 started %0d times, ran %0d times, around a frame with Cm 0", score.starts[0],
                            loop_runs[0]));
         wait_cycles(1000);
+        lost_flag[0] = 1'b1;
         expect_reg(chan_reg(0, RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS after a frame with Cm 0");
+        expect_reg(chan_reg(0, STATUS), 32'h3F, 32'h28, "channel 0 STATUS after a frame with Cm 0");
 
-        // write 1 to clear, one flag at a time
-        reg_write(chan_reg(0, STATUS), 32'h08);
-        expect_reg(chan_reg(0, STATUS), 32'h1F, 32'h00, "channel 0 STATUS after clearing CRC-8");
+        // write 1 to clear, one flag at a time; writes of 0 and of the other bits leave STATUS[5]
+        reg_write(chan_reg(0, STATUS), 32'h0);
+        expect_reg(chan_reg(0, STATUS), 32'h3F, 32'h28, "channel 0 STATUS after a write of 0");
+        reg_write(chan_reg(0, STATUS), 32'hFFFF_FFDF);
+        expect_reg(chan_reg(0, STATUS), 32'h3F, 32'h20, "channel 0 STATUS after clearing every flag but STATUS[5]");
         expect_reg(chan_reg(0, TARGET), 32'hFFFF_FFFF, 32'd4096, "channel 0 TARGET after a write to STATUS");
         expect_reg(chan_reg(0, CFG), 32'hFFFF_FFFF, 32'h12, "channel 0 CFG after a write to STATUS");
+        reg_write(chan_reg(0, STATUS), 32'h20);
+        lost_flag[0] = 1'b0;
+        expect_reg(chan_reg(0, STATUS), 32'h3F, 32'h00, "channel 0 STATUS after clearing STATUS[5]");
         reg_write(chan_reg(1, STATUS), 32'h08);
-        expect_reg(chan_reg(1, STATUS), 32'h1F, 32'h10, "channel 1 STATUS after clearing CRC-8 only");
+        expect_reg(chan_reg(1, STATUS), 32'h3F, 32'h10, "channel 1 STATUS after clearing CRC-8 only");
         reg_write(chan_reg(1, STATUS), 32'h10);
-        expect_reg(chan_reg(1, STATUS), 32'h1F, 32'h00, "channel 1 STATUS after clearing CRC-5");
+        expect_reg(chan_reg(1, STATUS), 32'h3F, 32'h00, "channel 1 STATUS after clearing CRC-5");
         wait_cycles(500);
         check_clean(5'b00111, 5'b00000);
     endtask
@@ -1257,8 +1291,8 @@
     // Every loop locked, then the starved channels underflow and the others
     // lose their rate through a window that holds no mean. Rate valid falls
     // at the second decision at the latest, every frame at rate_log2 0, and
-    // the channel stops without a flag or count. The underflow sets its flag
-    // alone and counts once; disabling the channel clears both.
+    // the channel stops with STATUS[5] set and no count. The underflow sets
+    // its flag alone and counts once; disabling the channel clears both.
     task automatic stop_locked(bit [MAX_CHAN-1:0] starve);
         longint last_seen [MAX_CHAN];
         real    share     [MAX_CHAN];
@@ -1288,7 +1322,10 @@
         for (int c = 0; c < nchan; c++) begin
             if (last_valid[c] != last_seen[c])
                 fail($sformatf("channel %0d sent pairs after it should have stopped", c));
-            expect_reg(chan_reg(c, STATUS), starve[c] ? 32'h0000_0307 : 32'h0001_0707, starve[c] ? 32'h2 : 32'h0,
+            if (!starve[c])
+                lost_flag[c] = 1'b1;
+            expect_reg(chan_reg(c, STATUS), starve[c] ? 32'h0000_0327 : 32'h0001_0727,
+                       (starve[c] ? 32'h2 : 32'h0) | (32'(lost_flag[c]) << 5),
                        starve[c] ? "STATUS after an underflow of a locked channel" : "STATUS without a rate");
             expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, starve[c] ? 32'h1 : 32'h0,
                        starve[c] ? "RESTARTS after an underflow" : "RESTARTS after a loss of rate");
@@ -1296,7 +1333,8 @@
         reg_write(CTRL, 32'(all_chans() & ~starve));
         for (int c = 0; c < nchan; c++) begin
             if (starve[c]) begin
-                expect_reg(chan_reg(c, STATUS), 32'h0000_0307, 32'h0, "STATUS of a disabled channel");
+                lost_flag[c] = 1'b0;
+                expect_reg(chan_reg(c, STATUS), 32'h0000_0327, 32'h0, "STATUS of a disabled channel");
                 expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS of a disabled channel");
             end
             demux.share[c] = share[c];
@@ -1327,7 +1365,7 @@
 
         // no rate yet: stopped, FW 0
         for (int c = 0; c < nchan; c++)
-            expect_reg(chan_reg(c, STATUS), 32'h0000_1D07, 32'h0, "STATUS before a rate decision");
+            expect_reg(chan_reg(c, STATUS), 32'h0000_1D27, 32'h0, "STATUS before a rate decision");
         repeat (64) begin
             @(negedge clk_core);
             if (ser_freq != '0)
@@ -1362,9 +1400,11 @@
             demux.framer[c].mean_cm = demux.rate[c] * 952.0 / demux.share[c];
         end
         wait_cycles(6 * 4760 + 500);
-        for (int c = 0; c < nchan; c++)
-            expect_reg(chan_reg(c, STATUS), 32'h0000_1D07, 32'h400 | (32'(demux.rate_code[c]) << 11),
+        for (int c = 0; c < nchan; c++) begin
+            lost_flag[c] = 1'b0;
+            expect_reg(chan_reg(c, STATUS), 32'h0000_1D27, 32'h400 | (32'(demux.rate_code[c]) << 11),
                        "STATUS after a change of rate");
+        end
     endtask
 
     // -------------------------------------------------------------------------
@@ -1375,14 +1415,29 @@
         bit [3:0]  status;
         bit [31:0] data;
         int        id;
+        int        second;
+        int        flagged [2];
         longint    rise;
-        max_cycles = 30000;
+        max_cycles = 40000;
         channels_3g(1'b0);
         demux.start(64'd41);
         bring_up(all_chans());
         wait_locked(all_chans(), 12000);
         wait_cycles(1000);
 
+        // STATUS[5] set on channel 0 and on the last switched channel by a frame with Cm 0
+        flagged = '{0, nchan - 1};
+        foreach (flagged[i]) begin
+            score.allow_restart[flagged[i]]    = 1'b1;
+            demux.framer[flagged[i]].want_zero = 1;
+        end
+        foreach (flagged[i]) begin
+            wait_flag(flagged[i], 5, 12000);
+            lost_flag[flagged[i]] = 1'b1;
+            expect_reg(chan_reg(flagged[i], STATUS), 32'h27, 32'h20, "STATUS after a frame with Cm 0");
+            expect_reg(chan_reg(flagged[i], RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS after a frame with Cm 0");
+        end
+
         // a write still crossing when the core reset comes must never be applied
         for (int c = 0; c < nchan; c++)
             score.live[c] = 1'b0;
@@ -1391,8 +1446,11 @@
             @(posedge clk_ring);
         #(2.9);
         rst_core_n = 1'b0;
-        for (int c = 0; c < nchan; c++)
+        for (int c = 0; c < nchan; c++) begin
             quiet(c, $realtime);
+            lost_flag[c]           = 1'b0;
+            score.allow_restart[c] = 1'b0;
+        end
         ring.wait_packet(id, status, data);
         $display("write in flight at the core reset answered %0d", status);
 
@@ -1405,10 +1463,12 @@
             fail($sformatf("write in core reset answered %0d", status));
 
         // release: the beats in the first two cycles are ignored, the third is taken,
-        // and a ring header enters in the first clk_ring cycle after the release
+        // and a read of STATUS enters in the first clk_ring cycle after the release,
+        // with another right behind it
         @(negedge clk_ring);
         #(0.1);
-        id = ring.queue_packet(2'b01, 6'd1, 4'd0, ID, 32'd0, 0, 4);
+        id     = ring.queue_packet(2'b01, 6'd1, 4'd0, chan_reg(0, STATUS), 32'd0, 0, 4);
+        second = ring.queue_packet(2'b01, 6'd1, 4'd0, chan_reg(nchan - 1, STATUS), 32'd0, 0, 4);
         @(negedge clk_ring);
         @(negedge clk_core);
         #(0.1);
@@ -1422,14 +1482,19 @@
         ring.wait_packet(id, status, data);
         if (status != 4'd3)
             fail($sformatf("read in the first clk_ring cycle after the core reset answered %0d", status));
-        read_after_reset(rise, "core");
+        ring.wait_packet(second, status, data);
+        void'(answer_after_reset(second, status, data, rise, "core", 32'hFFFF_FFFF, 32'h0001_0000));
+        read_after_reset(rise, "core", chan_reg(0, STATUS), 32'hFFFF_FFFF, 32'h0);
 
         // every register at its reset value, no phantom write, crossings alive
         expect_reg(CTRL, 32'hFFFF_FFFF, 32'h300, "CTRL after core reset");
         expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after core reset");
         expect_reg(DOMAIN, 32'hFFFF_FFFF, 32'h3, "DOMAIN after core reset");
         expect_reg(DROPS, 32'hFFFF_FFFF, 32'h1, "DROPS after core reset");
+        expect_reg(ID, 32'hFFFF_FFFF, 32'h4453_0000 + nchan, "ID after core reset");
         for (int c = 0; c < nchan; c++) begin
+            expect_reg(chan_reg(c, STATUS), 32'hFFFF_FFFF, (c >= first_sw) ? 32'h0001_0000 : 32'h0,
+                       "STATUS after core reset");
             expect_reg(chan_reg(c, CFG), 32'hFFFF_FFFF, 32'h2, "CFG after core reset");
             expect_reg(chan_reg(c, TARGET), 32'hFFFF_FFFF, 32'd4096, "TARGET after core reset");
             expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, 32'd0, "RESTARTS after core reset");
@@ -1451,14 +1516,28 @@
         bit [3:0]  status;
         bit [31:0] data;
         int        id;
+        int        second;
+        int        flagged [2];
         longint    rise;
-        max_cycles = 24000;
+        max_cycles = 40000;
         channels_3g(1'b0);
         demux.start(64'd51);
         bring_up(all_chans());
         wait_locked(all_chans(), 12000);
         set_target(0, 4000);
         reg_write(SCRATCH, 32'hCAFE_0001);
+
+        // STATUS[5] set on channel 1 and on the first switched channel by a
+        // frame with Cm 0; a ring reset leaves it set
+        flagged = '{1, first_sw};
+        foreach (flagged[i]) begin
+            score.allow_restart[flagged[i]]    = 1'b1;
+            demux.framer[flagged[i]].want_zero = 1;
+        end
+        foreach (flagged[i]) begin
+            wait_flag(flagged[i], 5, 12000);
+            lost_flag[flagged[i]] = 1'b1;
+        end
         wait_cycles(500);
 
         // a write in flight is applied whole or not at all
@@ -1471,9 +1550,11 @@
         repeat (6) @(negedge clk_ring);
 
         // a packet offered from the first cycle after the release loses its
-        // header and address, and its data beats pass as stray beats
+        // header and address, and its data beats pass as stray beats; a read
+        // of STATUS right behind it is forwarded and answered
         #(0.1);
-        id = ring.queue_packet(2'b01, 6'd1, 4'd0, ID, 32'h1234_5678, 0, 4);
+        id     = ring.queue_packet(2'b01, 6'd1, 4'd0, ID, 32'h1234_5678, 0, 4);
+        second = ring.queue_packet(2'b01, 6'd1, 4'd0, chan_reg(1, STATUS), 32'd0, 0, 4);
         @(negedge clk_ring);
         #(0.1);
         rst_ring_n = 1'b1;
@@ -1481,7 +1562,12 @@
         ring.wait_packet(id, status, data);
         if (!ring.packet_lost[id])
             fail("packet in the first clk_ring cycle after the ring reset was not lost");
-        read_after_reset(rise, "ring");
+        ring.wait_packet(second, status, data);
+        if (ring.packet_lost[second])
+            fail("read of STATUS four clk_ring cycles behind the packet lost in the ring reset was lost");
+        void'(answer_after_reset(second, status, data, rise, "ring", 32'h3F, 32'h20));
+        read_after_reset(rise, "ring", chan_reg(first_sw, STATUS), 32'h3F, 32'h20);
+        expect_reg(ID, 32'hFFFF_FFFF, 32'h4453_0000 + nchan, "ID after ring reset");
 
         expect_reg(chan_reg(0, TARGET), 32'hFFFF_FFFF, 32'd4000, "TARGET after ring reset");
         expect_reg(CTRL, 32'hFFFF_FFFF, 32'(enabled), "CTRL after ring reset");
@@ -1490,6 +1576,12 @@
         reg_read(SCRATCH, data);
         if (data != 32'hCAFE_0001 && data != 32'hBEEF_0002)
             fail($sformatf("SCRATCH reads %08h after a write cut by the ring reset", data));
+
+        // both channels fill again from the frame after the one with Cm 0
+        for (int i = 0; i < 60 && (score.starts[1] < 2 || score.starts[first_sw] < 2); i++)
+            wait_cycles(200);
+        foreach (flagged[i])
+            score.allow_restart[flagged[i]] = 1'b0;
         wait_cycles(1000);
         check_clean(all_chans(), '0);
     endtask
@@ -1501,7 +1593,9 @@
     task automatic run_domain();
         bit [31:0]         data;
         bit [MAX_CHAN-1:0] switched;
-        max_cycles = 30000;
+        bit [MAX_CHAN-1:0] held;
+        real               share [MAX_CHAN];
+        max_cycles = 50000;
         channels_3g(1'b0);
         switched = '0;
         for (int c = first_sw; c < nchan; c++)
@@ -1513,6 +1607,51 @@
 
         check_clean(all_chans(), '0);
 
+        // The switched channels stop on a frame with Cm 0 and get no more
+        // beats, so they stay stopped with STATUS[5] set. The clamps hide it,
+        // and a write of 1 while they are on clears it.
+        held = '0;
+        for (int c = first_sw; c < nchan; c++) begin
+            score.live[c]             = 1'b0;
+            share[c]                  = demux.share[c];
+            demux.framer[c].want_zero = 1;
+        end
+        while (held != switched) begin
+            @(negedge clk_core);
+            for (int c = first_sw; c < nchan; c++)
+                if (!held[c] && demux.framer[c].cm_cur == 0) begin
+                    demux.share[c] = 0.0;
+                    held[c]        = 1'b1;
+                end
+        end
+        wait_cycles(100);
+        for (int c = first_sw; c < nchan; c++) begin
+            lost_flag[c] = 1'b1;
+            expect_reg(chan_reg(c, STATUS), 32'h0001_FF3F, 32'h0000_0420,
+                       "STATUS of a channel stopped by a frame with Cm 0");
+            expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, 32'h0,
+                       "RESTARTS of a channel stopped by a frame with Cm 0");
+        end
+        reg_write(CTRL, 32'h100 | 32'(enabled));
+        for (int c = first_sw; c < nchan; c++)
+            expect_reg(chan_reg(c, STATUS), 32'hFFFF_FFFF, 32'h0001_0400, "STATUS of a clamped stopped channel");
+        reg_write(chan_reg(nchan - 1, STATUS), 32'h20);
+        lost_flag[nchan - 1] = 1'b0;
+        reg_write(CTRL, 32'(enabled));
+        for (int c = first_sw; c < nchan; c++)
+            expect_reg(chan_reg(c, STATUS), 32'h0001_FF3F, 32'h0000_0400 | (32'(lost_flag[c]) << 5),
+                       "STATUS of a stopped channel after the clamps");
+
+        // the channels fill again once they get beats
+        for (int c = first_sw; c < nchan; c++) begin
+            score.restart(c);
+            score.live[c]  = 1'b1;
+            demux.share[c] = share[c];
+        end
+        wait_locked(all_chans(), 12000);
+        wait_cycles(500);
+        check_clean(all_chans(), '0);
+
         // power-down; clamped but still running, the channel fields read 0
         reg_write(CTRL, 32'h100 | 32'(enabled));
         for (int c = first_sw; c < nchan; c++) begin
@@ -1538,14 +1677,15 @@
             fail($sformatf("DOMAIN reads %08h after power-down", data));
         switched_power = 1'b0;
         for (int c = first_sw; c < nchan; c++) begin
-            expect_reg(chan_reg(c, STATUS), 32'h0001_FF07, 32'h0001_0400, "STATUS of a clamped channel");
+            lost_flag[c] = 1'b0;
+            expect_reg(chan_reg(c, STATUS), 32'h0001_FF27, 32'h0001_0400, "STATUS of a clamped channel");
             expect_reg(chan_reg(c, FILL), 32'hFFFF_FFFF, 32'h0, "FILL of a clamped channel");
             expect_reg(chan_reg(c, FREQ), 32'hFFFF_FFFF, 32'h0, "FREQ of a clamped channel");
             expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS of a clamped channel");
             reg_read(chan_reg(c, CM), data);
             if (data[13:0] == 14'd0)
                 fail($sformatf("channel %0d CM reads 0 while clamped", c));
-            reg_write(chan_reg(c, STATUS), 32'h7);
+            reg_write(chan_reg(c, STATUS), 32'h27);
         end
         wait_cycles(4000);
 
@@ -1626,14 +1766,14 @@
 
         // only the flag of the error itself, and one count for each stop
         for (int c = 0; c < 2; c++) begin
-            expect_reg(chan_reg(c, STATUS), 32'h7, 32'(1 << c), "STATUS after restarts");
+            expect_reg(chan_reg(c, STATUS), 32'h27, 32'(1 << c), "STATUS after restarts");
             check_restarts(c);
         end
 
         // write 1 to clear, long before the next error can come
         for (int c = 0; c < 2; c++) begin
             reg_write(chan_reg(c, STATUS), 32'(1 << c));
-            expect_reg(chan_reg(c, STATUS), 32'h3, 32'h0, "STATUS after clearing the error flag");
+            expect_reg(chan_reg(c, STATUS), 32'h23, 32'h0, "STATUS after clearing the error flag");
         end
 
         // right rates, then a clean start; disabling clears flags and counts
@@ -1651,7 +1791,7 @@
         reg_write(CTRL, 32'(enabled));
         wait_cycles(100);
         for (int c = 0; c < 2; c++) begin
-            expect_reg(chan_reg(c, STATUS), 32'h0000_0107, 32'h0, "STATUS of a disabled channel");
+            expect_reg(chan_reg(c, STATUS), 32'h0000_0127, 32'h0, "STATUS of a disabled channel");
             expect_reg(chan_reg(c, RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS of a disabled channel");
             loud(c);
             score.restart(c);
@@ -1666,6 +1806,7 @@
             wait_cycles(200);
         for (int c = nchan - 2; c < nchan; c++) begin
             score.allow_restart[c] = 1'b0;
+            lost_flag[c]           = 1'b1;
             if (score.starts[c] != 2 || loop_runs[c] != 2)
                 fail($sformatf("channel %0d started %0d times, ran %0d times, around a frame with Cm 0", c,
                                score.starts[c], loop_runs[c]));
@@ -1715,8 +1856,10 @@
         end
         enabled = '0;
         reg_write(CTRL, 32'h0);
-        for (int c = 0; c < nchan; c++)
+        for (int c = 0; c < nchan; c++) begin
             quiet(c, applied_by(4));
+            lost_flag[c] = 1'b0;
+        end
         freq_checks = 1'b0;
         score.target[top] = MEET_TARGET;
         reg_write(chan_reg(top, TARGET), 32'(MEET_TARGET));
@@ -1767,6 +1910,8 @@
         $display("channel %0d STATUS %08h after an overflow and an underflow in consecutive cycles", top, data);
         if (data[1:0] != 2'b01 && data[1:0] != 2'b10)
             fail($sformatf("channel %0d STATUS %08h: one stop should set one of overflow and underflow", top, data));
+        if (data[5])
+            fail($sformatf("channel %0d STATUS %08h: an overflow and an underflow set STATUS[5]", top, data));
         expect_reg(chan_reg(top, RESTARTS), 32'hFFFF_FFFF, 32'h1, "RESTARTS after an overflow and an underflow");
     endtask
 
@@ -1845,6 +1990,185 @@
             fail($sformatf("%s %04h answered %0d, expected %0d", what, address, status, expected));
     endtask
 
+    // -------------------------------------------------------------------------
+    // STATUS[5] set in the cycle in which a write of 1 clears it
+    // -------------------------------------------------------------------------
+
+    // port edge of the latest beat of each channel
+    longint offer_last [MAX_CHAN];
+
+    always @(posedge clk_core)
+        if (offer_valid)
+            offer_last[offer_chan] = offer_edge;
+
+    // A write of 1 to STATUS[5] of channel s, and the frame pulse of a frame
+    // with Cm 0, which the demultiplexer holds back until offset clk_core
+    // edges after the reference edge, the first that follows the edge at which
+    // the write's last beat enters the node. That beat is placed 0.3 to 1.6 ns
+    // after a clk_core edge, so that the write reaches clk_core in the same
+    // number of cycles in every trial. Gives STATUS[5] afterwards.
+    task automatic lost_meets_clear(int s, int offset, output bit kept);
+        realtime   last_beat;
+        realtime   phase;
+        longint    reference;
+        int        id;
+        bit [3:0]  status;
+        bit [31:0] data;
+
+        // held before the pulse
+        while (!(demux.framer[s].beat == 0 && demux.framer[s].cm_next == 0))
+            @(posedge clk_core);
+
+        // the write, its last beat in the window
+        forever begin
+            @(negedge clk_ring);
+            #(0.1);
+            if (core_rise == $realtime)
+                continue;
+            last_beat = $realtime - 0.1 + 4.5 * RING_PERIOD;
+            phase     = last_beat - core_rise;
+            reference = cycle + 1;
+            while (phase > period) begin
+                phase     = phase - period;
+                reference = reference + 1;
+            end
+            if (phase >= 0.3 && phase <= 1.6)
+                break;
+        end
+        id = ring.queue_packet(2'b10, 6'd1, 4'd0, chan_reg(s, STATUS), 32'h20, 0, 4);
+
+        // the pulse, sampled at the reference edge plus offset
+        if (reference + offset - 1 <= cycle)
+            fail($sformatf("channel %0d: offset %0d lies in the past", s, offset));
+        while (cycle < reference + offset - 1) begin
+            @(posedge clk_core);
+            #(0.5);
+        end
+        demux.hold_zero[s] = 1'b0;
+        @(negedge clk_core);
+        #(0.1);
+        demux.hold_zero[s] = 1'b1;
+        @(negedge clk_core);
+        if (offer_last[s] != reference + offset || pulse_edge[s][$] != reference + offset)
+            fail($sformatf("channel %0d: frame pulse at edge %0d, wanted at %0d", s, pulse_edge[s][$],
+                           reference + offset));
+
+        ring.wait_packet(id, status, data);
+        if (status != 4'd1)
+            fail($sformatf("channel %0d: write of 1 to STATUS[5] answered %0d", s, status));
+        wait_cycles(16);
+        reg_read(chan_reg(s, STATUS), data);
+        kept = data[5];
+        $display("channel %0d: pulse with Cm 0 at edge %0d + %0d, write's last beat %0.3f ns past an edge, STATUS %08h",
+                 s, reference, offset, phase, data);
+        if (data[2:0] != 3'd0)
+            fail($sformatf("channel %0d STATUS %08h has error flags after a frame with Cm 0", s, data));
+    endtask
+
+    // Channel 2 alone, scripted with a beat every cycle, fills from frames
+    // of Cm 1,000 and stops at each frame with Cm 0 that follows. The pulse
+    // of that frame is moved against the write of 1 in halving steps, from
+    // 8 edges before the reference edge to 24 after it, a span that covers
+    // the 3 clk_ring cycles within which a posted write is applied. A set in
+    // the cycle of the clear or later holds and one before it is cleared, so
+    // the offsets part where the two meet.
+    localparam int CLEAR_EARLY = -8;
+    localparam int CLEAR_LATE  = 24;
+
+    task automatic lost_against_clear();
+        int     s;
+        int     early;
+        int     late;
+        int     middle;
+        bit     kept;
+        longint last;
+        int     plan [$];
+        s = 2;
+        for (int c = 0; c < MAX_CHAN; c++)
+            demux.share[c] = 0.0;
+        demux.drop_share = 0.0;
+        reg_write(chan_reg(s, CFG), 32'h12);
+        reg_write(chan_reg(s, TARGET), 32'd16383);
+        loud(s);
+        reg_write(CTRL, 32'h300 | (32'd1 << s));
+        demux.scripted[s]    = 1'b1;
+        demux.pattern[s]     = 64'd1;
+        demux.pattern_len[s] = 1;
+        demux.start(64'd83);
+        plan = {};
+        for (int i = 0; i < 9; i++)
+            plan = {plan, 1000, 0};
+        demux.framer[s].cm_plan = {plan, 8129, 0, 1000};
+
+        // the first frame carries Cm 0 too, and the channel cannot fill before it
+        while (demux.framer[s].frames == 0 && demux.framer[s].beat == 0)
+            @(posedge clk_core);
+        demux.hold_zero[s] = 1'b1;
+
+        early = CLEAR_EARLY;
+        late  = CLEAR_LATE;
+        lost_meets_clear(s, early, kept);
+        if (kept)
+            fail($sformatf("STATUS[5] set %0d edges from the reference edge outlived its clear", early));
+        lost_meets_clear(s, late, kept);
+        if (!kept)
+            fail($sformatf("STATUS[5] set %0d edges from the reference edge was cleared", late));
+        while (late - early > 1) begin
+            middle = (early + late) / 2;
+            lost_meets_clear(s, middle, kept);
+            if (kept)
+                late = middle;
+            else
+                early = middle;
+        end
+
+        // both sides of the step again, at other phases of the clocks
+        lost_meets_clear(s, early, kept);
+        if (kept)
+            fail($sformatf("STATUS[5] set %0d edges from the reference edge outlived its clear the second time",
+                           early));
+        lost_meets_clear(s, late, kept);
+        if (!kept)
+            fail($sformatf("STATUS[5] set %0d edges from the reference edge was cleared the second time", late));
+        $display("STATUS[5] set at the reference edge + %0d or later holds, at + %0d it is cleared", late, early);
+        expect_reg(chan_reg(s, RESTARTS), 32'hFFFF_FFFF, 32'h0, "RESTARTS after frames with Cm 0");
+
+        // An overflow by the last beat of a frame of Cm 8,129, the one that
+        // takes the fill above 8,128, and the pulse of a frame with Cm 0 three
+        // edges later. The overflow stops the channel, so its flag alone is
+        // set and counted.
+        reg_write(chan_reg(s, STATUS), 32'h27);
+        while (!(demux.framer[s].beat == 0 && demux.framer[s].cm_next == 0))
+            @(posedge clk_core);
+        #(0.5);
+        last = offer_last[s];
+        while (cycle < last + 2) begin
+            @(posedge clk_core);
+            #(0.5);
+        end
+        demux.hold_zero[s] = 1'b0;
+        @(negedge clk_core);
+        #(0.1);
+        demux.hold_zero[s] = 1'b1;
+        wait_cycles(2);
+        if (pulse_edge[s][$] != last + 3)
+            fail($sformatf("channel %0d: frame pulse at edge %0d, wanted at %0d", s, pulse_edge[s][$], last + 3));
+        wait_cycles(100);
+        expect_reg(chan_reg(s, STATUS), 32'h27, 32'h01,
+                   "STATUS after an overflow and a frame with Cm 0 behind it");
+        expect_reg(chan_reg(s, RESTARTS), 32'hFFFF_FFFF, 32'h1,
+                   "RESTARTS after an overflow and a frame with Cm 0 behind it");
+
+        // Filling from the next frame, the channel loses its rate when the
+        // preset is switched off, since no window holds the mean of these Cm
+        while (!(demux.framer[s].cm_cur == 1000 && demux.framer[s].beat > 16))
+            @(posedge clk_core);
+        reg_write(chan_reg(s, CFG), 32'h2);
+        wait_cycles(20);
+        expect_reg(chan_reg(s, STATUS), 32'h0000_0727, 32'h21, "STATUS after a loss of rate while filling");
+        expect_reg(chan_reg(s, RESTARTS), 32'hFFFF_FFFF, 32'h1, "RESTARTS after a loss of rate while filling");
+    endtask
+
     task automatic run_ring_access();
         bit [3:0]  status;
         bit [3:0]  status_second;
@@ -1853,7 +2177,7 @@
         int        id;
         int        second;
         longint    last;
-        max_cycles = 40000;
+        max_cycles = 70000;
         list_registers();
 
         // reset values, all read back to back
@@ -1988,6 +2312,8 @@
         expect_reg(chan_reg(0, STATUS), 32'h1F, 32'h00, "STATUS after clearing CRC-8");
         expect_reg(chan_reg(0, ERRCNT), 32'hFFFF_FFFF, 32'h0001_0001, "ERRCNT after CRC errors");
         check_drops();
+
+        lost_against_clear();
     endtask
 
     // -------------------------------------------------------------------------
@@ -2052,7 +2378,7 @@
         for (int c = 0; c < nchan; c++) begin
             if (!toggled[c])
                 continue;
-            expect_reg(chan_reg(c, STATUS), 32'h0000_0307, 32'h0, "STATUS of a disabled channel");
+            expect_reg(chan_reg(c, STATUS), 32'h0000_0327, 32'h0, "STATUS of a disabled channel");
             expect_reg(chan_reg(c, FILL), 32'h0000_3FFF, 32'h0, "FILL of a disabled channel");
             expect_reg(chan_reg(c, FREQ), 32'hFFFF_FFFF, 32'h0, "FREQ of a disabled channel");
         end
@@ -2111,10 +2437,10 @@
         if (loop_losses[0] != 1)
             fail($sformatf("channel 0 lost lock %0d times after a step of TARGET", loop_losses[0]));
         check_lock(0);
-        expect_reg(chan_reg(0, STATUS), 32'h0000_0307, 32'h0000_0104, "STATUS after a loss of lock");
+        expect_reg(chan_reg(0, STATUS), 32'h0000_0327, 32'h0000_0104, "STATUS after a loss of lock");
         reg_write(chan_reg(0, STATUS), 32'h4);
         loop_lost_flag[0] = 1'b0;
-        expect_reg(chan_reg(0, STATUS), 32'h0000_0007, 32'h0, "STATUS after clearing lock-lost");
+        expect_reg(chan_reg(0, STATUS), 32'h0000_0027, 32'h0, "STATUS after clearing lock-lost");
         wait_cycles(1000);
         check_clean(all_chans(), '0);
     endtask
diff -ruN a/tb/dsync_tb_demux.sv b/tb/dsync_tb_demux.sv
--- a/tb/dsync_tb_demux.sv
+++ b/tb/dsync_tb_demux.sv
@@ -43,13 +43,15 @@
 
     // A scripted channel takes no share. Its beats follow a repeating
     // pattern of pattern_len bits, and a frame asked for as a burst comes
-    // whole in consecutive cycles from its frame pulse on.
+    // whole in consecutive cycles from its frame pulse on. With hold_zero
+    // set it sends nothing while its next beat would begin a frame with Cm 0.
     bit           scripted   [MAX_CHAN];
     bit [63:0]    pattern    [MAX_CHAN];
     int           pattern_len[MAX_CHAN];
     int           pattern_at [MAX_CHAN];
     bit           burst_next [MAX_CHAN];
     bit           burst_on   [MAX_CHAN];
+    bit           hold_zero  [MAX_CHAN];
 
     // scheduler state
     real          lag        [MAX_CHAN];
@@ -96,6 +98,7 @@
             pattern_at[c]     = 0;
             burst_next[c]     = 1'b0;
             burst_on[c]       = 1'b0;
+            hold_zero[c]      = 1'b0;
         end
         pl_valid    = 1'b0;
         pl_fp       = 1'b0;
@@ -175,6 +178,8 @@
         for (int c = 0; c < MAX_CHAN; c++) begin
             if (!scripted[c] || c >= chans)
                 continue;
+            if (hold_zero[c] && framer[c].beat == 0 && framer[c].cm_next == 0)
+                continue;
             if (framer[c].beat == 0) begin
                 burst_on[c]   = burst_next[c];
                 burst_next[c] = 1'b0;
