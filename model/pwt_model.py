"""Bit-exact transaction model of the plane-wave translation engine."""

import numpy as np

# message types
MSG_SOURCE = 1
MSG_CLOSE = 2

# ring reply status
OK = 0
NOT_SERVED = 1
ERROR = 2

LANES = 6
TERMS = 64
COEFFS = 8
SLOTS = 8
MAX_ENTRIES = 32

# revision IDs in LANE_INFO and ENGINE_INFO
LANE_VERSION = 1
ENGINE_VERSION = 1

# lane STATUS bits
ST_PRODUCT = 1 << 0
ST_ACCUM = 1 << 1
ST_OPERAND = 1 << 2
ST_RESULT = 1 << 3
ST_REFUSED = 1 << 4


def sat(values, bits):
    """Saturate an int64 array to a signed width; returns (values, any_saturated)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clipped = np.clip(values, low, high)
    return clipped, bool(np.any(clipped != values))


def narrow(values, shift, rounding=False):
    """narrow(x, s): truncating shift in the base revision, round half away in ECO 1."""
    values = np.asarray(values, dtype=np.int64)
    if rounding and shift > 0:
        half = 1 << (shift - 1)
        magnitude = (np.abs(values) + half) >> shift
        shifted = np.where(values >= 0, magnitude, -magnitude)
    else:
        shifted = values >> shift
    return sat(shifted, 16)


def cmul(a_re, a_im, b_re, b_im):
    """Exact complex product, parts as int64 arrays."""
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack16(word):
    """32-bit {imaginary, real} coefficient to (re, im)."""
    return signed(word, 16), signed(word >> 16, 16)


def pack16(re, im):
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


# --- message encoding ---

def source_beats(tag, counts, coeffs, lists):
    """Beats of a SOURCE. counts: six 6-bit fields; lists: six entry lists of (offset, slot)."""
    header = MSG_SOURCE | (tag & 0xFFFF) << 16
    for direction in range(LANES):
        header |= (counts[direction] & 0x3F) << (8 * direction + 32)
    beats = [(1, header)]
    for half in range(2):
        data = 0
        for i in range(4):
            re, im = coeffs[4 * half + i]
            data |= pack16(re, im) << (32 * i)
        beats.append((0, data))
    for direction in range(LANES):
        count = counts[direction]
        entries = lists[direction]
        for beat in range((count + 15) // 16):
            data = 0
            for i in range(16):
                index = 16 * beat + i
                if index < len(entries):
                    offset, slot = entries[index]
                    data |= ((offset & 0x1F) | (slot & 7) << 5) << (8 * i)
            beats.append((0, data))
    return beats


def close_beat(slot, tag):
    return (1, MSG_CLOSE | (slot & 7) << 8 | (tag & 0xFFFF) << 16)


def source_length(header):
    length = 3
    for direction in range(LANES):
        count = (header >> (8 * direction + 32)) & 0x3F
        length += (count + 15) // 16
    return length


def result_beats(tag, slot, saturated, mismatch, result):
    """Three output beats; result is a list of eight (re, im)."""
    header = (tag & 0xFFFF) | (slot & 7) << 16 | int(saturated) << 24 | int(mismatch) << 25
    beats = [(1, header)]
    for half in range(2):
        data = 0
        for i in range(4):
            re, im = result[4 * half + i]
            data |= pack16(re, im) << (32 * i)
        beats.append((0, data))
    return beats


class Tables:
    """The six 256x64 tables of one lane; None marks a word never written."""

    def __init__(self):
        self.words = [[None] * 256 for _ in range(6)]
        self.cache = {}

    def write(self, table, word, value):
        self.words[table][word] = value
        self.cache = {}

    def entry(self, table, index):
        word = self.words[table][index >> 1]
        if word is None:
            raise ValueError(f"table {table} word {index >> 1} used before it was loaded")
        return unpack16(word >> (32 * (index & 1)))

    def conv0(self):
        if "conv0" in self.cache:
            return self.cache["conv0"]
        array = np.zeros((TERMS, COEFFS, 2), dtype=np.int64)
        for k in range(TERMS):
            for j in range(COEFFS):
                array[k, j] = self.entry(0, 8 * k + j)
        self.cache["conv0"] = array
        return array

    def conv1(self):
        if "conv1" in self.cache:
            return self.cache["conv1"]
        array = np.zeros((COEFFS, TERMS, 2), dtype=np.int64)
        for j in range(COEFFS):
            for k in range(TERMS):
                array[j, k] = self.entry(1, 64 * j + k)
        self.cache["conv1"] = array
        return array

    def factor(self, offset):
        if offset in self.cache:
            return self.cache[offset]
        array = np.zeros((TERMS, 2), dtype=np.int64)
        for k in range(TERMS):
            array[k] = self.entry(2 + offset % 4, 64 * (offset // 4) + k)
        self.cache[offset] = array
        return array


class Lane:
    """One direction lane.

    close_rule selects which SOURCE ends the window of CLOSEs whose slots go
    last: "stream" counts every complete SOURCE, "lane" only those with a
    non-zero count for this lane. The two agree unless a SOURCE with a zero
    count for this lane sits between a CLOSE and a SOURCE that reuses its slot.
    """

    def __init__(self, lane_id, translators=2, rounding=False, close_rule="stream"):
        self.lane_id = lane_id
        self.translators = translators
        self.rounding = rounding
        self.close_rule = close_rule
        self.tables = Tables()
        self.busy = False
        self.reset()

    def reset(self):
        self.run = 0
        self.shift = 0
        self.status = 0
        self.table_addr = 0
        self.table_lo = 0
        self.table_hi_read = 0
        self.sources_all = 0
        self.sources_work = 0
        self.closes = 0
        self.acc = np.zeros((SLOTS, TERMS, 2), dtype=np.int64)
        self.valid = np.zeros((SLOTS, TERMS), dtype=bool)
        self.slot_sat = [False] * SLOTS
        self.closed = []
        self.log = []

    # shifts
    def m2e_shift(self):
        return self.shift & 0x1F

    def e2l_shift(self):
        return (self.shift >> 8) & 0x1F

    def operand_shift(self):
        return (self.shift >> 16) & 0x1F

    def xlat_shift(self):
        return (self.shift >> 24) & 0x1F

    def update_order(self, entries):
        late = [entry for entry in entries if entry[1] in self.closed]
        early = [entry for entry in entries if entry[1] not in self.closed]
        sent = early + late
        if self.translators == 1:
            return sent
        order = []
        for first in range(0, len(sent), 2):
            pair = sent[first:first + 2]
            order.extend(reversed(pair))
        return order

    def source(self, coeffs, entries):
        """A complete SOURCE; entries are this lane's first 32 list entries."""
        self.sources_all += 1
        if not entries:
            if self.close_rule == "stream":
                self.closed = []
            return
        self.sources_work += 1

        # multipole-to-exponential pass
        table = self.tables.conv0()
        m_re = np.array([c[0] for c in coeffs], dtype=np.int64)
        m_im = np.array([c[1] for c in coeffs], dtype=np.int64)
        p_re, p_im = cmul(table[:, :, 0], table[:, :, 1], m_re[None, :], m_im[None, :])
        e_re, sat_re = narrow(p_re.sum(axis=1), self.m2e_shift(), self.rounding)
        e_im, sat_im = narrow(p_im.sum(axis=1), self.m2e_shift(), self.rounding)
        if sat_re or sat_im:
            self.status |= ST_RESULT

        # translation
        for offset, slot in self.update_order(entries):
            factor = self.tables.factor(offset)
            q_re, q_im = cmul(e_re, e_im, factor[:, 0], factor[:, 1])
            q_re, sat_re = sat(q_re >> self.xlat_shift(), 32)
            q_im, sat_im = sat(q_im >> self.xlat_shift(), 32)
            if sat_re or sat_im:
                self.status |= ST_PRODUCT
                self.slot_sat[slot] = True
            valid = self.valid[slot]
            sum_re, sat_re = sat(np.where(valid, self.acc[slot, :, 0] + q_re, q_re), 32)
            sum_im, sat_im = sat(np.where(valid, self.acc[slot, :, 1] + q_im, q_im), 32)
            if sat_re or sat_im:
                self.status |= ST_ACCUM
                self.slot_sat[slot] = True
            self.acc[slot, :, 0] = sum_re
            self.acc[slot, :, 1] = sum_im
            self.valid[slot] = True
        self.closed = []

    def close(self, slot):
        """Exponential-to-local pass of one slot; returns (saturated, eight (re, im))."""
        self.closes += 1
        if slot not in self.closed:
            self.closed.append(slot)
        valid = self.valid[slot]
        shifted = np.where(valid[:, None], self.acc[slot] >> self.operand_shift(), 0)
        operand, saturated = sat(shifted, 16)
        a_re = operand[:, 0]
        a_im = operand[:, 1]
        if saturated:
            self.status |= ST_OPERAND
            self.slot_sat[slot] = True
        table = self.tables.conv1()
        s_re, s_im = cmul(table[:, :, 0], table[:, :, 1], a_re[None, :], a_im[None, :])
        l_re, sat_re = narrow(s_re.sum(axis=1), self.e2l_shift(), self.rounding)
        l_im, sat_im = narrow(s_im.sum(axis=1), self.e2l_shift(), self.rounding)
        if sat_re or sat_im:
            self.status |= ST_RESULT
            self.slot_sat[slot] = True
        saturated = self.slot_sat[slot]
        self.slot_sat[slot] = False
        self.valid[slot] = False
        return saturated, [(int(l_re[j]), int(l_im[j])) for j in range(COEFFS)]

    # registers
    def info(self):
        return self.lane_id | self.translators << 4 | LANE_VERSION << 8

    def refused(self):
        return self.run or self.busy

    def register(self, write, addr, data):
        """One register access; returns (status, read data)."""
        table = (self.table_addr >> 8) & 7
        word = self.table_addr & 0xFF
        if addr == 0x00:
            return OK, 0 if write else self.info()
        if addr == 0x01:
            if write:
                self.run = data & 1
                return OK, 0
            return OK, self.run
        if addr == 0x02:
            if write:
                if self.refused():
                    self.status |= ST_REFUSED
                    return ERROR, 0
                self.shift = data & 0x1F1F1F1F
                return OK, 0
            return OK, self.shift
        if addr == 0x03:
            if write:
                self.status &= ~(data & 0x1F)
                return OK, 0
            return OK, self.status | int(self.busy) << 8 | int(not self.busy) << 9
        if addr == 0x04:
            if write:
                self.table_addr = data & 0x7FF
                return OK, 0
            return OK, self.table_addr
        if addr == 0x05:
            if write:
                self.table_lo = data
                return OK, 0
            if table > 5:
                return ERROR, 0
            if self.refused():
                self.status |= ST_REFUSED
                return ERROR, 0
            value = self.tables.words[table][word]
            if value is None:
                raise ValueError(f"lane {self.lane_id} reads table {table} word {word} before it was loaded")
            self.table_hi_read = value >> 32
            return OK, value & 0xFFFFFFFF
        if addr == 0x06:
            if write:
                if table > 5:
                    return ERROR, 0
                if self.refused():
                    self.status |= ST_REFUSED
                    return ERROR, 0
                self.tables.write(table, word, (data & 0xFFFFFFFF) << 32 | self.table_lo)
            self.table_addr = (self.table_addr & 0x700) | ((word + 1) & 0xFF)
            return OK, 0 if write else self.table_hi_read
        if addr == 0x07:
            return OK, 0 if write else self.count()
        return ERROR, 0

    def count(self, zero_sources=True):
        sources = self.sources_all if zero_sources else self.sources_work
        return (sources & 0xFFFF) | (self.closes & 0xFFFF) << 16


