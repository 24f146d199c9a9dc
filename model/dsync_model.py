#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dsync_model.py  Reference model of the DSYNC demapper and channel
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

# channels, 2 to 5
NUM_CHAN = 5

# GMP frame
PAYLOAD_BYTES = 15232
BEAT_BYTES = 16
FRAME_BEATS = PAYLOAD_BYTES // BEAT_BYTES

# clocks and rates
CORE_HZ = 155e6
PAIR_BITS = 40
PAIR_RATE = {
    0: 74.25e6,
    1: 74.25e6 / 1.001,
    2: 37.125e6,
    3: 37.125e6 / 1.001,
}
FW_NOMINAL = {
    0: 0x7AA1DBAA,
    1: 0x7A827EDE,
    2: 0x3D50EDD5,
    3: 0x3D413F6F,
}

# CRC generators without the top term
CRC8_POLY = 0x0D
CRC5_POLY = 0x03

# SDI line
LINE_PAIRS = 1100
LINE_BITS = LINE_PAIRS * PAIR_BITS
LINE_WORDS = LINE_BITS // 10
ACTIVE_WORDS = 3840

# register defaults
DEFAULT_GAINS = {"kp_acq": 14, "ki_acq": 15, "kp_trk": 10, "ki_trk": 7}
DEFAULT_LOCK_WIN = 256
DEFAULT_UNLOCK_WIN = 1024
DEFAULT_TARGET = 4096
LOCK_COUNT = 8
MEAN_FRAMES = 8
ARRIVAL_BOUND = 1792
OVERFLOW_LIMIT = 8128


# Sigma-delta data positions

def is_data(position, cm):
    return (position * cm) % PAYLOAD_BYTES < cm


def beat_flags(beat, cm):
    return [is_data(BEAT_BYTES * beat + lane + 1, cm) for lane in range(BEAT_BYTES)]


def beat_flags_by_phase(phase, cm):
    """Lane flags from the running phase r = (16 b Cm) mod P, as the pipeline forms them."""
    flags = []
    for k in range(1, BEAT_BYTES + 1):
        flags.append((phase + (k * cm) % PAYLOAD_BYTES) % PAYLOAD_BYTES < cm)
    return flags


def frame_data_count(cm):
    return sum(1 for j in range(1, PAYLOAD_BYTES + 1) if is_data(j, cm))


def flags_to_mask(flags):
    mask = 0
    for lane, flag in enumerate(flags):
        if flag:
            mask |= 1 << (15 - lane)
    return mask


# CRC and JC octets

def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def crc_bits(bits, poly, width):
    remainder = 0
    top = 1 << (width - 1)
    for bit in bits:
        feedback = (1 if remainder & top else 0) ^ bit
        remainder = (remainder << 1) & ((1 << width) - 1)
        if feedback:
            remainder ^= poly
    return remainder


def crc8(octets):
    bits = []
    for octet in octets:
        bits += bits_of(octet, 8)
    return crc_bits(bits, CRC8_POLY, 8)


def crc5(cnd):
    return crc_bits(bits_of(cnd, 10), CRC5_POLY, 5)


def jc_encode(cm, ii=0, di=0, cnd=0):
    jc1 = (cm >> 6) & 0xFF
    jc2 = ((cm & 0x3F) << 2) | (ii << 1) | di
    jc3 = crc8([jc1, jc2])
    jc4 = ((cnd >> 5) & 0x1F) << 3
    jc5 = (cnd & 0x1F) << 3
    jc6 = crc5(cnd) << 3
    return [jc1, jc2, jc3, jc4, jc5, jc6]


def jc_word(octets):
    word = 0
    for octet in octets:
        word = (word << 8) | octet
    return word


def jc_octets(word):
    return [(word >> (40 - 8 * i)) & 0xFF for i in range(6)]


def jc_decode(octets, previous):
    """Decode one JC. previous is the Cm of the carrying frame, None while unknown.

    Returns (cm_next, crc8_error, crc5_error, cnd); cm_next is None while unknown.
    """
    jc1, jc2, jc3, jc4, jc5, jc6 = octets
    crc8_good = crc8([jc1, jc2, jc3]) == 0
    cnd = ((jc4 >> 3) << 5) | (jc5 >> 3)
    crc5_good = crc_bits(bits_of(cnd, 10) + bits_of(jc6 >> 3, 5), CRC5_POLY, 5) == 0
    field = (jc1 << 6) | (jc2 >> 2)
    ii = (jc2 >> 1) & 1
    di = jc2 & 1

    if not crc8_good or (ii and di):
        return previous, True, not crc5_good, cnd

    if not ii and not di:
        result = field
    elif previous is None:
        return None, False, not crc5_good, cnd
    elif ii:
        result = previous + 1
    else:
        result = previous - 1

    if result < 0 or result > PAYLOAD_BYTES:
        return previous, True, not crc5_good, cnd
    return result, False, not crc5_good, cnd


