diff -ruN a/model/dsync_model.py b/model/dsync_model.py
--- a/model/dsync_model.py
+++ b/model/dsync_model.py
@@ -443,6 +443,113 @@
     return line_cycles, 5 * line_cycles / 2 ** 32
 
 
+# Channel status, release 1.2
+
+STATUS_OVERFLOW = 1 << 0
+STATUS_UNDERFLOW = 1 << 1
+STATUS_LOCK_LOST = 1 << 2
+STATUS_CRC8 = 1 << 3
+STATUS_CRC5 = 1 << 4
+STATUS_LOST = 1 << 5
+STATUS_RUNNING = 1 << 8
+STATUS_CLAMPED = 1 << 16
+STATUS_W1C = 0x3F
+CHANNEL_FLAGS = STATUS_OVERFLOW | STATUS_UNDERFLOW | STATUS_LOCK_LOST | STATUS_LOST
+VDD_FLAGS = STATUS_CRC8 | STATUS_CRC5
+
+
+class ChannelStatus:
+    """Channel state and STATUS flags at the write port, one call of cycle() per clk_core cycle.
+
+    The caller gives the events that the datapath would find: fill_over (F above 8,128),
+    pair_short (a pair due with the gearbox short), at_target and prefetch_full.
+    """
+
+    def __init__(self, switched=False):
+        self.switched = switched
+        self.core_reset()
+
+    def core_reset(self):
+        self.enabled = False
+        self.clamps_on = True
+        self.vdd_flags = 0
+        self.stage = 0
+        self.channel_reset()
+
+    def channel_reset(self):
+        self.flags = 0
+        self.status = 0
+        self.restarts = 0
+        self.writing = False
+        self.counting = False
+        self.reading = False
+        self.running = False
+        self.restart = False
+
+    def set_enabled(self, enabled):
+        self.enabled = enabled
+        if not enabled:
+            self.channel_reset()
+
+    def clamped(self):
+        return self.switched and self.clamps_on
+
+    def state(self):
+        if not self.enabled:
+            return "Disabled"
+        if self.writing:
+            return "Running" if self.running else "Filling"
+        return "Stopped"
+
+    def read_status(self):
+        clamped = STATUS_CLAMPED if self.clamped() else 0
+        return self.stage | self.vdd_flags | clamped
+
+    def cycle(self, rate_valid=True, beat_cm=None, frame_pulse=False, fill_over=False, pair_short=False,
+              at_target=False, prefetch_full=False, lock_lost=False, crc_errors=0, clear=0):
+        """beat_cm is the Cm of a beat of this channel at the write port, 0 while unknown, None for no beat.
+
+        clear is a write of 1s to STATUS that reaches the flags in this cycle.
+        """
+        self.vdd_flags = (crc_errors & VDD_FLAGS) | (self.vdd_flags & ~clear)
+        self.stage = 0 if self.clamped() else self.status
+        if not self.enabled:
+            return
+
+        # write port
+        beat = beat_cm is not None
+        cm_known = beat and beat_cm != 0
+        start = beat and frame_pulse and cm_known and rate_valid and not self.writing and not self.restart
+        stop = self.restart or not rate_valid or (beat and not cm_known)
+        lost = self.writing and not self.restart and (not rate_valid or (beat and not cm_known))
+
+        # overflow and underflow, ignored in the cycle of their own restart
+        overflow = self.counting and fill_over and not self.restart
+        underflow = self.running and pair_short and not self.restart
+        events = 0
+        if overflow:
+            events |= STATUS_OVERFLOW
+        if underflow:
+            events |= STATUS_UNDERFLOW
+        if lock_lost:
+            events |= STATUS_LOCK_LOST
+        if lost:
+            events |= STATUS_LOST
+
+        # registers
+        self.status = self.flags | (STATUS_RUNNING if self.running else 0)
+        self.flags = events | (self.flags & ~clear)
+        if (overflow or underflow) and self.restarts < 0xFFFF:
+            self.restarts += 1
+        reading = (self.reading or at_target) and self.writing and not self.restart
+        running = (self.running or prefetch_full) and self.reading and not self.restart
+        self.reading = reading
+        self.running = running
+        self.counting = self.writing and not self.restart
+        self.writing = not stop and (self.writing or start)
+        self.restart = overflow or underflow
+
+
 # Self-test
 
 class Check:
