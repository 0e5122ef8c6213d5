import dataclasses

# TIMING CONTRACT
LATENCY = 224
RECOMPUTE_TAP_SLOT = 216
UPDATE_SLOTS = 6            # LMS delay of 3 symbols of one polarization
ACCEPT_EDGE = 3             # first accepted slot is sampled at E3
BLOCK = 32

# WIDTHS
METRIC_MODULUS = 1 << 14
METRIC_HALF = 1 << 13
BRANCH_LIMIT = 511
RELOCK_LIMIT = 0xFFFF
CURSOR_RESET = (16384, 0)
LMS_TAPS = 5                # LMS taps h_0 .. h_4 at any L up to 4

# GOLD POLYNOMIALS
U_TAPS = (3, 25)            # u[m] = u[m-3] ^ u[m-25]
V_TAPS = (1, 2, 3, 25)      # v[m] = v[m-1] ^ v[m-2] ^ v[m-3] ^ v[m-25]
SEQUENCE_DEGREE = 25


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def modulo_less(first, second):
    return (first - second) % METRIC_MODULUS >= METRIC_HALF


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONSTELLATION
def symbol_indices(symbol):
    subset = symbol >> 4
    point = symbol & 15
    return 2 * (point >> 2) + (subset >> 1), 2 * (point & 3) + (subset & 1)


def symbol_from_indices(index_i, index_q):
    subset = ((index_i & 1) << 1) | (index_q & 1)
    point = ((index_i >> 1) << 2) | (index_q >> 1)
    return (subset << 4) | point


COORDINATES = [tuple(2 * index - 7 for index in symbol_indices(symbol)) for symbol in range(64)]


def decision_word(symbol):
    index_i, index_q = symbol_indices(symbol)
    return (index_i << 3) | index_q


# SLICER AND BRANCH METRIC
def slice_dimension(value, subset_bit):
    offset = 32 * (2 * subset_bit - 7)
    step = min(max((value - offset + 64) >> 7, 0), 3)
    return step, value - offset - 128 * step


def slicer(sample, subset):
    step_i, distance_i = slice_dimension(sample[0], subset >> 1)
    step_q, distance_q = slice_dimension(sample[1], subset & 1)
    return (step_i << 2) | step_q, distance_i, distance_q


def branch_metric(distance_i, distance_q):
    return min(BRANCH_LIMIT, (distance_i >> 2) ** 2 + (distance_q >> 2) ** 2)


# Per-dimension table over the 10-bit range: (point step, squared distance term).
SLICE_TABLE = [
    [(step, (distance >> 2) ** 2) for step, distance in (slice_dimension(value, bit) for value in range(-512, 512))]
    for bit in (0, 1)
]


# ACS AND BEST STATE
def select_predecessor(metrics):
    low = 1 if modulo_less(metrics[1], metrics[0]) else 0
    high = 3 if modulo_less(metrics[3], metrics[2]) else 2
    return high if modulo_less(metrics[high], metrics[low]) else low


def best_state(metrics):
    indices = list(range(len(metrics)))
    while len(indices) > 1:
        indices = [
            second if modulo_less(metrics[second], metrics[first]) else first
            for first, second in zip(indices[0::2], indices[1::2])
        ]
    return indices[0]


# FEEDBACK
def tap_count(fb_taps):
    return max(LMS_TAPS, fb_taps + 1)


def broadcast_taps(taps, symbol_index, count):
    return [
        (taps[k][0] >> 4, taps[k][1] >> 4) if k <= symbol_index else (0, 0)
        for k in range(1, count + 1)
    ]


def isi_sum(taps, symbols):
    total_i = 0
    total_q = 0
    for tap, symbol in zip(taps, symbols):
        coordinate_i, coordinate_q = COORDINATES[symbol]
        total_i += tap[0] * coordinate_i - tap[1] * coordinate_q
        total_q += tap[0] * coordinate_q + tap[1] * coordinate_i
    return total_i, total_q


def corrected_sample(sample, taps, symbols):
    total_i, total_q = isi_sum(taps, symbols)
    return (
        saturate((32 * sample[0] - total_i) >> 5, 10),
        saturate((32 * sample[1] - total_q) >> 5, 10),
    )