# Compaction and packing

def compact(beat_bytes, flags):
    """Data bytes moved to the top lanes; returns (count, 128-bit bus word)."""
    data = [byte for byte, flag in zip(beat_bytes, flags) if flag]
    word = 0
    for lane in range(BEAT_BYTES):
        word = (word << 8) | (data[lane] if lane < len(data) else 0)
    return len(data), word


class Packer:
    """Byte residue and 64-bit word packer, first byte in bits [63:56]."""

    def __init__(self):
        self.residue = []
        self.words = []

    def push(self, data):
        self.residue += list(data)
        completed = []
        while len(self.residue) >= 8:
            word = 0
            for byte in self.residue[:8]:
                word = (word << 8) | byte
            completed.append(word)
            self.residue = self.residue[8:]
        self.words += completed
        return completed


def word_bits(word):
    return bits_of(word, 64)


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits += bits_of(byte, 8)
    return bits


def bits_to_bytes(bits):
    out = []
    for i in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[i:i + 8]:
            value = (value << 1) | bit
        out.append(value)
    return out


def bits_to_pairs(bits):
    """40-bit pairs with the first stream bit in ser_data[0]."""
    pairs = []
    for i in range(0, len(bits) - PAIR_BITS + 1, PAIR_BITS):
        value = 0
        for k, bit in enumerate(bits[i:i + PAIR_BITS]):
            value |= bit << k
        pairs.append(value)
    return pairs


# SDI-like stream

def xyz_word(field, vertical, horizontal):
    p3 = vertical ^ horizontal
    p2 = field ^ horizontal
    p1 = field ^ vertical
    p0 = field ^ vertical ^ horizontal
    return (1 << 9) | (field << 8) | (vertical << 7) | (horizontal << 6) | (p3 << 5) | (p2 << 4) | (p1 << 3) | (p0 << 2)


def trs(field, vertical, horizontal):
    xyz = xyz_word(field, vertical, horizontal)
    return [0x3FF, 0x3FF, 0x000, 0x000, 0x000, 0x000, xyz, xyz]


def sdi_line(number, rng, field=0, vertical=0):
    """One interleaved line of 4,400 10-bit words, starting with its EAV."""
    words = trs(field, vertical, 1)
    line_number = [((number & 0x7F) << 2) | 0x200, ((number & 0x7F) << 2) | 0x200,
                   (((number >> 7) & 0xF) << 2) | 0x200, (((number >> 7) & 0xF) << 2) | 0x200]
    words += line_number
    words += [0x200, 0x200, 0x200, 0x200]
    blanking = LINE_WORDS - len(words) - 8 - ACTIVE_WORDS
    words += [0x200 if i % 2 == 0 else 0x040 for i in range(blanking)]
    words += trs(field, vertical, 0)
    words += [rng.randint(0x004, 0x3FB) for _ in range(ACTIVE_WORDS)]
    return words


def words_to_bits(words):
    bits = []
    for word in words:
        bits += [(word >> i) & 1 for i in range(10)]
    return bits


def scramble(bits, state=0, last=0):
    """x^9 + x^4 + 1 scrambler followed by NRZI; state holds the last 9 scrambled bits."""
    out = []
    for bit in bits:
        scrambled = bit ^ ((state >> 3) & 1) ^ ((state >> 8) & 1)
        state = ((state << 1) | scrambled) & 0x1FF
        last ^= scrambled
        out.append(last)
    return out


def descramble(bits, state=0, last=0):
    out = []
    for bit in bits:
        scrambled = bit ^ last
        last = bit
        out.append(scrambled ^ ((state >> 3) & 1) ^ ((state >> 8) & 1))
        state = ((state << 1) | scrambled) & 0x1FF
    return out


def sdi_stream(lines, seed=1, lead_bits=0):
    """Scrambled NRZI stream of whole lines; returns (bits, EAV start positions)."""
    rng = random.Random(seed)
    plain = [rng.randint(0, 1) for _ in range(lead_bits)]
    eav_starts = []
    for number in range(lines):
        eav_starts.append(len(plain))
        plain += words_to_bits(sdi_line(number + 1, rng))
    return scramble(plain), eav_starts


