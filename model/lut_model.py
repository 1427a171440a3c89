# Lukmanier-LUT reference model

import collections

LATENCY = 23
COMMIT_TRAVEL = 24
QUEUE_DEPTH = 8
QUEUE_BUSY_LEVEL = 3
FIFO_DEPTH = 16
RING_RELEASE_EDGES = 2
MAX_FP16 = 0x7BFF
ID_VERSION = 0x01

CORRECTION = [0, 26, 46, 62, 74, 82, 86, 88, 87, 83, 77, 69, 59, 47, 33, 17, 0]

GAIN_ADDRESS = {"R": 0x000, "G": 0x001, "B": 0x002}
MATRIX_NAMES = ["M_RR", "M_RG", "M_RB", "M_GR", "M_GG", "M_GB", "M_BR", "M_BG", "M_BB"]
CURVE_NAMES = ["LOG_SLOPE", "LOG_OFFSET", "TOE_BREAK", "TOE_SLOPE", "TOE_OFFSET"]
DITHER = 0x040
COMMIT = 0x0FF


def register_address(name, channel=None):
    if name.startswith("GAIN_"):
        return GAIN_ADDRESS[name[5:]]
    if name in MATRIX_NAMES:
        return 0x010 + MATRIX_NAMES.index(name)
    if name in CURVE_NAMES:
        return 0x020 + 8 * channel + CURVE_NAMES.index(name)
    return {"DITHER": DITHER, "COMMIT": COMMIT}[name]


def reset_registers():
    registers = {0x000: 0x3C00, 0x001: 0x3C00, 0x002: 0x3C00}
    for index in range(9):
        registers[0x010 + index] = 0x3C00 if index in (0, 4, 8) else 0x0000
    for channel in range(3):
        base = 0x020 + 8 * channel
        registers[base + 0] = 0x0400
        registers[base + 1] = 0x0800
        registers[base + 2] = 0x1C00
        registers[base + 3] = 0x0000
        registers[base + 4] = 0x0000
    registers[DITHER] = 0x0000
    return registers


# Storage registers, without COMMIT
REGISTER_ADDRESSES = sorted(reset_registers())
DEFINED_ADDRESSES = frozenset(REGISTER_ADDRESSES + [COMMIT])


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# FP16 fields and classes

def fields(bits):
    return (bits >> 15) & 1, (bits >> 10) & 31, bits & 1023


def fp16_class(bits):
    sign, exponent, mantissa = fields(bits)
    if exponent == 31:
        if mantissa:
            return "nan"
        return "-inf" if sign else "+inf"
    if exponent == 0:
        if mantissa == 0:
            return "-zero" if sign else "zero"
        return "-subnormal" if sign else "subnormal"
    return "-normal" if sign else "normal"


def reduce_input(bits):
    bits &= 0xFFFF
    kind = fp16_class(bits)
    if kind == "+inf":
        return MAX_FP16
    if kind == "normal":
        return bits
    return 0


def reduce_coefficient(bits):
    bits &= 0xFFFF
    kind = fp16_class(bits)
    if kind == "+inf":
        return MAX_FP16
    if kind == "-inf":
        return 0x8000 | MAX_FP16
    if kind in ("normal", "-normal"):
        return bits
    return 0


def fp16_value(bits):
    sign, exponent, mantissa = fields(bits)
    if exponent == 0 and mantissa == 0:
        return 0.0
    if exponent == 0:
        magnitude = mantissa * 2.0 ** -24
    elif exponent == 31:
        magnitude = float("nan") if mantissa else float("inf")
    else:
        magnitude = (1024 + mantissa) * 2.0 ** (exponent - 25)
    return -magnitude if sign else magnitude


def fp16_from_float(value):
    """Truncated FP16 pattern of a non-negative value, saturated at 65504."""
    if value <= 0:
        return 0
    for exponent in range(30, 0, -1):
        scale = 2.0 ** (exponent - 25)
        if value >= 1024 * scale:
            return (exponent << 10) | min(int(value / scale) - 1024, 1023)
    return 0