# GOLD REFERENCE
def advance(window, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (window >> (SEQUENCE_DEGREE - tap)) & 1
    return (window >> 1) | (feedback << (SEQUENCE_DEGREE - 1))


def m_sequence(seed, taps, count):
    bits = []
    window = seed
    for _ in range(count):
        bits.append(window & 1)
        window = advance(window, taps)
    return bits


class GoldReference:
    def __init__(self, seed_u, seed_v):
        self.load(seed_u, seed_v)

    def load(self, seed_u, seed_v):
        self.window_u = seed_u
        self.window_v = seed_v

    def next_bit(self):
        bit = (self.window_u ^ self.window_v) & 1
        self.window_u = advance(self.window_u, U_TAPS)
        self.window_v = advance(self.window_v, V_TAPS)
        return bit

    def next_symbol(self):
        bit_i = self.next_bit()
        bit_q = self.next_bit()
        return (-7 if bit_i else 7, -7 if bit_q else 7)


# CONFIGURATION AND STATUS
@dataclasses.dataclass
class Configuration:
    preset_x: list
    preset_y: list
    tap_load: int = 0
    lms_enable: int = 1
    mu: int = 8
    seed_u_x: int = 0x0F3A5C1
    seed_v_x: int = 0x1C6B2E9
    seed_u_y: int = 0x12D4B87
    seed_v_y: int = 0x0A93F56

    @classmethod
    def default(cls, fb_taps):
        count = tap_count(fb_taps)
        return cls(preset_x=[(0, 0)] * count, preset_y=[(0, 0)] * count)

    def seeds(self, polarization):
        if polarization == 0:
            return self.seed_u_x, self.seed_v_x
        return self.seed_u_y, self.seed_v_y

    def pack(self):
        word = self.tap_load | (self.lms_enable << 1) | (self.mu << 2)
        word |= (self.seed_u_x << 7) | (self.seed_v_x << 32) | (self.seed_u_y << 57) | (self.seed_v_y << 82)
        return word | (pack_taps(self.preset_x + self.preset_y) << 107)

    @classmethod
    def unpack(cls, word, fb_taps):
        count = tap_count(fb_taps)
        taps = unpack_taps(word >> 107, 2 * count)
        return cls(
            preset_x=taps[:count],
            preset_y=taps[count:],
            tap_load=word & 1,
            lms_enable=(word >> 1) & 1,
            mu=(word >> 2) & 31,
            seed_u_x=(word >> 7) & 0x1FFFFFF,
            seed_v_x=(word >> 32) & 0x1FFFFFF,
            seed_u_y=(word >> 57) & 0x1FFFFFF,
            seed_v_y=(word >> 82) & 0x1FFFFFF,
        )


def pack_taps(taps):
    word = 0
    for position, tap in enumerate(taps):
        word |= (to_unsigned(tap[0], 16) | (to_unsigned(tap[1], 16) << 16)) << (32 * position)
    return word


def unpack_taps(word, count):
    return [
        (to_signed(word >> (32 * position), 16), to_signed(word >> (32 * position + 16), 16))
        for position in range(count)
    ]


def configuration_bits(fb_taps):
    return 107 + 64 * tap_count(fb_taps)


def status_bits(fb_taps):
    return 18 + 64 * tap_count(fb_taps)


def pack_output(valid, polarization, frame_start, pilot, decision, sample):
    word = (valid << 29) | (polarization << 28) | (frame_start << 27) | (pilot << 26) | (decision << 20)
    return word | (to_unsigned(sample[0], 10) << 10) | to_unsigned(sample[1], 10)


# ONE POLARIZATION OF ONE STREAM
@dataclasses.dataclass
class SlotRecord:
    valid: int
    frame_start: int
    pilot: int
    sample: tuple


class Polarization:
    def __init__(self, polarization, fb_taps, observer=None):
        self.polarization = polarization
        self.fb_taps = fb_taps
        self.tap_count = tap_count(fb_taps)
        self.symbol_count = 0
        self.metrics = [0] * 16
        self.samples = [(0, 0)] * 16
        self.histories = [[0] * (fb_taps - 1) for _ in range(16)]
        self.rows = {}
        self.final = {}
        self.records = {}
        self.pilot_block = []
        self.observer = observer

    def start(self, sample):
        self.samples = [sample] * 16

    def recursion_step(self, symbol_index, null, next_sample, taps):
        history_length = self.fb_taps - 1
        branch_metrics = []
        branch_points = []
        for state in range(16):
            sample_i, sample_q = self.samples[state]
            metrics = []
            points = []
            for subset in range(4):
                step_i, term_i = SLICE_TABLE[subset >> 1][sample_i + 512]
                step_q, term_q = SLICE_TABLE[subset & 1][sample_q + 512]
                points.append((step_i << 2) | step_q)
                metrics.append(0 if null else min(BRANCH_LIMIT, term_i + term_q))
            branch_metrics.append(metrics)
            branch_points.append(points)
        if self.observer is not None:
            self.observer(self.polarization, symbol_index, branch_metrics)

        new_metrics = [0] * 16
        new_samples = [None] * 16
        new_histories = [None] * 16
        predecessors = [0] * 16
        points = [0] * 16
        for subset in range(4):
            for last in range(4):
                base = 4 * last
                candidates = [
                    (self.metrics[base + x] + branch_metrics[base + x][subset]) % METRIC_MODULUS
                    for x in range(4)
                ]
                winner = select_predecessor(candidates)
                origin = base + winner
                point = branch_points[origin][subset]
                symbols = [(subset << 4) | point] + self.histories[origin]
                state = 4 * subset + last
                new_metrics[state] = candidates[winner]
                new_samples[state] = corrected_sample(next_sample, taps, symbols)
                new_histories[state] = symbols[:history_length]
                predecessors[state] = winner
                points[state] = point
        self.metrics = new_metrics
        self.samples = new_samples
        self.histories = new_histories
        self.rows[symbol_index] = (predecessors, points)

        # block traceback once block b + 1 is written
        if symbol_index % BLOCK == BLOCK - 1 and symbol_index >= 2 * BLOCK - 1:
            self.traceback(symbol_index)

    def traceback(self, newest):
        state = best_state(self.metrics)
        for row in range(newest, newest - 2 * BLOCK, -1):
            predecessors, points = self.rows[row]
            if row <= newest - BLOCK:
                self.final[row] = ((state >> 2) << 4) | points[state]
            state = ((state & 3) << 2) | predecessors[state]
        for row in range(newest - 2 * BLOCK + 1, newest - BLOCK + 1):
            del self.rows[row]

    def recompute(self, symbol_index, taps):
        record = self.records.pop(symbol_index)
        # every post-cursor h_1 .. h_(T-1), also those beyond L
        post_cursors = self.tap_count - 1
        self.final.pop(symbol_index - post_cursors - 1, None)
        if not record.valid:
            return pack_output(0, self.polarization, 0, 0, 0, (0, 0))
        history = [self.final.get(symbol_index - k, 0) for k in range(1, post_cursors + 1)]
        sample = corrected_sample(record.sample, broadcast_taps(taps, symbol_index, post_cursors), history)
        decision = decision_word(self.final[symbol_index])
        return pack_output(1, self.polarization, record.frame_start, record.pilot, decision, sample)


# BLOCK
class RsseModel:
    def __init__(self, fb_taps=4, observer=None):
        assert 3 <= fb_taps <= 6
        self.fb_taps = fb_taps
        self.tap_count = tap_count(fb_taps)
        self.observer = observer  # called with each step's branch metrics
        self.cycle = 0
        self.reset()

    def reset(self):
        self.release = 0
        self.configuration = Configuration.default(self.fb_taps)
        self.pending = None
        self.taps = [self.reset_taps(), self.reset_taps()]
        self.updates = {}
        self.relock_count = 0
        self.reference_valid = [0, 0]
        self.gold = [GoldReference(*self.configuration.seeds(p)) for p in (0, 1)]
        self.stream_start = None
        self.first_polarization = 0
        self.streams = None
        self.outputs = {}

    def reset_taps(self):
        return [CURSOR_RESET] + [(0, 0)] * (self.tap_count - 1)

    def ring_request(self, configuration):
        self.pending = configuration

    def status(self):
        word = self.relock_count | (self.reference_valid[0] << 16) | (self.reference_valid[1] << 17)
        return word | (pack_taps(self.taps[0] + self.taps[1]) << 18)

    def step(self, rst_n, valid, polarization, frame_start, pilot, sample_i, sample_q):
        cycle = self.cycle
        self.cycle += 1
        if not rst_n:
            self.reset()
            return 0
        self.release = min(self.release + 1, ACCEPT_EDGE)
        if self.release == ACCEPT_EDGE:
            self.take_slot(cycle, valid, polarization, frame_start, pilot, (to_signed(sample_i, 10), to_signed(sample_q, 10)))
        return self.outputs.pop(cycle, 0)

    def start_stream(self, cycle, polarization):
        self.stream_start = cycle
        self.first_polarization = polarization
        self.streams = [Polarization(p, self.fb_taps, self.observer) for p in (0, 1)]

    def take_slot(self, cycle, valid, in_polarization, in_frame_start, in_pilot, sample):
        # PARITY LOCK AND RE-LOCK
        relock = False
        if self.stream_start is None:
            if not valid:
                return
            self.start_stream(cycle, in_polarization)
        polarization = self.first_polarization ^ ((cycle - self.stream_start) & 1)
        if valid and in_polarization != polarization:
            relock = True
            self.relock_count = min(self.relock_count + 1, RELOCK_LIMIT)
            self.reference_valid = [0, 0]
            self.updates.clear()
            self.outputs = {line: word for line, word in self.outputs.items() if line <= cycle}
            self.start_stream(cycle, in_polarization)
            polarization = in_polarization

        # NULL FORCING
        if not valid:
            sample = (0, 0)
        frame_start = valid & in_frame_start
        pilot = valid & in_pilot

        # CONFIGURATION APPLY
        if frame_start and polarization == 0 and not relock and self.pending is not None:
            self.configuration = self.pending
            self.pending = None
            if self.configuration.tap_load:
                self.taps = [list(self.configuration.preset_x), list(self.configuration.preset_y)]
                self.updates.clear()

        # TAP UPDATE LANDING
        update = self.updates.pop(cycle, None)
        if update is not None:
            taps = self.taps[polarization]
            for k, delta in enumerate(update):
                taps[k] = (saturate(taps[k][0] + delta[0], 16), saturate(taps[k][1] + delta[1], 16))

        # GOLD RELOAD
        stream = self.streams[polarization]
        if frame_start:
            self.gold[polarization].load(*self.configuration.seeds(polarization))
            self.reference_valid[polarization] = 1
        if frame_start or not pilot:
            stream.pilot_block = []
        if pilot:
            stream.pilot_block.append(self.gold[polarization].next_symbol())
            del stream.pilot_block[: -self.tap_count]

        # LMS ERROR
        if (
            pilot
            and len(stream.pilot_block) == self.tap_count
            and self.reference_valid[polarization]
            and self.configuration.lms_enable
        ):
            self.updates[cycle + UPDATE_SLOTS] = self.lms_update(polarization, sample, stream.pilot_block)

        # RECURSION
        symbol_index = stream.symbol_count
        stream.symbol_count += 1
        if symbol_index == 0:
            stream.start(sample)
        else:
            previous = stream.records[symbol_index - 1]
            taps = broadcast_taps(self.taps[polarization], symbol_index, self.fb_taps)
            stream.recursion_step(symbol_index - 1, not previous.valid, sample, taps)
        stream.records[symbol_index] = SlotRecord(valid, frame_start, pilot, sample)

        # RECOMPUTE WITH THE TAPS IN FORCE NOW
        delay = RECOMPUTE_TAP_SLOT // 2
        if symbol_index >= delay:
            word = stream.recompute(symbol_index - delay, self.taps[polarization])
            self.outputs[cycle + LATENCY - RECOMPUTE_TAP_SLOT] = word

    def lms_update(self, polarization, sample, pilot_block):
        taps = self.taps[polarization]
        references = pilot_block[::-1]
        total_i = 0
        total_q = 0
        for tap, reference in zip(taps, references):
            total_i += tap[0] * reference[0] - tap[1] * reference[1]
            total_q += tap[0] * reference[1] + tap[1] * reference[0]
        error_i = saturate((512 * sample[0] - total_i) >> 5, 16)
        error_q = saturate((512 * sample[1] - total_q) >> 5, 16)
        mu = min(max(self.configuration.mu, 4), 15)
        return [
            (
                (error_i * reference[0] + error_q * reference[1]) >> mu,
                (error_q * reference[0] - error_i * reference[1]) >> mu,
            )
            for reference in references
        ]


# RUN
def run(fb_taps, inputs, ring_events=()):
    # inputs: per cycle (rst_n, in_valid, in_pol, in_sof, in_pilot, in_i, in_q)
    # ring_events: (request cycle, Configuration)
    # returns per cycle the out_* word (None before the first reset) and the status
    model = RsseModel(fb_taps)
    requests = dict(ring_events)
    outputs = []
    statuses = []
    reset_seen = False
    for cycle, pins in enumerate(inputs):
        if cycle in requests:
            model.ring_request(requests[cycle])
        reset_seen = reset_seen or not pins[0]
        word = model.step(*pins)
        outputs.append(word if reset_seen else None)
        statuses.append(model.status())

    # rst_n asserts asynchronously, so a reset in line k + 1 clears the pins before line k is compared
    for cycle in range(len(inputs) - 1):
        if not inputs[cycle + 1][0] and outputs[cycle] is not None:
            outputs[cycle] = 0
    return outputs, statuses