def find_trs(plain_bits):
    """Positions of the first bit of every timing reference, with its H bit."""
    text = "".join("1" if bit else "0" for bit in plain_bits)
    pattern = "1" * 20 + "0" * 40
    found = []
    start = text.find(pattern)
    while start >= 0:
        h_index = start + 60 + 6
        if h_index < len(plain_bits):
            found.append((start, plain_bits[h_index]))
        start = text.find(pattern, start + 1)
    return found


# Rate decision

def frame_cycles(num_chan=NUM_CHAN):
    """Cycles of one channel's frame at the nominal server rate (1/num_chan of the beats)."""
    return FRAME_BEATS * num_chan


def mean_cm(code, num_chan=NUM_CHAN):
    """Mean Cm of a client at the nominal server rate: R * 952 * N / 155e6."""
    return PAIR_RATE[code] * PAIR_BITS / 8 * frame_cycles(num_chan) / CORE_HZ


def default_windows(num_chan=NUM_CHAN):
    """Window reset values as the register bank forms them: half the gap either side of each mean.

    Means are held in thousandths of a byte, rounded per channel share and then scaled
    by num_chan, with integer division as in the RTL.
    """
    milli = [int(mean_cm(code, 1) * 1000 + 0.5) * num_chan for code in range(4)]
    gaps = [milli[0] - milli[1], milli[0] - milli[1], milli[2] - milli[3], milli[2] - milli[3]]
    windows = []
    for code in range(4):
        low = (milli[code] - gaps[code] // 2) // 1000 + 1
        high = (milli[code] + gaps[code] // 2) // 1000
        windows.append((low, high))
    return windows


DEFAULT_WINDOWS = default_windows(NUM_CHAN)


def rate_decide(cm_values, log2_frames=2, windows=None):
    """Decisions after every 2^L frames; returns a list of (valid, code)."""
    windows = windows or DEFAULT_WINDOWS
    count = 1 << min(log2_frames, 6)
    shift = min(log2_frames, 6)
    decisions = []
    for i in range(0, len(cm_values) - count + 1, count):
        mean = sum(cm_values[i:i + count]) >> shift
        decision = (False, 0)
        for code, (low, high) in enumerate(windows):
            if low <= mean <= high:
                decision = (True, code)
                break
        decisions.append(decision)
    return decisions


def cm_sequence(code, frames, num_chan=NUM_CHAN, phase=0.0):
    """Cm per frame for a client at the nominal server rate, by first-order sigma-delta."""
    mean = mean_cm(code, num_chan)
    values = []
    accumulated = phase
    for _ in range(frames):
        accumulated += mean
        whole = int(accumulated)
        values.append(whole)
        accumulated -= whole
    return values, mean


# Loop

def fw_nominal(code):
    return round(PAIR_RATE[code] / CORE_HZ * 2 ** 32)


def mean_periods(pulse_cycles):
    """Mean frame period after each pulse: None at pulse 1, taken at pulses 2, 3, 5, 9, 17, 25 ..."""
    means = []
    mean = None
    start = 0
    for number, cycle in enumerate(pulse_cycles, start=1):
        frames = number - 1 - start
        if frames in (1, 2, 4) and start == 0 or frames == MEAN_FRAMES:
            span = cycle - pulse_cycles[start]
            mean = min(span // frames, 65535)
        if frames == MEAN_FRAMES:
            start = number - 1
        means.append(mean)
    return means


def expected_count(written_at_pulse, cm, cycles_since_pulse, frame_cycles):
    return written_at_pulse + (cm * cycles_since_pulse) // frame_cycles


def saturate(value, low, high):
    return max(low, min(high, value))


class Loop:
    """Second-order loop, one call per EAV sample."""

    def __init__(self, code, gains=None, lock_win=DEFAULT_LOCK_WIN, unlock_win=DEFAULT_UNLOCK_WIN):
        self.code = code
        self.gains = dict(gains or DEFAULT_GAINS)
        self.lock_win = lock_win
        self.unlock_win = unlock_win
        self.integral = 0
        self.locked = False
        self.inside = 0
        self.lock_lost = False
        self.fw = FW_NOMINAL[code]

    def sample(self, error):
        if self.locked:
            kp = self.gains["kp_trk"]
            ki = self.gains["ki_trk"]
        else:
            kp = self.gains["kp_acq"]
            ki = self.gains["ki_acq"]

        self.integral = saturate(self.integral + error * (1 << ki), -(1 << 39), (1 << 39) - 1)
        proportional = error * (1 << kp)
        self.fw = saturate(FW_NOMINAL[self.code] + proportional + (self.integral >> 8), 0, (1 << 32) - 1)

        if self.locked:
            if abs(error) > self.unlock_win:
                self.locked = False
                self.lock_lost = True
                self.inside = 0
        else:
            self.inside = self.inside + 1 if abs(error) <= self.lock_win else 0
            if self.inside >= LOCK_COUNT:
                self.locked = True
        return self.fw


def bytes_read_per_line(fw, line_pairs=LINE_PAIRS):
    """Bytes read in one line at pacing word fw (for the gain table)."""
    pairs_per_cycle = fw / 2 ** 32
    line_cycles = line_pairs / pairs_per_cycle
    return line_cycles, 5 * line_cycles / 2 ** 32


# Channel status, release 1.2

STATUS_OVERFLOW = 1 << 0
STATUS_UNDERFLOW = 1 << 1
STATUS_LOCK_LOST = 1 << 2
STATUS_CRC8 = 1 << 3
STATUS_CRC5 = 1 << 4
STATUS_LOST = 1 << 5
STATUS_RUNNING = 1 << 8
STATUS_CLAMPED = 1 << 16
STATUS_W1C = 0x3F
CHANNEL_FLAGS = STATUS_OVERFLOW | STATUS_UNDERFLOW | STATUS_LOCK_LOST | STATUS_LOST
VDD_FLAGS = STATUS_CRC8 | STATUS_CRC5


class ChannelStatus:
    """Channel state and STATUS flags at the write port, one call of cycle() per clk_core cycle.

    The caller gives the events that the datapath would find: fill_over (F above 8,128),
    pair_short (a pair due with the gearbox short), at_target and prefetch_full.
    """

    def __init__(self, switched=False):
        self.switched = switched
        self.core_reset()

    def core_reset(self):
        self.enabled = False
        self.clamps_on = True
        self.vdd_flags = 0
        self.stage = 0
        self.channel_reset()

    def channel_reset(self):
        self.flags = 0
        self.status = 0
        self.restarts = 0
        self.writing = False
        self.counting = False
        self.reading = False
        self.running = False
        self.restart = False

    def set_enabled(self, enabled):
        self.enabled = enabled
        if not enabled:
            self.channel_reset()

    def clamped(self):
        return self.switched and self.clamps_on

    def state(self):
        if not self.enabled:
            return "Disabled"
        if self.writing:
            return "Running" if self.running else "Filling"
        return "Stopped"

    def read_status(self):
        clamped = STATUS_CLAMPED if self.clamped() else 0
        return self.stage | self.vdd_flags | clamped

    def cycle(self, rate_valid=True, beat_cm=None, frame_pulse=False, fill_over=False, pair_short=False,
              at_target=False, prefetch_full=False, lock_lost=False, crc_errors=0, clear=0):
        """beat_cm is the Cm of a beat of this channel at the write port, 0 while unknown, None for no beat.

        clear is a write of 1s to STATUS that reaches the flags in this cycle.
        """
        self.vdd_flags = (crc_errors & VDD_FLAGS) | (self.vdd_flags & ~clear)
        self.stage = 0 if self.clamped() else self.status
        if not self.enabled:
            return

        # write port
        beat = beat_cm is not None
        cm_known = beat and beat_cm != 0
        start = beat and frame_pulse and cm_known and rate_valid and not self.writing and not self.restart
        stop = self.restart or not rate_valid or (beat and not cm_known)
        lost = self.writing and not self.restart and (not rate_valid or (beat and not cm_known))

        # overflow and underflow, ignored in the cycle of their own restart
        overflow = self.counting and fill_over and not self.restart
        underflow = self.running and pair_short and not self.restart
        events = 0
        if overflow:
            events |= STATUS_OVERFLOW
        if underflow:
            events |= STATUS_UNDERFLOW
        if lock_lost:
            events |= STATUS_LOCK_LOST
        if lost:
            events |= STATUS_LOST

        # registers
        self.status = self.flags | (STATUS_RUNNING if self.running else 0)
        self.flags = events | (self.flags & ~clear)
        if (overflow or underflow) and self.restarts < 0xFFFF:
            self.restarts += 1
        reading = (self.reading or at_target) and self.writing and not self.restart
        running = (self.running or prefetch_full) and self.reading and not self.restart
        self.reading = reading
        self.running = running
        self.counting = self.writing and not self.restart
        self.writing = not stop and (self.writing or start)
        self.restart = overflow or underflow


# Self-test

class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def __call__(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print("FAIL", message)


def selftest():
    check = Check()

    # data bytes per frame
    for cm in [0, 1, 2, 4555, 4560, 7616, 9112, 9121, 15231, 15232]:
        check(frame_data_count(cm) == cm, "data bytes per frame for Cm %d" % cm)

    # phase form of the lane flags equals the position rule
    for cm in [4560, 9121, 7616]:
        phase = 0
        total = 0
        for beat in range(FRAME_BEATS):
            direct = beat_flags(beat, cm)
            staged = beat_flags_by_phase(phase, cm)
            if direct != staged:
                check(False, "lane flags by phase, Cm %d beat %d" % (cm, beat))
                break
            total += sum(direct)
            phase = (phase + BEAT_BYTES * cm) % PAYLOAD_BYTES
        check(total == cm and phase == 0, "phase returns to 0 after a frame, Cm %d" % cm)

    # CRC of encoded JC verifies and any single-bit corruption fails
    rng = random.Random(7)
    for _ in range(50):
        cm = rng.randint(0, PAYLOAD_BYTES)
        cnd = rng.randint(0, 1023)
        octets = jc_encode(cm, 0, 0, cnd)
        check(crc8(octets[:3]) == 0, "CRC-8 of encoded JC is 0")
        result = jc_decode(octets, None)
        check(result == (cm, False, False, cnd), "JC decode of Cm %d" % cm)
        for bit in range(24):
            word = jc_word(octets) ^ (1 << (47 - bit))
            decoded = jc_decode(jc_octets(word), 1234)
            check(decoded[1] and decoded[0] == 1234, "CRC-8 catches bit %d" % bit)
        for bit in list(range(24, 29)) + list(range(32, 37)) + list(range(40, 45)):
            word = jc_word(octets) ^ (1 << (47 - bit))
            check(jc_decode(jc_octets(word), 1234)[2], "CRC-5 catches bit %d" % bit)

    # examples of the interface table
    check(jc_word(jc_encode(9121)) == 0x8E84A6000000, "JC example 9,121")
    check(jc_word(jc_encode(9112, 1, 0, 5)) == 0x8E62DC002878, "JC example with II")

    # increment, decrement and their limits
    check(jc_decode(jc_encode(0, 1, 0), 9120)[0] == 9121, "II increments")
    check(jc_decode(jc_encode(0, 0, 1), 9120)[0] == 9119, "DI decrements")
    check(jc_decode(jc_encode(0, 1, 1), 9120) [:2] == (9120, True), "II and DI together count as CRC-8 error")
    check(jc_decode(jc_encode(0, 1, 0), None)[:2] == (None, False), "increment while unknown stays unknown")
    check(jc_decode(jc_encode(15232, 1, 0), 15232)[:2] == (15232, True), "result above P is an error")
    check(jc_decode(jc_encode(16000), 9000)[:2] == (9000, True), "field above P is an error")

    # compaction and packing round trip
    data_in = []
    packer = Packer()
    cm = 9121
    for beat in range(FRAME_BEATS):
        beat_bytes = [rng.randint(0, 255) for _ in range(BEAT_BYTES)]
        flags = beat_flags(beat, cm)
        count, bus = compact(beat_bytes, flags)
        kept = [(bus >> (120 - 8 * lane)) & 0xFF for lane in range(count)]
        check(kept == [b for b, f in zip(beat_bytes, flags) if f], "compaction keeps order")
        data_in += kept
        packer.push(kept)
    unpacked = []
    for word in packer.words:
        unpacked += [(word >> (56 - 8 * i)) & 0xFF for i in range(8)]
    check(unpacked + packer.residue == data_in, "packing round trip")
    check(len(data_in) == cm, "bytes of one frame equal Cm")

    # pairs hold the stream with bit 7 of the first byte in ser_data[0]
    pairs = bits_to_pairs(bytes_to_bits([0x80, 0, 0, 0, 0x01]))
    check(pairs == [1 | (1 << 39)], "pair bit order")

    # scrambler round trip from any state
    for seed in range(5):
        rng = random.Random(seed)
        plain = [rng.randint(0, 1) for _ in range(2000)]
        state = rng.randint(0, 511)
        line = scramble(plain, state, 1)
        back = descramble(line, 0, 0)
        check(back[10:] == plain[10:], "descrambler synchronizes and recovers the data")
        check(descramble(line, state, 1) == plain, "scrambler round trip, seed %d" % seed)

    # TRS at every bit offset, EAV and SAV
    for offset in range(2 * PAIR_BITS):
        line, eav_starts = sdi_stream(2, seed=offset, lead_bits=200 + offset)
        found = find_trs(descramble(line))
        eavs = [start for start, h in found if h == 1]
        savs = [start for start, h in found if h == 0]
        check(eavs == eav_starts and len(savs) == 2, "TRS found at bit offset %d" % offset)
    check(len(words_to_bits(sdi_line(1, random.Random(0)))) == LINE_BITS, "line is 44,000 bits")

    # mean Cm and window defaults at five channels
    check(round(mean_cm(0), 2) == 11400.97 and round(mean_cm(1), 2) == 11389.58, "mean Cm of 3G-SDI at N = 5")
    check(round(mean_cm(2), 2) == 5700.48 and round(mean_cm(3), 2) == 5694.79, "mean Cm of HD-SDI at N = 5")
    check(default_windows(5) == [(11396, 11406), (11384, 11395), (5698, 5703), (5692, 5697)],
          "window defaults at N = 5")
    check(frame_cycles(5) == 4760, "frame of one channel lasts 4,760 cycles at N = 5")

    # rate decision on nominal client rates, windows from NUM_CHAN
    for num_chan in range(2, 6):
        windows = default_windows(num_chan)
        bounds = [bound for code in (3, 2, 1, 0) for bound in windows[code]]
        check(bounds == sorted(bounds) and len(set(bounds)) == 8, "windows ordered and disjoint, N = %d" % num_chan)
        for code in range(4):
            low, high = windows[code]
            check(low <= int(mean_cm(code, num_chan)) <= high, "mean inside window %d, N = %d" % (code, num_chan))
            values, mean = cm_sequence(code, 64, num_chan)
            for log2_frames in [0, 2, 6]:
                decisions = rate_decide(values, log2_frames, windows)
                check(all(d == (True, code) for d in decisions),
                      "rate code %d over 2^%d frames, N = %d" % (code, log2_frames, num_chan))

    # nominal frequency words
    for code in range(4):
        check(fw_nominal(code) == FW_NOMINAL[code], "FW_nom of rate code %d" % code)

    # expected count and loop
    check(expected_count(1000, 11401, 4760, 4760) == 1000 + 11401, "expected count at the next pulse")
    check(expected_count(1000, 11401, 9520, 4760) == 1000 + 2 * 11401, "expected count goes on past a late pulse")
    pulses = [0]
    for frame in range(16):
        pulses.append(pulses[-1] + (4660 if frame % 2 == 0 else 4860))
    means = mean_periods(pulses)
    check(means == [None, 4660] + [4760] * 15, "mean period of alternating frames from pulse 3")
    means = mean_periods([0, 4000, 8100, 12000, 16100, 20000, 24100, 28000, 32005] + [32005 + 3000 * k for k in range(1, 9)])
    check(means == [None, 4000, 4050, 4050, 4025, 4025, 4025, 4025, 4000] + [4000] * 7 + [3000],
          "mean period taken at pulses 2, 3, 5 and 9, then every 8 pulses, rounded down")
    check(mean_periods([0, 70000, 140000])[1:] == [65535, 65535], "mean period saturates")
    loop = Loop(0)
    check(loop.sample(0) == FW_NOMINAL[0], "zero error keeps FW_nom")
    loop = Loop(0)
    fw = loop.sample(100)
    check(fw == FW_NOMINAL[0] + (100 << 14) + ((100 << 15) >> 8), "one acquire sample")
    for _ in range(7):
        loop.sample(0)
    check(loop.locked, "locked after 8 samples inside the window")
    loop.sample(2000)
    check(not loop.locked and loop.lock_lost, "unlock beyond unlock_win")

    # arrival bound
    low = DEFAULT_TARGET - 2 * ARRIVAL_BOUND
    high = DEFAULT_TARGET + 2 * ARRIVAL_BOUND
    check(low == 512 and high == 7680 and high < OVERFLOW_LIMIT, "fill range 512 to 7,680")

    # channel status flags of release 1.2
    def running_channel(switched=False):
        channel = ChannelStatus(switched)
        channel.clamps_on = False
        channel.set_enabled(True)
        channel.cycle(beat_cm=11401, frame_pulse=True)
        channel.cycle(at_target=True)
        channel.cycle(prefetch_full=True)
        channel.cycle()
        return channel

    def settle(channel, cycles=2, **events):
        for _ in range(cycles):
            channel.cycle(**events)
        return channel.read_status()

    channel = ChannelStatus()
    check(channel.state() == "Disabled" and channel.read_status() == 0, "status after core reset")
    channel.set_enabled(True)
    check(channel.state() == "Stopped", "enabled channel is Stopped")
    channel.cycle(beat_cm=0, frame_pulse=True)
    channel.cycle(rate_valid=False)
    check(channel.state() == "Stopped" and settle(channel) & STATUS_LOST == 0, "Cm 0 or no rate while Stopped is no loss")
    channel.cycle(beat_cm=11401, frame_pulse=True)
    check(channel.state() == "Filling", "frame pulse with rate valid and Cm known starts filling")
    channel.cycle(beat_cm=0)
    check(channel.state() == "Stopped" and channel.flags == STATUS_LOST, "beat with Cm 0 while filling is a loss")
    check(settle(channel) == STATUS_LOST and channel.restarts == 0, "loss reads back without a restart")

    channel = running_channel()
    check(channel.state() == "Running", "running after the prefetch is full")
    channel.cycle(rate_valid=False)
    check(channel.state() == "Stopped", "loss of rate valid stops a running channel")
    check(settle(channel, rate_valid=False) & CHANNEL_FLAGS == STATUS_LOST, "loss of rate valid sets STATUS[5] alone")

    channel = running_channel()
    channel.cycle(fill_over=True)
    channel.cycle(rate_valid=False)
    status = settle(channel, rate_valid=False)
    check(status & CHANNEL_FLAGS == STATUS_OVERFLOW and channel.restarts == 1,
          "loss in the restart cycle of an overflow does not set STATUS[5]")

    channel = running_channel()
    channel.cycle(fill_over=True, rate_valid=False)
    status = settle(channel, rate_valid=False)
    check(status & CHANNEL_FLAGS == STATUS_OVERFLOW | STATUS_LOST and channel.restarts == 1,
          "loss in the cycle of an overflow sets both flags")

    channel = running_channel()
    channel.cycle(pair_short=True, beat_cm=0)
    status = settle(channel)
    check(status & CHANNEL_FLAGS == STATUS_UNDERFLOW | STATUS_LOST and channel.restarts == 1,
          "loss in the cycle of an underflow sets both flags")

    channel = running_channel()
    channel.cycle(rate_valid=False)
    channel.cycle(rate_valid=False, fill_over=True)
    check(settle(channel) & CHANNEL_FLAGS == STATUS_OVERFLOW | STATUS_LOST, "overflow in the cycle after a loss")
    channel = running_channel()
    channel.cycle(rate_valid=False)
    channel.cycle(rate_valid=False)
    channel.cycle(rate_valid=False, fill_over=True)
    check(settle(channel) & CHANNEL_FLAGS == STATUS_LOST, "overflow disarmed two cycles after a loss")
    for delay in (1, 2, 3):
        channel = running_channel()
        channel.cycle(rate_valid=False)
        for _ in range(delay - 1):
            channel.cycle(rate_valid=False)
        channel.cycle(rate_valid=False, pair_short=True)
        expected = STATUS_UNDERFLOW | STATUS_LOST if delay <= 2 else STATUS_LOST
        check(settle(channel) & CHANNEL_FLAGS == expected and channel.restarts == (delay <= 2),
              "underflow %d cycles after a loss" % delay)

    channel = running_channel()
    channel.set_enabled(False)
    check(channel.state() == "Disabled" and settle(channel) == 0, "disable is no loss")
    channel = running_channel()
    channel.core_reset()
    check(settle(channel) == 0, "core reset is no loss")

    # write 1 to clear, a set in the same cycle wins
    channel = running_channel()
    channel.cycle(beat_cm=0, lock_lost=True, crc_errors=STATUS_CRC8)
    check(settle(channel) & STATUS_W1C == STATUS_LOST | STATUS_LOCK_LOST | STATUS_CRC8, "flags before the clear")
    channel.cycle(clear=STATUS_LOST)
    check(settle(channel) & STATUS_W1C == STATUS_LOCK_LOST | STATUS_CRC8, "write 1 clears STATUS[5] alone")
    channel.cycle(clear=0x07)
    check(settle(channel) & STATUS_W1C == STATUS_CRC8, "write 1 to [2:0] clears the channel flags and keeps CRC-8")
    channel = running_channel()
    channel.cycle(rate_valid=False, clear=STATUS_LOST)
    check(settle(channel, rate_valid=False) & STATUS_LOST, "loss in the cycle of its clear stays set")
    channel = running_channel()
    channel.cycle(fill_over=True, clear=STATUS_W1C)
    check(settle(channel) & STATUS_OVERFLOW, "overflow in the cycle of its clear stays set")

    # clamps and the switched domain
    channel = running_channel(switched=True)
    channel.cycle(beat_cm=0, crc_errors=STATUS_CRC5)
    check(settle(channel) & STATUS_W1C == STATUS_LOST | STATUS_CRC5, "switched channel with the clamps off")
    channel.clamps_on = True
    check(settle(channel, 1) == STATUS_CLAMPED | STATUS_CRC5, "clamped channel reads STATUS[5] as 0")
    channel.clamps_on = False
    check(settle(channel, 1) & STATUS_LOST, "STATUS[5] reads 1 again once the clamps are off")
    channel.clamps_on = True
    channel.cycle(clear=STATUS_LOST)
    channel.clamps_on = False
    check(settle(channel) & STATUS_LOST == 0, "write 1 to STATUS[5] clears it while clamped")
    channel = running_channel()
    channel.clamps_on = True
    channel.cycle(beat_cm=0)
    check(settle(channel) & STATUS_W1C == STATUS_LOST, "always-on channel ignores the clamps")

    # power-down and power-up of a switched channel
    channel = running_channel(switched=True)
    channel.cycle(rate_valid=False)
    check(settle(channel) & STATUS_LOST, "STATUS[5] read before power-down")
    channel.clamps_on = True
    check(settle(channel, 1) & STATUS_LOST == 0, "STATUS[5] reads 0 from step 1")
    channel.set_enabled(False)
    channel.clamps_on = False
    check(channel.flags == 0 and settle(channel) == 0, "disable clears STATUS[5]")
    channel.clamps_on = True
    channel.set_enabled(True)
    channel.clamps_on = False
    check(settle(channel) & STATUS_LOST == 0, "STATUS[5] reads 0 after the domain returns")

    print("selftest: %d checks passed, %d failed" % (check.passes, check.failures))
    return check.failures == 0


# Test vectors

BANNER = "// Generated by model/dsync_model.py --write-cases. Do not edit.\n"


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(11)

    path = os.path.join(directory, "jc_encode.hex")
    with open(path, "w") as out:
        out.write(BANNER)
        out.write("// Five words per vector: Cm, II, DI, CnD, pl_jc.\n")
        vectors = [(9121, 0, 0, 0), (4560, 0, 0, 0), (9112, 1, 0, 5), (0, 0, 1, 1023)]
        vectors += [(rng.randint(0, PAYLOAD_BYTES), 0, 0, rng.randint(0, 1023)) for _ in range(28)]
        for cm, ii, di, cnd in vectors:
            out.write("%04X %X %X %03X %012X\n" % (cm, ii, di, cnd, jc_word(jc_encode(cm, ii, di, cnd))))

    path = os.path.join(directory, "jc_decode.hex")
    with open(path, "w") as out:
        out.write(BANNER)
        out.write("// Seven words per vector: previous known, previous Cm, pl_jc,\n")
        out.write("// next known, next Cm, CRC-8 error, CRC-5 error.\n")
        for _ in range(64):
            previous = rng.choice([None, rng.randint(0, PAYLOAD_BYTES)])
            octets = jc_encode(rng.randint(0, 16383), rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 1023))
            word = jc_word(octets)
            if rng.random() < 0.3:
                word ^= 1 << rng.randint(0, 47)
            result, error8, error5, _ = jc_decode(jc_octets(word), previous)
            out.write("%X %04X %012X %X %04X %X %X\n" % (
                previous is not None, previous or 0, word,
                result is not None, result or 0, error8, error5))

    path = os.path.join(directory, "sigma_masks.hex")
    with open(path, "w") as out:
        out.write(BANNER)
        out.write("// Four words per beat: Cm, beat, lane mask (lane 0 in bit 15), data bytes.\n")
        for cm in [4560, 9121, 7616, 15232]:
            for beat in range(FRAME_BEATS):
                flags = beat_flags(beat, cm)
                out.write("%04X %03X %04X %02X\n" % (cm, beat, flags_to_mask(flags), sum(flags)))


def main():
    parser = argparse.ArgumentParser(description="DSYNC reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model's own consistency")
    parser.add_argument("--write-cases", metavar="DIR", help="write test vectors into DIR")
    parser.add_argument("--fw", action="store_true", help="print the nominal frequency words")
    parser.add_argument("--rates", action="store_true", help="print mean Cm and window defaults")
    parser.add_argument("--num-chan", type=int, default=NUM_CHAN, choices=range(2, 6), metavar="N",
                        help="number of channels, 2 to 5 (default %d)" % NUM_CHAN)
    args = parser.parse_args()

    if args.fw:
        for code in range(4):
            print("rate code %d  FW_nom 0x%08X" % (code, fw_nominal(code)))
    if args.rates:
        print("NUM_CHAN %d  frame of one channel %d cycles" % (args.num_chan, frame_cycles(args.num_chan)))
        for code, (low, high) in enumerate(default_windows(args.num_chan)):
            print("rate code %d  mean Cm %9.2f  window %5d to %5d" % (code, mean_cm(code, args.num_chan), low, high))
    if args.write_cases:
        write_cases(args.write_cases)
    if args.selftest:
        return 0 if selftest() else 1
    if not (args.fw or args.rates or args.write_cases):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