# Products and matrix sum

def multiply(a, b):
    """Product of two reduced FP16 values (normal or +0), truncated."""
    sign_a, exponent_a, mantissa_a = fields(a)
    sign_b, exponent_b, mantissa_b = fields(b)
    if exponent_a == 0 or exponent_b == 0:
        return 0
    product = (1024 + mantissa_a) * (1024 + mantissa_b)
    exponent = exponent_a + exponent_b - 15
    if product >= 1 << 21:
        mantissa = (product >> 11) & 1023
        exponent += 1
    else:
        mantissa = (product >> 10) & 1023
    if exponent <= 0:
        return 0
    if exponent >= 31:
        magnitude = MAX_FP16
    else:
        magnitude = (exponent << 10) | mantissa
    return ((sign_a ^ sign_b) << 15) | magnitude


def units(bits):
    """Signed value of a reduced FP16 pattern in units of 2^-24."""
    sign, exponent, mantissa = fields(bits)
    if exponent == 0:
        return 0
    magnitude = (1024 + mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def sum_to_fp16(total):
    if total == 0:
        return 0
    magnitude = abs(total)
    position = magnitude.bit_length() - 1
    exponent = position - 9
    if exponent <= 0:
        return 0
    if exponent >= 31:
        result = MAX_FP16
    else:
        result = (exponent << 10) | ((magnitude >> (position - 10)) & 1023)
    return result | (0x8000 if total < 0 else 0)


def front_values(registers, pixel):
    """White balance and matrix for one pixel {R, G, B}; returns (wb, matrix) patterns."""
    channels = [(pixel >> 32) & 0xFFFF, (pixel >> 16) & 0xFFFF, pixel & 0xFFFF]
    gains = [reduce_input(registers[address]) for address in (0x000, 0x001, 0x002)]
    balanced = [multiply(reduce_input(value), gain) for value, gain in zip(channels, gains)]
    mixed = []
    for row in range(3):
        total = 0
        for column in range(3):
            coefficient = reduce_coefficient(registers[0x010 + 3 * row + column])
            total += units(multiply(coefficient, balanced[column]))
        mixed.append(sum_to_fp16(total))
    return balanced, mixed


# Log curve

def log_level(x):
    """log2 of a positive normal FP16 value in units of 1/1024."""
    _, exponent, mantissa = fields(x)
    k = mantissa >> 6
    t = mantissa & 63
    correction = CORRECTION[k] + (((CORRECTION[k + 1] - CORRECTION[k]) * t) >> 6)
    return (exponent - 15) * 1024 + mantissa + correction


def log_code(x, curve):
    log_slope, log_offset, toe_break, toe_slope, toe_offset = curve
    sign, exponent, mantissa = fields(x)
    positive = exponent != 0 and not sign
    if positive and (x & 0x7FFF) >= (toe_break & 0x7FFF):
        code = signed16(log_offset) + ((log_slope * log_level(x)) >> 12)
    else:
        if exponent == 0:
            q = 0
        elif exponent >= 11:
            q = (1024 + mantissa) << (exponent - 11)
        else:
            q = (1024 + mantissa) >> (11 - exponent)
        q = min(q, 131071)
        if sign:
            q = -q
        code = signed16(toe_offset) + ((toe_slope * q) >> 10)
    return min(max(code, 0), 4095)


def channel_curve(registers, channel):
    base = 0x020 + 8 * channel
    return tuple(registers[base + index] for index in range(5))


def codes_of(registers, pixel):
    _, mixed = front_values(registers, pixel)
    return tuple(log_code(mixed[channel], channel_curve(registers, channel)) for channel in range(3))


# Index and fraction

def index_fraction(code):
    index = min(code // 273, 14)
    remainder = code - 273 * index
    return index, (remainder * 3841) >> 12


# Table memories

def point_address(r, g, b):
    return (r << 8) | (g << 4) | b


def split_point(address):
    return (address >> 8) & 15, (address >> 4) & 15, address & 15


def bank_of(r, g, b):
    return ((r & 1) << 2) | ((g & 1) << 1) | (b & 1)


def bank_word(r, g, b):
    return ((r >> 1) << 6) | ((g >> 1) << 3) | (b >> 1)


def pair_word(r, g, b0):
    return ((r >> 1) << 7) | ((g >> 1) << 4) | b0


class TableMemory:
    """Six 512x32 banks and the 1024x64 pair memory; None marks an unwritten word."""

    def __init__(self):
        self.banks = [[None] * 512 for _ in range(6)]
        self.pair = [[None, None] for _ in range(1024)]

    @staticmethod
    def operations(address, data):
        """Memory writes of one table point, in the order they take idle slots."""
        r, g, b = split_point(address)
        value = data & 0x3FFFFFFF
        if not (r & 1 and g & 1):
            return [("bank", bank_of(r, g, b), bank_word(r, g, b), value)]
        steps = []
        if b <= 14:
            steps.append(("pair", 0, pair_word(r, g, b), value))
        if b >= 1:
            steps.append(("pair", 1, pair_word(r, g, b - 1), value))
        return steps

    def apply(self, step):
        kind, select, word, value = step
        if kind == "bank":
            self.banks[select][word] = value
        else:
            self.pair[word][select] = value

    def write_point(self, address, data):
        for step in self.operations(address, data):
            self.apply(step)

    def corners(self, index_r, index_g, index_b):
        """Eight corners V[dr][dg][db] of a cell, read as the memories are steered."""
        corner = [[[None, None], [None, None]], [[None, None], [None, None]]]
        for dr in (0, 1):
            for dg in (0, 1):
                r = index_r + dr
                g = index_g + dg
                if r & 1 and g & 1:
                    lower, upper = self.pair[pair_word(r, g, index_b)]
                    corner[dr][dg][0] = lower
                    corner[dr][dg][1] = upper
                    continue
                for db in (0, 1):
                    b = index_b + db
                    corner[dr][dg][db] = self.banks[bank_of(r, g, b)][bank_word(r, g, b)]
        for dr in (0, 1):
            for dg in (0, 1):
                for db in (0, 1):
                    if corner[dr][dg][db] is None:
                        raise ValueError("cell (%d, %d, %d) reads an unwritten table point"
                                         % (index_r, index_g, index_b))
        return corner


# Trilinear interpolation

def interpolate(corner, fraction_r, fraction_g, fraction_b, shift):
    value = [[[(corner[dr][dg][db] >> shift) & 1023 for db in (0, 1)] for dg in (0, 1)] for dr in (0, 1)]
    blue = [[(value[dr][dg][0] * (256 - fraction_b) + value[dr][dg][1] * fraction_b) >> 4
             for dg in (0, 1)] for dr in (0, 1)]
    green = [(blue[dr][0] * (256 - fraction_g) + blue[dr][1] * fraction_g) >> 8 for dr in (0, 1)]
    return (green[0] * (256 - fraction_r) + green[1] * fraction_r) >> 8


def lookup(memory, codes, dither):
    cells = [index_fraction(code) for code in codes]
    corner = memory.corners(cells[0][0], cells[1][0], cells[2][0])
    result = 0
    for channel, shift in enumerate((20, 10, 0)):
        y = interpolate(corner, cells[0][1], cells[1][1], cells[2][1], shift)
        result = (result << 10) | ((y + dither[channel]) >> 4)
    return result


# Dither sequence

def dither_seed(lane_id):
    return 0x2ACE ^ ((lane_id & 3) << 14)


def dither_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def dither_values(state, enabled):
    if not enabled:
        return (8, 8, 8)
    return (state & 15, (state >> 4) & 15, (state >> 8) & 15)


# Lane

ConfigWrite = collections.namedtuple("ConfigWrite", "table address data")

PixelTrace = collections.namedtuple("PixelTrace", "balanced mixed codes cells state dither result")


class Lane:
    """One lut_lane at transaction level, stepped once per clk_pix cycle.

    A cycle without a pixel is taken as the idle slot. The design finds its slot
    a fixed number of stages later, so the order of writes against pixels is the
    same whenever the writes are queued before the stream starts.
    """

    def __init__(self, lane_id, memory=None):
        self.lane_id = lane_id
        self.memory = memory if memory is not None else TableMemory()
        self.reset()

    def reset(self):
        self.shadow = reset_registers()
        self.active = dict(self.shadow)
        self.queue = collections.deque()
        self.pending_steps = None
        self.armed = False
        self.hold = 0
        self.state = dither_seed(self.lane_id)
        self.cfg_beats = []
        self.trace = None

    @property
    def busy(self):
        return len(self.queue) >= QUEUE_BUSY_LEVEL

    def write(self, table, address, data):
        if len(self.queue) >= QUEUE_DEPTH:
            raise OverflowError("lane %d write queue overflow" % self.lane_id)
        self.queue.append(ConfigWrite(table, address & 0xFFF, data & 0xFFFFFFFF))

    def cfg_beat(self, start, data):
        # Drop an incomplete write when a new address beat arrives
        if start:
            self.cfg_beats = [data & 0xFFFF]
        elif self.cfg_beats:
            self.cfg_beats.append(data & 0xFFFF)
        if len(self.cfg_beats) == 3:
            header, high, low = self.cfg_beats
            self.cfg_beats = []
            self.write(bool(header & 0x1000), header & 0xFFF, (high << 16) | low)

    def service_queue(self, idle):
        if not self.queue:
            return
        head = self.queue[0]
        if head.table:
            if not idle:
                return
            if self.pending_steps is None:
                self.pending_steps = collections.deque(TableMemory.operations(head.address, head.data))
            self.memory.apply(self.pending_steps.popleft())
            if not self.pending_steps:
                self.pending_steps = None
                self.queue.popleft()
            return
        if head.address == COMMIT:
            self.armed = True
            self.queue.popleft()
            return
        if self.armed or self.hold:
            return
        if head.address in self.shadow:
            value = head.data & 0xFFFF
            if head.address == DITHER:
                value &= 1
            self.shadow[head.address] = value
        self.queue.popleft()

    def cycle(self, pixel=None, sof=False):
        """Step one cycle. pixel is the 48-bit {R, G, B} or None; returns the 30-bit result."""
        self.service_queue(pixel is None)
        if self.hold:
            self.hold -= 1
        if pixel is None:
            self.trace = None
            return None

        # Take the commit at the frame's first pixel
        if sof and self.armed:
            self.active = dict(self.shadow)
            self.armed = False
            self.hold = COMMIT_TRAVEL

        state = dither_seed(self.lane_id) if sof else self.state
        self.state = dither_next(state)
        dither = dither_values(state, self.active[DITHER] & 1)

        balanced, mixed = front_values(self.active, pixel)
        codes = tuple(log_code(mixed[channel], channel_curve(self.active, channel)) for channel in range(3))
        result = lookup(self.memory, codes, dither)
        self.trace = PixelTrace(balanced, mixed, codes, [index_fraction(code) for code in codes], state, dither, result)
        return result


# Beat split and merge

def split_beat(tdata, lanes=4):
    return [(tdata >> (48 * k)) & ((1 << 48) - 1) for k in range(lanes)]


def merge_results(results):
    tdata = 0
    for k, result in enumerate(results):
        tdata |= (result & ((1 << 30) - 1)) << (30 * k)
    return tdata


def cfg_beats(table, address, data):
    """The three configuration bus beats of one write, as (cfg_start, cfg_data)."""
    header = (0x1000 if table else 0) | (address & 0xFFF)
    return [(1, header), (0, (data >> 16) & 0xFFFF), (0, data & 0xFFFF)]


# Ring packets

OP_WRITE = 1
OP_READ = 2
STATUS_REQUEST = 0
STATUS_DONE = 1
STATUS_REFUSED = 2

RING_ID = 0x0000
RING_STATUS = 0x0001
RING_SCRATCH = 0x0002
RING_LANE_BASE = 0x1000
RING_TABLE_BASE = 0x2000

Header = collections.namedtuple("Header", "node op status reserved address")


def encode_header(node, op, status, address, reserved=0):
    return ((node & 0xFF) << 24) | ((op & 15) << 20) | ((status & 3) << 18) | ((reserved & 3) << 16) | (address & 0xFFFF)


def decode_header(word):
    return Header((word >> 24) & 0xFF, (word >> 20) & 15, (word >> 18) & 3, (word >> 16) & 3, word & 0xFFFF)


def write_packet(address, data, node=0x01):
    return [encode_header(node, OP_WRITE, STATUS_REQUEST, address), data & 0xFFFFFFFF]


def read_packet(address, node=0x01):
    return [encode_header(node, OP_READ, STATUS_REQUEST, address), 0]


def register_packet(register, value, node=0x01):
    return write_packet(RING_LANE_BASE + register, value & 0xFFFF, node)


def point_packet(r, g, b, rgb, node=0x01):
    return write_packet(RING_TABLE_BASE + point_address(r, g, b), rgb & 0x3FFFFFFF, node)


def split_packets(words):
    """Pair a burst of valid ring words into (header, data); an odd last header is dropped."""
    return [(words[i], words[i + 1]) for i in range(0, len(words) - 1, 2)]


# Top

class LutTop:
    """lut_top: ring node, write FIFO, configuration broadcast and the lanes."""

    def __init__(self, lanes=4, node=0x01):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        self.lane_count = lanes
        self.node = node
        self.lanes = [Lane(k) for k in range(lanes)]
        self.fifo = collections.deque()
        self.scratch = 0
        self.copy = reset_registers()
        self.pix_reset_flag = True
        self.ring_reset_flag = True
        self.pix_ready = True
        self.in_flight = None
        self.broadcast_left = 0
        self.ring_release = 0
        self.ring_aligned = True

    @property
    def identity(self):
        return (0x4C55 << 16) | (ID_VERSION << 8) | self.lane_count

    def status(self):
        level = len(self.fifo)
        return (int(self.pix_reset_flag)
                | int(self.ring_reset_flag) << 1
                | int(level == 0) << 2
                | int(level == FIFO_DEPTH) << 3
                | int(self.pix_ready) << 4
                | level << 16)

    def push(self, table, address, data):
        if not self.pix_ready or len(self.fifo) >= FIFO_DEPTH:
            return False
        self.fifo.append(ConfigWrite(table, address, data))
        return True

    def ring_packet(self, header, data):
        """Perform or forward one packet; returns the forwarded (header, data)."""
        fields_in = decode_header(header)
        if fields_in.node != self.node or fields_in.op not in (OP_WRITE, OP_READ) or fields_in.status != STATUS_REQUEST:
            return header, data
        address = fields_in.address
        is_write = fields_in.op == OP_WRITE
        done = False
        reply = data
        if address == RING_ID:
            if not is_write:
                done, reply = True, self.identity
        elif address == RING_STATUS:
            if not is_write:
                done, reply = True, self.status()
                self.pix_reset_flag = False
                self.ring_reset_flag = False
        elif address == RING_SCRATCH:
            done = True
            if is_write:
                self.scratch = data
            else:
                reply = self.scratch
        elif RING_LANE_BASE <= address < RING_LANE_BASE + 0x1000 and (address & 0xFFF) in DEFINED_ADDRESSES:
            register = address & 0xFFF
            if is_write:
                done = self.push(False, register, data & 0xFFFF)
                if done and register != COMMIT:
                    self.copy[register] = data & (1 if register == DITHER else 0xFFFF)
            elif register != COMMIT:
                done, reply = True, self.copy[register]
        elif RING_TABLE_BASE <= address < RING_TABLE_BASE + 0x1000 and is_write:
            done = self.push(True, address & 0xFFF, data & 0x3FFFFFFF)
        status = STATUS_DONE if done else STATUS_REFUSED
        out_header = encode_header(fields_in.node, fields_in.op, status, address, fields_in.reserved)
        return out_header, reply

    def ring_words(self, words):
        """Send a burst of words with ring_in_valid held 1 on an idle ring; returns the forwarded words."""
        idle = [None] * (self.ring_release + 1)
        return self.ring_edges(idle + list(words) + [None])[len(idle):-1]

    def ring_edges(self, words):
        """Words sampled at successive clk_ring edges, None where ring_in_valid is 0.

        Returns, for each edge, the word that leaves the node (without the 3-cycle delay), or None
        where ring_out_valid is 0.
        """
        out = [None] * len(words)
        burst = []
        for edge, word in enumerate(list(words) + [None]):
            in_reset = self.ring_release > 0
            if in_reset:
                self.ring_release -= 1
            if word is not None and not in_reset and self.ring_aligned:
                burst.append(edge)
                continue
            # Perform the burst that this edge ends
            for first in range(0, len(burst) - 1, 2):
                header, data = burst[first], burst[first + 1]
                out[header], out[data] = self.ring_packet(words[header], words[data])
            if len(burst) % 2:
                out[burst[-1]] = words[burst[-1]]
            burst = []
            # The gap can be sampled in the last cycle of the reset.
            if word is None and self.ring_release == 0:
                self.ring_aligned = True
        return out

    def broadcast(self):
        # Start a write only after the previous three beats and with no lane busy
        if self.in_flight is not None:
            self.broadcast_left -= 1
            if self.broadcast_left == 0:
                for lane in self.lanes:
                    lane.write(*self.in_flight)
                self.in_flight = None
            return
        if self.fifo and not any(lane.busy for lane in self.lanes):
            self.in_flight = self.fifo.popleft()
            self.broadcast_left = 3

    def cycle(self, beat=None):
        """One clk_pix cycle. beat is (tdata, tuser, tlast) or None; returns the result beat."""
        self.broadcast()
        if beat is None:
            for lane in self.lanes:
                lane.cycle(None)
            return None
        tdata, tuser, tlast = beat
        results = [lane.cycle(pixel, bool(tuser)) for lane, pixel in zip(self.lanes, split_beat(tdata, self.lane_count))]
        return merge_results(results), tuser, tlast

    def drained(self):
        return not self.fifo and self.in_flight is None and all(not lane.queue for lane in self.lanes)

    def drain(self, limit=1000000):
        cycles = 0
        while not self.drained():
            if cycles >= limit:
                raise RuntimeError("configuration did not drain in %d cycles" % limit)
            self.cycle(None)
            cycles += 1
        return cycles

    def pix_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.fifo.clear()
        self.in_flight = None
        self.broadcast_left = 0
        self.copy = reset_registers()
        self.pix_reset_flag = True

    def ring_reset(self):
        """Reset of the ring domain alone. ring_edges then starts at the first edge after release."""
        self.fifo.clear()
        self.copy = reset_registers()
        self.scratch = 0
        self.ring_reset_flag = True
        self.ring_release = RING_RELEASE_EDGES
        self.ring_aligned = False


def run_stream(top, cycles):
    """Feed a list of beats (or None for idle) and return the valid result beats."""
    results = []
    for beat in cycles:
        out = top.cycle(beat)
        if out is not None:
            results.append(out)
    return results


def delayed_outputs(cycles, results):
    """The m_axis_* values at every edge: (tvalid, tuser, tlast, tdata), delayed by LATENCY."""
    timeline = []
    pending = iter(results)
    tdata = 0
    for edge in range(len(cycles) + LATENCY):
        source = edge - LATENCY
        if 0 <= source < len(cycles) and cycles[source] is not None:
            tdata, tuser, tlast = next(pending)
            timeline.append((1, tuser, tlast, tdata))
        else:
            timeline.append((0, 0, 0, tdata))
    return timeline
