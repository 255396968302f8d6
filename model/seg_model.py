"""Reference model of the Budgerigar-SEG event segmenter."""

import math
import sys

# Sizes
LONG_WINDOW = 5
SHORT_WINDOW = 3
CARRIED = 2 * LONG_WINDOW - 1
BURST_SAMPLES = 64
BURST_BEATS = 16
SAMPLE_MAX = 4095
EVENT_LIMIT = 1023
T_MAX = 511
ROOT_GAIN = {3: 443, 5: 572, 6: 627}

# Packet types
PACKET_BURST = 0
PACKET_WRITE = 1
PACKET_READ = 2

# Record kinds
RECORD_EVENT = 0
RECORD_CONFIG = 1

# Baseline step codes
STEP_ZERO = 0b00
STEP_UP = 0b01
STEP_FRESH = 0b10
STEP_DOWN = 0b11
STEP_CODE = {0: STEP_ZERO, 1: STEP_UP, -1: STEP_DOWN}
STEP_VALUE = {STEP_ZERO: 0, STEP_UP: 1, STEP_DOWN: -1}

# Configuration registers
REG_ID = 0x00
REG_SHORT_THRESH = 0x01
REG_LONG_THRESH = 0x02
REG_PEAK_HEIGHT = 0x03
REG_SCALE_INIT = 0x04
REG_BURST_COUNT = 0x05
ID_VALUE = 0x5E00 + LONG_WINDOW
WRITABLE_WIDTH = {
    REG_SHORT_THRESH: 9,
    REG_LONG_THRESH: 9,
    REG_PEAK_HEIGHT: 9,
    REG_SCALE_INIT: 11,
}
RESET_VALUE = {
    REG_SHORT_THRESH: 22,
    REG_LONG_THRESH: 144,
    REG_PEAK_HEIGHT: 3,
    REG_SCALE_INIT: 64,
}


# Arithmetic

def trunc_div(numerator, divisor):
    quotient = abs(numerator) // abs(divisor)
    return quotient if (numerator < 0) == (divisor < 0) else -quotient