class Framer:
    """Message framing on mp_first, as each lane does it."""

    def __init__(self):
        self.beats = []
        self.length = 0

    def reset(self):
        self.beats = []
        self.length = 0

    def push(self, first, data):
        """Returns a complete message as a list of beat data, or None."""
        if first:
            # a first beat always starts a message and drops a cut one
            kind = data & 3
            self.beats = [data]
            self.length = source_length(data) if kind == MSG_SOURCE else 1
        elif self.beats:
            self.beats.append(data)
        else:
            return None
        if len(self.beats) < self.length:
            return None
        message = self.beats
        self.beats = []
        self.length = 0
        return message


class Engine:
    """Six lanes, the merge and the engine registers, at transaction level."""

    def __init__(self, translators=2, rounding=False, close_rule="stream"):
        self.translators = translators
        self.lanes = [Lane(i, translators, rounding, close_rule) for i in range(LANES)]
        self.framer = Framer()
        self.messages = 0
        self.reset_core()

    def reset_core(self):
        for lane in self.lanes:
            lane.reset()
        self.framer.reset()
        self.mismatch_seen = False
        self.merge_sat_seen = False
        self.any_sat_seen = False
        self.results = 0

    def beat(self, first, data):
        """One stream beat; returns the output beats that it causes."""
        message = self.framer.push(first, data)
        if message is None:
            return []
        self.messages += 1
        kind = message[0] & 3
        if kind == MSG_SOURCE:
            self.do_source(message)
            return []
        if kind == MSG_CLOSE:
            slot = (message[0] >> 8) & 7
            tag = (message[0] >> 16) & 0xFFFF
            return self.do_close(slot, tag)
        return []

    def do_source(self, message):
        header = message[0]
        coeffs = []
        for half in (1, 2):
            for i in range(4):
                coeffs.append(unpack16(message[half] >> (32 * i)))
        beat = 3
        for direction, lane in enumerate(self.lanes):
            count = (header >> (8 * direction + 32)) & 0x3F
            entries = []
            for index in range(min(count, MAX_ENTRIES)):
                byte = (message[beat + index // 16] >> (8 * (index % 16))) & 0xFF
                entries.append((byte & 0x1F, byte >> 5))
            beat += (count + 15) // 16
            lane.source(coeffs, entries)

    def do_close(self, slot, tag):
        contributions = [lane.close(slot) for lane in self.lanes]
        result = []
        merge_sat = False
        for j in range(COEFFS):
            parts = []
            for part in range(2):
                total = sum(c[1][j][part] for c in contributions)
                value, saturated = sat(np.array([total], dtype=np.int64), 16)
                merge_sat |= saturated
                parts.append(int(value[0]))
            result.append(tuple(parts))
        # the header leaves ahead of the sums, so it reports the lanes' flags only
        saturated = any(c[0] for c in contributions)
        self.merge_sat_seen |= merge_sat
        self.any_sat_seen |= saturated or merge_sat
        self.results += 1
        return result_beats(tag, slot, saturated, False, result)

    def engine_register(self, write, addr, data):
        if addr == 0x00:
            return (OK, 0) if write else (OK, ENGINE_VERSION | LANES << 8 | self.translators << 12)
        if addr == 0x01:
            if write:
                if data & 1:
                    self.mismatch_seen = False
                if data & 2:
                    self.merge_sat_seen = False
                    self.any_sat_seen = False
                return OK, 0
            return OK, int(self.mismatch_seen) | int(self.merge_sat_seen) << 1
        if addr == 0x02:
            # idle link with every credit returned
            return (OK, 0) if write else (OK, 16 | 1 << 8 | 1 << 9)
        if addr == 0x03:
            return (OK, 0) if write else (OK, self.results & 0xFFFF)
        return ERROR, 0

    def ring(self, header, data):
        """A request for this node while the core runs; returns (status, read data)."""
        write = (header >> 26) & 1
        target = (header >> 20) & 0xF
        addr = header & 0xFF
        if target < LANES:
            return self.lanes[target].register(write, addr, data)
        if target == 6:
            if not write:
                return ERROR, 0
            status = OK
            for lane in self.lanes:
                status = max(status, lane.register(1, addr, data)[0])
            return status, 0
        if target == 7:
            return self.engine_register(write, addr, data)
        return ERROR, 0


def request(target, addr, write, data=0, hop=0):
    """Ring request as a (header, data) pair."""
    header = (hop & 0xF) << 28 | int(write) << 26 | (target & 0xF) << 20 | (addr & 0xFF)
    return header, data & 0xFFFFFFFF
