"""Bit-exact reference model of madocite-ldm, as seen at the ports of ldm_top."""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ldm_pkg.sv"


def read_profiles(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+PROFILES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no PROFILES parameter in {path}")
    return int(match.group(1))


PROFILES = read_profiles()

SESSIONS = 2048
THRESHOLDS = 5
BINS = 6
DELAY_MAX = (1 << 30) - 1
BIN_MAX = 0xFFFF
MASK32 = 0xFFFFFFFF
NS_PER_SECOND = 10**9

# Sideband
SIDE_LAST = 1 << 0
SIDE_FIRST = 1 << 1

# Request kinds
ETH_LM = 0
ETH_DM = 1
MPLS_LM = 2
MPLS_DM = 3
CFG_WRITE = 4
PROF_WRITE = 5
HIST_READ = 6
KIND_UNUSED = 7

# Error codes
SHORT = 1
LONG = 2
KIND = 3
PROFILE = 4
DISABLED = 5

# Loss flags
NOREF = 1
FAR_NEGATIVE = 2
NEAR_NEGATIVE = 4

# Delay flags
NEG = 1
OVER = 2
NOVAR = 4

# Configuration word
CFG_ENABLE = 1 << 0
CFG_LOSS_CLAMP = 1 << 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def widen_seconds(seconds, t4_seconds):
    low = t4_seconds & MASK32
    high = field(t4_seconds, 32, 16)
    distance = (seconds - low) & MASK32
    if distance < 1 << 31:
        upper = high + 1 if seconds < low else high
    else:
        upper = high - 1 if seconds > low else high
    return (upper & 0xFFFF) << 32 | seconds


def timestamp_ns(seconds, nanoseconds):
    return seconds * NS_PER_SECOND + nanoseconds


def bin_index(delay, thresholds):
    return sum(1 for threshold in thresholds if delay >= threshold)


def record(tag, kind, session, flags=0, error=False, payload=0):
    return tag | kind << 8 | int(error) << 11 | flags << 12 | session << 16 | payload


class Session:
    __slots__ = ("tx_far", "rx_far", "tx_near", "rx_near", "last_delay", "loss_ref", "delay_ref", "bins")

    def __init__(self):
        self.clear()

    def clear(self):
        self.tx_far = 0
        self.rx_far = 0
        self.tx_near = 0
        self.rx_near = 0
        self.last_delay = 0
        self.loss_ref = False
        self.delay_ref = False
        self.bins = [0] * BINS


class LdmModel:

    def __init__(self, profiles=PROFILES):
        self.profiles = profiles
        self.reset()

    def reset(self):
        self.config = [0] * SESSIONS
        self.sessions = [Session() for _ in range(SESSIONS)]

        # Every slice holds the same copy, because a profile write goes to all four.
        self.thresholds = [[0] * THRESHOLDS for _ in range(self.profiles)]

        self.head = None
        self.second = 0
        self.length = 0

    def beat(self, side, data):
        if self.head is None:
            if not side & SIDE_FIRST:
                return None
            self.head = (side, data)
            self.second = 0
            self.length = 1
        else:
            self.length += 1
            if self.length == 2:
                self.second = data

        if not side & SIDE_LAST:
            return None

        head_side, head_data = self.head
        self.head = None
        return self.packet(head_side, head_data, self.second, self.length)

    def packet(self, side, data0, data1, length):
        kind = field(side, 2, 3)
        tag = field(side, 5, 8)
        session = field(data0, 0, 11)

        # Checks in the order of the error codes
        if length == 1:
            code = SHORT
        elif length > 2:
            code = LONG
        elif kind == KIND_UNUSED:
            code = KIND
        else:
            code = 0
        if code:
            return record(tag, kind, session, code, error=True)

        if kind in (ETH_LM, MPLS_LM, ETH_DM, MPLS_DM) and not self.config[session] & CFG_ENABLE:
            return record(tag, kind, session, DISABLED, error=True)

        if kind == ETH_LM:
            return self.loss(tag, kind, session, data0, field(data1, 0, 32), field(data1, 32, 32), field(data1, 64, 32))
        if kind == MPLS_LM:
            return self.loss(tag, kind, session, data0, field(data1, 0, 32), field(data1, 64, 32), field(data1, 128, 32))
        if kind == ETH_DM:
            return self.delay(tag, kind, session, data0, [field(data1, 80 * k, 80) for k in range(3)])
        if kind == MPLS_DM:
            t4_seconds = field(data0, 64, 48)
            stamps = []
            for k in range(3):
                stamp = field(data1, 64 * k, 64)
                stamps.append(widen_seconds(stamp >> 32, t4_seconds) << 32 | stamp & MASK32)
            return self.delay(tag, kind, session, data0, stamps)
        if kind == CFG_WRITE:
            return self.cfg_write(tag, kind, session, field(data1, 0, 32))
        if kind == PROF_WRITE:
            return self.prof_write(tag, kind, session, field(data0, 16, 4), data1)
        return self.hist_read(tag, kind, session)

    def loss(self, tag, kind, session, data0, tx_far, rx_far, tx_near):
        rx_near = field(data0, 32, 32)
        state = self.sessions[session]
        flags = 0
        far = 0
        near = 0
        if state.loss_ref:
            far = ((tx_far - state.tx_far) - (rx_far - state.rx_far)) & MASK32
            near = ((tx_near - state.tx_near) - (rx_near - state.rx_near)) & MASK32
            clamp = self.config[session] & CFG_LOSS_CLAMP
            if far >> 31:
                flags |= FAR_NEGATIVE
                if clamp:
                    far = 0
            if near >> 31:
                flags |= NEAR_NEGATIVE
                if clamp:
                    near = 0
        else:
            flags |= NOREF

        state.tx_far = tx_far
        state.rx_far = rx_far
        state.tx_near = tx_near
        state.rx_near = rx_near
        state.loss_ref = True
        return record(tag, kind, session, flags, payload=far << 32 | near << 64)

    def delay(self, tag, kind, session, data0, stamps):
        t4 = field(data0, 32, 80)
        t1, t2, t3 = (timestamp_ns(stamp >> 32, stamp & MASK32) for stamp in stamps)
        t4 = timestamp_ns(t4 >> 32, t4 & MASK32)
        raw = (t4 - t1) - (t3 - t2)

        # Clamp
        flags = 0
        if raw < 0:
            delay = 0
            flags |= NEG
        elif raw > DELAY_MAX:
            delay = DELAY_MAX
            flags |= OVER
        else:
            delay = raw

        # Variation
        state = self.sessions[session]
        if state.delay_ref and not flags:
            variation = (delay - state.last_delay) & MASK32
        else:
            variation = 0
            flags |= NOVAR

        # Binning
        profile = field(self.config[session], 4, 4)
        bin_number = bin_index(delay, self.thresholds[profile])
        if state.bins[bin_number] < BIN_MAX:
            state.bins[bin_number] += 1

        state.last_delay = delay
        state.delay_ref = (flags & (NEG | OVER)) == 0
        return record(tag, kind, session, flags, payload=delay << 32 | variation << 64 | bin_number << 96)

    def cfg_write(self, tag, kind, session, word):
        if field(word, 4, 4) >= self.profiles:
            return record(tag, kind, session, PROFILE, error=True)
        self.config[session] = word
        self.sessions[session].clear()
        return record(tag, kind, session, payload=(word & 0xFF) << 32)

    def prof_write(self, tag, kind, session, index, data1):
        if index >= self.profiles:
            return record(tag, kind, session, PROFILE, error=True)
        self.thresholds[index] = [field(data1, 32 * k, 30) for k in range(THRESHOLDS)]
        return record(tag, kind, session, payload=index << 32)

    def hist_read(self, tag, kind, session):
        state = self.sessions[session]
        payload = 0
        for k, count in enumerate(state.bins):
            payload |= count << (32 + 16 * k)
        state.bins = [0] * BINS
        return record(tag, kind, session, payload=payload)