def sat(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def t_statistic(width, left, right):
    if None in left or None in right:
        return 0
    sum_left = sum(left)
    sum_right = sum(right)
    squares_left = sum(c * c for c in left)
    squares_right = sum(c * c for c in right)
    difference = abs(sum_right - sum_left)
    variance = width * (squares_left + squares_right) - sum_left * sum_left - sum_right * sum_right
    assert difference < 1 << 16 and 0 <= variance < 1 << 31
    root = math.isqrt(variance)
    if root == 0:
        return 0 if difference == 0 else T_MAX
    return min(T_MAX, difference * ROOT_GAIN[width] // (16 * root))


def baseline_step(baseline, samples):
    above = sum(1 for x in samples if x > baseline)
    below = sum(1 for x in samples if x < baseline)
    if above > below and baseline < SAMPLE_MAX:
        return 1
    if below > above and baseline > 0:
        return -1
    return 0


# Peak pickers

class Detector:
    def __init__(self):
        self.armed = False
        self.value = T_MAX
        self.dist = 0
        self.valid = False
        self.mask = 0


def pick(detector, cur, threshold, height, half, masked):
    """Run one detector on one point and return the dist of its boundary, or None."""
    # A point that arms the detector runs none of the armed steps, so it masks nothing.
    if not detector.armed:
        if cur < detector.value:
            detector.value = cur
        elif cur - detector.value > height:
            detector.value = cur
            detector.armed = True
            detector.dist = 0
        return None

    if cur > detector.value:
        detector.value = cur
        detector.dist = 0

    if masked is not None and detector.value > threshold:
        masked.armed = False
        masked.value = T_MAX
        masked.valid = False
        masked.mask = LONG_WINDOW - detector.dist + 1

    if detector.value - cur > height and detector.value > threshold:
        detector.valid = True

    if detector.valid and detector.dist > half:
        emitted = detector.dist
    elif detector.dist == LONG_WINDOW:
        emitted = detector.dist if detector.value > threshold else None
    else:
        return None
    detector.armed = False
    detector.value = cur
    detector.valid = False
    return emitted


def evaluate_point(short, long, short_t, long_t, config):
    """Both pickers on one point, short first; returns the boundary's dist and detector, or None."""
    for detector in (short, long):
        if detector.armed:
            detector.dist += 1

    dist = pick(short, short_t, config[REG_SHORT_THRESH], config[REG_PEAK_HEIGHT],
                SHORT_WINDOW // 2, long)
    boundary = None if dist is None else (dist, "short")

    # A mask that the short detector has just set already covers this point.
    if long.mask > 0:
        long.mask -= 1
    else:
        dist = pick(long, long_t, config[REG_LONG_THRESH], config[REG_PEAK_HEIGHT],
                    LONG_WINDOW // 2, None)
        if dist is not None:
            assert boundary is None
            boundary = (dist, "long")
    return boundary


# Events and rescale

class Event:
    def __init__(self, length=0, total=0, squares=0):
        self.length = length
        self.total = total
        self.squares = squares


class Rescale:
    def __init__(self, scale_init):
        self.shift = 0
        self.scale = scale_init
        self.e1 = 0
        self.e2 = 0
        self.g1 = 0
        self.g2 = 0

    def level(self, mean):
        """Normalized level of one event, then the sign-step update of shift and scale."""
        d = mean - 16 * self.shift
        if self.scale == 0:
            level = 0 if d == 0 else (32767 if d > 0 else -32768)
        else:
            level = sat(trunc_div(64 * d, self.scale), -32768, 32767)

        if d != 0:
            up = 1 if d > 0 else 0
            self.e1 = min(self.e1 + 1, 3) if up == self.g1 else 0
            step = 1 << self.e1
            self.shift = sat(self.shift + step if up else self.shift - step, -2048, 2047)
            self.g1 = up

        magnitude = abs(d)
        reference = 4 * self.scale
        if magnitude != reference:
            up = 1 if magnitude > reference else 0
            self.e2 = min(self.e2 + 1, 3) if up == self.g2 else 0
            step = 1 << self.e2
            self.scale = sat(self.scale + step if up else self.scale - step, 1, 2047)
            self.g2 = up
        return level


def event_statistics(length, total, squares):
    mean = trunc_div(16 * total, length)
    spread = length * squares - total * total
    assert 0 <= spread < 1 << 44
    stdv = 16 * math.isqrt(spread) // length
    return mean, stdv


# Records

def event_record(split, well, length, mean, stdv, level, shift, scale):
    return (field(RECORD_EVENT, 126, 2)
            | field(split, 125, 1)
            | field(well, 113, 12)
            | field(length, 103, 10)
            | field(to_unsigned(mean, 17), 86, 17)
            | field(stdv, 70, 16)
            | field(to_unsigned(level, 16), 54, 16)
            | field(to_unsigned(shift, 12), 42, 12)
            | field(scale, 31, 11))


def config_record(op, address, data):
    return (field(RECORD_CONFIG, 126, 2)
            | field(op, 124, 2)
            | field(address, 112, 8)
            | field(data, 96, 16))


def decode_record(record):
    kind = record >> 126
    if kind == RECORD_CONFIG:
        return {
            "kind": kind,
            "op": (record >> 124) & 0x3,
            "address": (record >> 112) & 0xFF,
            "data": (record >> 96) & 0xFFFF,
            "sequence": record & 0xFFFF,
        }
    return {
        "kind": kind,
        "split": (record >> 125) & 1,
        "well": (record >> 113) & 0xFFF,
        "length": (record >> 103) & 0x3FF,
        "mean": to_signed((record >> 86) & 0x1FFFF, 17),
        "stdv": (record >> 70) & 0xFFFF,
        "level": to_signed((record >> 54) & 0xFFFF, 16),
        "shift": to_signed((record >> 42) & 0xFFF, 12),
        "scale": (record >> 31) & 0x7FF,
        "sequence": record & 0xFFFF,
    }


# Context

class Context:
    def __init__(self):
        self.samples = [0] * CARRIED
        self.baseline = 0
        self.step = STEP_FRESH
        self.short = Detector()
        self.long = Detector()
        self.event = Event()
        self.rescale = Rescale(0)

    def pack(self):
        value = 0
        for j, x in enumerate(self.samples):
            value |= field(x, 12 * j, 12)
        value |= field(self.baseline, 132, 12)
        value |= field(self.step, 144, 2)
        value |= field(self.short.value, 146, 9)
        value |= field(self.short.dist, 155, 3)
        value |= field(int(self.short.valid), 158, 1)
        value |= field(int(self.short.armed), 159, 1)
        value |= field(self.long.value, 160, 9)
        value |= field(self.long.dist, 169, 3)
        value |= field(int(self.long.valid), 172, 1)
        value |= field(int(self.long.armed), 173, 1)
        value |= field(self.long.mask, 174, 3)
        value |= field(self.event.length, 177, 10)
        value |= field(to_unsigned(self.event.total, 23), 187, 23)
        value |= field(self.event.squares, 210, 34)
        value |= field(to_unsigned(self.rescale.shift, 12), 244, 12)
        value |= field(self.rescale.scale, 256, 11)
        value |= field(self.rescale.e1, 267, 2)
        value |= field(self.rescale.e2, 269, 2)
        value |= field(self.rescale.g1, 271, 1)
        value |= field(self.rescale.g2, 272, 1)
        return value

    @classmethod
    def unpack(cls, value):
        def bits(low, width):
            return (value >> low) & ((1 << width) - 1)

        context = cls()
        context.samples = [bits(12 * j, 12) for j in range(CARRIED)]
        context.baseline = bits(132, 12)
        context.step = bits(144, 2)
        context.short.value = bits(146, 9)
        context.short.dist = bits(155, 3)
        context.short.valid = bool(bits(158, 1))
        context.short.armed = bool(bits(159, 1))
        context.long.value = bits(160, 9)
        context.long.dist = bits(169, 3)
        context.long.valid = bool(bits(172, 1))
        context.long.armed = bool(bits(173, 1))
        context.long.mask = bits(174, 3)
        context.event = Event(bits(177, 10), to_signed(bits(187, 23), 23), bits(210, 34))
        context.rescale.shift = to_signed(bits(244, 12), 12)
        context.rescale.scale = bits(256, 11)
        context.rescale.e1 = bits(267, 2)
        context.rescale.e2 = bits(269, 2)
        context.rescale.g1 = bits(271, 1)
        context.rescale.g2 = bits(272, 1)
        return context


CLEARED_CONTEXT = STEP_FRESH << 144


# Core

class Statistics:
    def __init__(self):
        self.burst_records = []
        self.split_records = 0
        self.dropped_boundaries = 0
        self.carried_boundaries = 0
        self.long_boundaries = 0


class Core:
    def __init__(self, statistics):
        self.statistics = statistics
        self.contexts = {}
        self.registers = dict(RESET_VALUE)
        self.sequence = 0
        self.burst_count = 0

    def number(self, record):
        record |= self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        return record

    def packet(self, beats):
        header = beats[0]
        kind = (header >> 60) & 0x7
        if kind == PACKET_BURST:
            samples = []
            for beat in beats[1:]:
                samples += [(beat >> (12 * j)) & 0xFFF for j in range(4)]
            return [self.number(record) for record in self.burst(header & 0xFFF, samples)]
        address = (header >> 16) & 0xFF
        data = header & 0xFFFF
        return [self.number(self.configure(kind, address, data))]

    def configure(self, op, address, data):
        if op == PACKET_WRITE and address in WRITABLE_WIDTH:
            self.registers[address] = data & ((1 << WRITABLE_WIDTH[address]) - 1)
        if address == REG_ID:
            value = ID_VALUE
        elif address == REG_BURST_COUNT:
            value = self.burst_count
        else:
            value = self.registers.get(address, 0)
        return config_record(op, address, value)

    def burst(self, well, samples):
        assert len(samples) == BURST_SAMPLES
        config = dict(self.registers)
        self.burst_count = (self.burst_count + 1) & 0xFFFF
        context = Context.unpack(self.contexts.get(well, CLEARED_CONTEXT))

        # Context or no-history start
        if context.step == STEP_FRESH:
            baseline = samples[0]
            history = [None] * CARRIED
            short = Detector()
            long = Detector()
            event = Event()
            rescale = Rescale(config[REG_SCALE_INIT])
        else:
            baseline = context.baseline
            previous = baseline - STEP_VALUE[context.step]
            history = [x - previous for x in context.samples]
            short = context.short
            long = context.long
            event = context.event
            rescale = context.rescale

        # Drift correction; c[j] holds sample s0 - CARRIED + j
        c = history + [x - baseline for x in samples]

        records = []
        for n in range(BURST_SAMPLES):
            s = CARRIED + n
            i = s - (LONG_WINDOW - 1)

            # Windows and t-statistics
            short_t = t_statistic(SHORT_WINDOW, c[i - SHORT_WINDOW:i], c[i:i + SHORT_WINDOW])
            long_t = t_statistic(LONG_WINDOW, c[i - LONG_WINDOW:i], c[i:i + LONG_WINDOW])

            # Peak pickers
            boundary = evaluate_point(short, long, short_t, long_t, config)

            # Boundary and tail
            if boundary is not None:
                dist, detector = boundary
                if detector == "long":
                    self.statistics.long_boundaries += 1
                p = i - dist
                k = s - p
                assert k <= CARRIED
                if k < event.length:
                    tail = c[p:s]
                    assert None not in tail
                    tail_total = sum(tail)
                    tail_squares = sum(x * x for x in tail)
                    records.append(self.close(well, 0, event.length - k, event.total - tail_total,
                                              event.squares - tail_squares, rescale))
                    event = Event(k, tail_total, tail_squares)
                    if p < CARRIED:
                        self.statistics.carried_boundaries += 1
                else:
                    self.statistics.dropped_boundaries += 1

            # Sample into the event
            event.length += 1
            event.total += c[s]
            event.squares += c[s] * c[s]

            # Length limit
            if event.length == EVENT_LIMIT:
                records.append(self.close(well, 1, event.length, event.total, event.squares, rescale))
                event = Event()
                self.statistics.split_records += 1

        # Baseline step for the next burst
        step = baseline_step(baseline, samples)
        context.samples = samples[-CARRIED:]
        context.baseline = baseline + step
        context.step = STEP_CODE[step]
        context.short = short
        context.long = long
        context.event = event
        context.rescale = rescale
        self.contexts[well] = context.pack()

        self.statistics.burst_records.append((well, len(records)))
        return records

    def close(self, well, split, length, total, squares, rescale):
        mean, stdv = event_statistics(length, total, squares)
        shift = rescale.shift
        scale = rescale.scale
        level = rescale.level(mean)
        return event_record(split, well, length, mean, stdv, level, shift, scale)


# Ingress parser

class Parser:
    def __init__(self):
        self.packet = None

    def take(self, beat):
        """Take one beat; return the packet that it commits, or None."""
        if beat >> 63:
            self.packet = None
            kind = (beat >> 60) & 0x7
            if kind == PACKET_BURST:
                self.packet = [beat]
            elif kind in (PACKET_WRITE, PACKET_READ):
                return [beat]
            return None
        if self.packet is None:
            return None
        self.packet.append(beat)
        if len(self.packet) < 1 + BURST_BEATS:
            return None
        packet = self.packet
        self.packet = None
        return packet


# Block

class Segmenter:
    def __init__(self):
        self.statistics = Statistics()
        self.packets = 0
        self.reset_core()

    def reset_core(self):
        self.parser = Parser()
        self.core = Core(self.statistics)

    def apply(self, item):
        kind = item[0]
        if kind == "B":
            packet = self.parser.take(item[1])
            if packet is None:
                return []
            self.packets += 1
            return [("E", record) for record in self.core.packet(packet)]
        if kind == "L":
            self.parser = Parser()
            return []
        # A link reset that falls while the sender streams loses every packet
        # whose last beat comes after the fall, and the sender then sends those
        # packets again, so the packets are carried out once and in order.
        if kind == "F":
            return []
        if kind in ("C", "A"):
            self.reset_core()
            return [("R",)]
        assert kind in ("G", "W"), item
        return []


def run(stimulus):
    segmenter = Segmenter()
    expected = []
    for item in stimulus:
        expected += segmenter.apply(item)
    return expected


# Vector files

def parse_stimulus(text):
    stimulus = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "B" and len(words) == 2 and len(words[1]) == 16:
            stimulus.append(("B", int(words[1], 16)))
        elif words[0] in ("G", "L", "C", "A", "F") and len(words) == 2:
            stimulus.append((words[0], int(words[1])))
        elif words == ["W"]:
            stimulus.append(("W",))
        else:
            raise ValueError(f"line {number}: cannot parse {line!r}")
    return stimulus


def format_expected(item):
    if item[0] == "E":
        return f"E {item[1]:032x}"
    return "R"


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: seg_model.py CASE.stim")
    segmenter = Segmenter()
    with open(sys.argv[1]) as stim:
        for item in parse_stimulus(stim.read()):
            packets = segmenter.packets
            for output in segmenter.apply(item):
                print(format_expected(output))
            if segmenter.packets != packets:
                print("P")