@@ -602,6 +709,132 @@
     high = DEFAULT_TARGET + 2 * ARRIVAL_BOUND
     check(low == 512 and high == 7680 and high < OVERFLOW_LIMIT, "fill range 512 to 7,680")
 
+    # channel status flags of release 1.2
+    def running_channel(switched=False):
+        channel = ChannelStatus(switched)
+        channel.clamps_on = False
+        channel.set_enabled(True)
+        channel.cycle(beat_cm=11401, frame_pulse=True)
+        channel.cycle(at_target=True)
+        channel.cycle(prefetch_full=True)
+        channel.cycle()
+        return channel
+
+    def settle(channel, cycles=2, **events):
+        for _ in range(cycles):
+            channel.cycle(**events)
+        return channel.read_status()
+
+    channel = ChannelStatus()
+    check(channel.state() == "Disabled" and channel.read_status() == 0, "status after core reset")
+    channel.set_enabled(True)
+    check(channel.state() == "Stopped", "enabled channel is Stopped")
+    channel.cycle(beat_cm=0, frame_pulse=True)
+    channel.cycle(rate_valid=False)
+    check(channel.state() == "Stopped" and settle(channel) & STATUS_LOST == 0, "Cm 0 or no rate while Stopped is no loss")
+    channel.cycle(beat_cm=11401, frame_pulse=True)
+    check(channel.state() == "Filling", "frame pulse with rate valid and Cm known starts filling")
+    channel.cycle(beat_cm=0)
+    check(channel.state() == "Stopped" and channel.flags == STATUS_LOST, "beat with Cm 0 while filling is a loss")
+    check(settle(channel) == STATUS_LOST and channel.restarts == 0, "loss reads back without a restart")
+
+    channel = running_channel()
+    check(channel.state() == "Running", "running after the prefetch is full")
+    channel.cycle(rate_valid=False)
+    check(channel.state() == "Stopped", "loss of rate valid stops a running channel")
+    check(settle(channel, rate_valid=False) & CHANNEL_FLAGS == STATUS_LOST, "loss of rate valid sets STATUS[5] alone")
+
+    channel = running_channel()
+    channel.cycle(fill_over=True)
+    channel.cycle(rate_valid=False)
+    status = settle(channel, rate_valid=False)
+    check(status & CHANNEL_FLAGS == STATUS_OVERFLOW and channel.restarts == 1,
+          "loss in the restart cycle of an overflow does not set STATUS[5]")
+
+    channel = running_channel()
+    channel.cycle(fill_over=True, rate_valid=False)
+    status = settle(channel, rate_valid=False)
+    check(status & CHANNEL_FLAGS == STATUS_OVERFLOW | STATUS_LOST and channel.restarts == 1,
+          "loss in the cycle of an overflow sets both flags")
+
+    channel = running_channel()
+    channel.cycle(pair_short=True, beat_cm=0)
+    status = settle(channel)
+    check(status & CHANNEL_FLAGS == STATUS_UNDERFLOW | STATUS_LOST and channel.restarts == 1,
+          "loss in the cycle of an underflow sets both flags")
+
+    channel = running_channel()
+    channel.cycle(rate_valid=False)
+    channel.cycle(rate_valid=False, fill_over=True)
+    check(settle(channel) & CHANNEL_FLAGS == STATUS_OVERFLOW | STATUS_LOST, "overflow in the cycle after a loss")
+    channel = running_channel()
+    channel.cycle(rate_valid=False)
+    channel.cycle(rate_valid=False)
+    channel.cycle(rate_valid=False, fill_over=True)
+    check(settle(channel) & CHANNEL_FLAGS == STATUS_LOST, "overflow disarmed two cycles after a loss")
+    for delay in (1, 2, 3):
+        channel = running_channel()
+        channel.cycle(rate_valid=False)
+        for _ in range(delay - 1):
+            channel.cycle(rate_valid=False)
+        channel.cycle(rate_valid=False, pair_short=True)
+        expected = STATUS_UNDERFLOW | STATUS_LOST if delay <= 2 else STATUS_LOST
+        check(settle(channel) & CHANNEL_FLAGS == expected and channel.restarts == (delay <= 2),
+              "underflow %d cycles after a loss" % delay)
+
+    channel = running_channel()
+    channel.set_enabled(False)
+    check(channel.state() == "Disabled" and settle(channel) == 0, "disable is no loss")
+    channel = running_channel()
+    channel.core_reset()
+    check(settle(channel) == 0, "core reset is no loss")
+
+    # write 1 to clear, a set in the same cycle wins
+    channel = running_channel()
+    channel.cycle(beat_cm=0, lock_lost=True, crc_errors=STATUS_CRC8)
+    check(settle(channel) & STATUS_W1C == STATUS_LOST | STATUS_LOCK_LOST | STATUS_CRC8, "flags before the clear")
+    channel.cycle(clear=STATUS_LOST)
+    check(settle(channel) & STATUS_W1C == STATUS_LOCK_LOST | STATUS_CRC8, "write 1 clears STATUS[5] alone")
+    channel.cycle(clear=0x07)
+    check(settle(channel) & STATUS_W1C == STATUS_CRC8, "write 1 to [2:0] clears the channel flags and keeps CRC-8")
+    channel = running_channel()
+    channel.cycle(rate_valid=False, clear=STATUS_LOST)
+    check(settle(channel, rate_valid=False) & STATUS_LOST, "loss in the cycle of its clear stays set")
+    channel = running_channel()
+    channel.cycle(fill_over=True, clear=STATUS_W1C)
+    check(settle(channel) & STATUS_OVERFLOW, "overflow in the cycle of its clear stays set")
+
+    # clamps and the switched domain
+    channel = running_channel(switched=True)
+    channel.cycle(beat_cm=0, crc_errors=STATUS_CRC5)
+    check(settle(channel) & STATUS_W1C == STATUS_LOST | STATUS_CRC5, "switched channel with the clamps off")
+    channel.clamps_on = True
+    check(settle(channel, 1) == STATUS_CLAMPED | STATUS_CRC5, "clamped channel reads STATUS[5] as 0")
+    channel.clamps_on = False
+    check(settle(channel, 1) & STATUS_LOST, "STATUS[5] reads 1 again once the clamps are off")
+    channel.clamps_on = True
+    channel.cycle(clear=STATUS_LOST)
+    channel.clamps_on = False
+    check(settle(channel) & STATUS_LOST == 0, "write 1 to STATUS[5] clears it while clamped")
+    channel = running_channel()
+    channel.clamps_on = True
+    channel.cycle(beat_cm=0)
+    check(settle(channel) & STATUS_W1C == STATUS_LOST, "always-on channel ignores the clamps")
+
+    # power-down and power-up of a switched channel
+    channel = running_channel(switched=True)
+    channel.cycle(rate_valid=False)
+    check(settle(channel) & STATUS_LOST, "STATUS[5] read before power-down")
+    channel.clamps_on = True
+    check(settle(channel, 1) & STATUS_LOST == 0, "STATUS[5] reads 0 from step 1")
+    channel.set_enabled(False)
+    channel.clamps_on = False
+    check(channel.flags == 0 and settle(channel) == 0, "disable clears STATUS[5]")
+    channel.clamps_on = True
+    channel.set_enabled(True)
+    channel.clamps_on = False
+    check(settle(channel) & STATUS_LOST == 0, "STATUS[5] reads 0 after the domain returns")
+
     print("selftest: %d checks passed, %d failed" % (check.passes, check.failures))
     return check.failures == 0
 
