import argparse
import dataclasses
import math
import random
from pathlib import Path

import rsse_model as model

ROOT = Path(__file__).resolve().parents[1]

# CHANNEL
CHANNEL = {
    0: [1, 0.25 + 0.1j, -0.12 + 0.05j, 0.06, -0.03],
    1: [1, -0.2 + 0.15j, 0.1 - 0.08j, -0.05 + 0.02j, 0.02],
}
# Y tap 1 with a negative Q part: its odd multiples then set high product bits
RING_CHANNEL = {0: CHANNEL[0], 1: [1, -0.2 - 0.15j, 0.1 - 0.08j, -0.05 + 0.02j, 0.02]}
# A fourth post-cursor well above the noise: the LMS learns h_4 and the recompute removes it.
TRAINING_CHANNEL = {
    0: [1, 0.25 + 0.1j, -0.12 + 0.05j, 0.06, -0.09 + 0.06j],
    1: [1, -0.2 + 0.15j, 0.1 - 0.08j, -0.05 + 0.02j, 0.07 - 0.05j],
}
SYMBOL_ENERGY = 42.0        # mean |a|^2 of 64-QAM, coordinate units
SAMPLE_SCALE = 32           # sample LSB per coordinate unit

# RING TIMING
CLOCK_PERIOD = 7.27
RING_PERIOD = 40.0
DRIVE_DELAY = 1.0           # the bench applies line k this long after clk edge k - 1
EDGE_MARGIN = 2.0           # keep reset edges this far from ring_clk edges
SYNC_EDGES = 2              # ring_clk edges of the reset synchroniser
HOLD_EDGES = 4
STATUS_WORDS = 13
QUIET_BEFORE = 4
QUIET_AFTER = 24

# RING MASTER MODES
NO_SHIFT = 0x10             # only ring_upd: the chain holds what reset left
ABORTED = 0x20              # a reset ends the transfer before its read-back
HOLD_REPEAT = 0x0F          # ring_upd also at hold edges 1 to 4 (bit e - 1)


def preset_taps(taps):
    return [(round(tap.real * 16384), round(tap.imag * 16384)) for tap in taps]


def ring_spacing(fb_taps):
    # reset wait, N shifts, update edge and hold window, with 8 ring_clk cycles and 50 clk cycles of margin
    ring_cycles = 4 + model.configuration_bits(fb_taps) + model.status_bits(fb_taps) + 5 + 8
    return math.ceil(ring_cycles * RING_PERIOD / CLOCK_PERIOD) + 50


def configuration(fb_taps, **fields):
    return dataclasses.replace(model.Configuration.default(fb_taps), **fields)


# Ring edge j rises at phase + 20 ns + 40 ns * j; clk edge k at (k + 1) periods.
def ring_edge_time(edge, phase):
    return phase + RING_PERIOD / 2 + RING_PERIOD * edge


def line_time(line):
    return line * CLOCK_PERIOD + DRIVE_DELAY


def update_edge(request, phase):
    # the bench's rule: the first ring edge at or after clk edge U
    return math.ceil(((request + 1) * CLOCK_PERIOD - ring_edge_time(0, phase)) / RING_PERIOD - 1e-6)


def request_cycle(edge, phase):
    return math.floor(ring_edge_time(edge, phase) / CLOCK_PERIOD) - 1


@dataclasses.dataclass
class Transaction:
    request: int
    configuration: model.Configuration
    mode: int = 0
    aborted: bool = False


@dataclasses.dataclass
class Frame:
    length: int
    blocks: list            # (first symbol, count) of each pilot block
    position: int = 0       # frame position of the next symbol

    def take(self):
        position = self.position % self.length
        self.position += 1
        pilot = any(first <= position < first + count for first, count in self.blocks)
        return position == 0, pilot

    def slots_to_start(self):
        return (-self.position) % self.length


# SCENARIO
class Scenario:
    def __init__(self, fb_taps, seed, frames, es_n0=25.0, full_scale=False, channel=CHANNEL):
        self.fb_taps = fb_taps
        self.tap_count = model.tap_count(fb_taps)
        self.random = random.Random(seed)
        self.frames = frames
        self.noise = math.sqrt(SYMBOL_ENERGY / 2 / 10 ** (es_n0 / 10))
        self.full_scale = full_scale
        self.channel = {p: (channel[p] + [0] * self.tap_count)[: self.tap_count] for p in (0, 1)}
        self.history = {0: [], 1: []}
        self.lines = []
        self.transactions = []
        self.frame_starts = []
        self.avoid = []                 # (first, last) cycles where no frame start may fall
        self.quiet_breaks = []
        self.releases = []
        self.next_polarization = 0
        self.locked = False
        self.slipped = False
        self.in_force = model.Configuration.default(fb_taps)
        self.pending = None
        self.gold = [model.GoldReference(*self.in_force.seeds(p)) for p in (0, 1)]

    @property
    def cycle(self):
        return len(self.lines)

    @property
    def events(self):
        # what the model sees: aborted transactions never reach the core
        return [(item.request, item.configuration) for item in self.transactions if not item.aborted]

    def junk(self, rst_n, valid=None):
        if valid is None:
            valid = self.random.getrandbits(1)
        sample_i = self.random.randrange(-512, 512)
        sample_q = self.random.randrange(-512, 512)
        return (rst_n, valid, self.random.getrandbits(1), self.random.getrandbits(1), self.random.getrandbits(1), sample_i, sample_q)

    # RESET
    def unknown(self, count):
        for _ in range(count):
            self.lines.append(self.junk(1))

    def reset(self, length):
        self.quiet_breaks.append(self.cycle)
        for _ in range(length):
            self.lines.append(self.junk(0))
        self.releases.append(self.cycle)

        # E1 and E2 slots carry valid junk that the block must ignore
        for _ in range(2):
            self.lines.append(self.junk(1, valid=1))
        self.locked = False
        self.slipped = False
        self.in_force = model.Configuration.default(self.fb_taps)
        self.pending = None

    # STREAM
    def symbol(self, polarization):
        frame_start, pilot = self.frames[polarization].take()
        if frame_start:
            self.gold[polarization].load(*self.in_force.seeds(polarization))
        if pilot:
            reference = self.gold[polarization].next_symbol()
            point = complex(*reference)
        else:
            point = complex(2 * self.random.randrange(8) - 7, 2 * self.random.randrange(8) - 7)
        history = self.history[polarization]
        history.insert(0, point)
        del history[self.tap_count :]
        received = sum(tap * value for tap, value in zip(self.channel[polarization], history))
        received += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        if self.full_scale:
            sample = (self.random.choice((-512, -511, 511)), self.random.choice((-512, -511, 511)))
        else:
            sample = tuple(model.saturate(math.floor(SAMPLE_SCALE * part + 0.5), 10) for part in (received.real, received.imag))
        return frame_start, pilot, sample

    def slot(self, valid=True):
        polarization = self.next_polarization
        self.next_polarization ^= 1
        if not valid:
            self.lines.append(self.junk(1, valid=0))
            return
        frame_start = self.frames[polarization].slots_to_start() == 0
        if frame_start and any(first <= self.cycle <= last for first, last in self.avoid):
            # a null slot moves the frame start out of a ring request's window
            self.lines.append(self.junk(1, valid=0))
            return
        relock = self.locked and self.slipped
        self.locked = True
        self.slipped = False
        if relock:
            self.quiet_breaks.append(self.cycle)
        assert not (relock and frame_start), "re-lock slot on a frame start"
        if frame_start and polarization == 0 and not relock and self.pending is not None:
            self.in_force = self.pending
            self.pending = None
        frame_start, pilot, sample = self.symbol(polarization)
        if frame_start:
            self.frame_starts.append(self.cycle)
        self.lines.append((1, 1, polarization, int(frame_start), int(pilot)) + sample)

    def slots(self, count, null_rate=0.0):
        for _ in range(count):
            self.slot(valid=self.random.random() >= null_rate)

    def slots_to(self, cycle, null_rate=0.0):
        self.slots(cycle - self.cycle, null_rate)

    def slots_to_position(self, polarization, position):
        while not (self.next_polarization == polarization and self.frames[polarization].position % self.frames[polarization].length == position):
            self.slot()

    def gap(self, count):
        for _ in range(count):
            self.slot(valid=False)

    def drop(self):
        # the source loses one slot, so the next valid slot re-locks
        self.symbol(self.next_polarization)
        self.next_polarization ^= 1
        self.slipped = self.locked

    def relocks(self, count):
        # every slot carries the wrong polarization, so each one re-locks
        assert self.locked and not self.slipped
        for _ in range(count):
            self.lines.append(self.junk(1, valid=1)[:2] + (self.next_polarization ^ 1, 0, 0) + self.junk(1)[5:])
        self.quiet_breaks.append(self.cycle - 1)

    # RING
    def quiet(self):
        now = self.cycle
        if any(now - QUIET_BEFORE <= cycle for cycle in self.frame_starts + self.quiet_breaks):
            return False
        for polarization in (0, 1):
            offset = 0 if self.next_polarization == polarization else 1
            if offset + 2 * self.frames[polarization].slots_to_start() <= QUIET_AFTER:
                return False
        return True

    def ring(self, configuration, mode=0):
        while not self.quiet():
            self.slot()
        request = self.cycle
        spacing = ring_spacing(self.fb_taps)
        assert request - self.releases[-1] >= spacing, "ring request too close to reset"
        assert not self.transactions or request - self.transactions[-1].request >= spacing, "ring requests too close"
        self.transactions.append(Transaction(request, configuration, mode))
        self.pending = configuration

    # PHASE-EXACT RING TRANSFERS
    # These runs hold the ring phase at 0, so the generator knows every ring edge.
    def first_ring_edge(self):
        # the first edge at which the ring leaves reset, after the last release
        release = line_time(self.releases[-1])
        edge = math.ceil((release - ring_edge_time(0, 0)) / RING_PERIOD)
        assert ring_edge_time(edge, 0) - release >= EDGE_MARGIN, "reset release too close to a ring edge"
        return edge + SYNC_EDGES

    def ring_at(self, edge, configuration, mode=0, advance=True):
        # a transfer whose update is ring edge 'edge'; slots run up to its request
        request = request_cycle(edge, 0)
        assert update_edge(request, 0) == edge
        self.avoid.append((request - QUIET_BEFORE, request + QUIET_AFTER))
        self.transactions.append(Transaction(request, configuration, mode))
        if advance:
            self.slots_to(request)
            self.pending = configuration
        return edge

    def reset_at(self, time, after):
        # a reset of 11 or 12 periods whose rst_n falls just after (or before) 'time'
        line = math.floor((time - DRIVE_DELAY) / CLOCK_PERIOD) + (1 if after else 0)
        if after and line_time(line) - time < EDGE_MARGIN:
            line += 1
        if not after and time - line_time(line) < EDGE_MARGIN:
            line -= 1
        length = 11
        if abs(math.remainder(line_time(line + length) - ring_edge_time(0, 0), RING_PERIOD)) < EDGE_MARGIN:
            length += 1
        self.slots_to(line)
        self.transactions[-1].aborted = True
        self.transactions[-1].mode |= ABORTED
        self.reset(length)

    def check(self):
        for request, _ in self.events:
            for cycle in self.frame_starts + self.quiet_breaks:
                assert not request - QUIET_BEFORE <= cycle <= request + QUIET_AFTER, (request, cycle)


# RUNS
def frames(x_length, x_blocks, y_length, y_blocks, x_position=0, y_position=0):
    return {0: Frame(x_length, x_blocks, x_position), 1: Frame(y_length, y_blocks, y_position)}


def workload(fb_taps):
    scenario = Scenario(fb_taps, 101, frames(640, [(0, 32), (320, 16)], 640, [(0, 32), (320, 16)], 0, 500))
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(ring_spacing(fb_taps))
    scenario.ring(configuration(fb_taps, mu=7))
    scenario.slots_to(max(6000, scenario.cycle + 1500))
    return scenario


def reset_run(fb_taps):
    scenario = Scenario(fb_taps, 102, frames(200, [(0, 16), (100, 8)], 200, [(0, 16), (100, 8)], 0, 60))
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(500)

    # 11 periods, first accepted slot valid
    scenario.reset(11)
    scenario.slots(300)

    # from mid-frame, lock waits over null slots
    scenario.slots_to_position(0, 100 + 60)
    scenario.reset(11)
    scenario.gap(3)
    scenario.slots(120)

    # while the output fills
    scenario.reset(11)
    scenario.slots(520)

    # RESETS ACROSS RING TRANSFERS
    # Generated for ring phase 0. Each aborted transfer carries a preset that
    # would show at the outputs if any of it survived the reset.
    bits = model.configuration_bits(fb_taps) + model.status_bits(fb_taps)
    window = HOLD_EDGES + 1

    def seeds():
        return {name: scenario.random.randrange(1, 1 << 25) for name in ("seed_u_x", "seed_v_x", "seed_u_y", "seed_v_y")}

    def stray():
        count = scenario.tap_count
        taps = [(scenario.random.randrange(-12000, 12000), scenario.random.randrange(-12000, 12000)) for _ in range(2 * count)]
        return configuration(fb_taps, tap_load=1, lms_enable=0, mu=4, preset_x=taps[:count], preset_y=taps[count:], **seeds())

    channel = {"preset_x": preset_taps(scenario.channel[0]), "preset_y": preset_taps(scenario.channel[1])}
    followers = [
        configuration(fb_taps, mu=5, **seeds()),
        configuration(fb_taps, tap_load=1, mu=6, **channel),
        configuration(fb_taps, mu=31, **seeds()),
        configuration(fb_taps, tap_load=1, lms_enable=0, **channel, **seeds()),
        configuration(fb_taps, mu=12, **seeds()),
        configuration(fb_taps, mu=0, tap_load=1, **channel),
    ]
    # (ns from the update edge, rst_n falls after that time, idle edges before the shift)
    # The shift overlaps the read-back of the transfer before, so the reset
    # inside the shift comes after that read-back ends.
    phases = [
        (-RING_PERIOD * (bits // 2), True, bits // 2),  # during the shift
        (0.0, False, 0),                                # just before the update edge
        (0.0, True, 0),                                 # just after the update edge
        (RING_PERIOD * 2.5, True, 0),                   # inside the hold window
        (RING_PERIOD * HOLD_EDGES, False, 0),           # just before the load edge
        (RING_PERIOD * HOLD_EDGES, True, 0),            # just after the load edge
    ]

    # ring_upd in the first accepted ring cycle, with the chain as reset left it
    scenario.reset(11)
    scenario.slots(2)
    edge = scenario.ring_at(scenario.first_ring_edge(), model.Configuration.unpack(0, fb_taps), NO_SHIFT)
    for (offset, after, idle), follower in zip(phases, followers):
        edge = scenario.ring_at(edge + window + idle + bits, stray(), advance=False)
        scenario.reset_at(ring_edge_time(edge, 0) + offset, after)

        # the next transfer shifts from the first accepted ring edge
        edge = scenario.ring_at(scenario.first_ring_edge() + bits, follower)
    scenario.slots_to(scenario.cycle + 600)
    return scenario


def gaps(fb_taps):
    scenario = Scenario(fb_taps, 103, frames(200, [(0, 20), (100, 12)], 200, [(0, 20), (100, 12)], 0, 37))
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(500, null_rate=0.05)

    # mid-frame gap
    scenario.slots_to_position(0, 60)
    scenario.gap(7)
    scenario.slots(200, null_rate=0.05)

    # gap inside a pilot block
    scenario.slots_to_position(0, 6)
    scenario.gap(3)
    scenario.slots(700, null_rate=0.05)
    return scenario


def slip(fb_taps):
    scenario = Scenario(fb_taps, 104, frames(200, [(0, 20), (100, 12)], 200, [(0, 20), (100, 12)], 0, 37))
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(600)

    # mid-frame slip, then a clean stretch
    scenario.slots_to_position(0, 50)
    scenario.drop()
    scenario.slots(600)

    # slip inside a pilot block, training waits for the next frame start
    scenario.slots_to_position(0, 104)
    scenario.drop()
    scenario.slots(800)

    # re-lock counter saturation, read in status
    scenario.relocks(model.RELOCK_LIMIT + 40)
    scenario.slots(60)
    scenario.ring(configuration(fb_taps, mu=7))
    scenario.slots(600)
    return scenario


def ring(fb_taps):
    scenario = Scenario(fb_taps, 105, frames(700, [(0, 32), (350, 40)], 700, [(0, 32), (350, 40)], 0, 420), channel=RING_CHANNEL)
    spacing = ring_spacing(fb_taps)

    def seeds():
        return {name: scenario.random.randrange(1, 1 << 25) for name in ("seed_u_x", "seed_v_x", "seed_u_y", "seed_v_y")}

    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(1000)
    scenario.drop()
    scenario.slots_to(scenario.releases[-1] + spacing)

    # status read during an X mid-frame pilot block
    scenario.slots_to_position(0, 350 + 14)
    scenario.ring(configuration(fb_taps, mu=0, **seeds()))
    scenario.slots_to(scenario.events[-1][0] + spacing)

    # ring_upd held high through the hold window, which must ignore it
    presets = {"preset_x": preset_taps(scenario.channel[0]), "preset_y": preset_taps(scenario.channel[1])}
    scenario.ring(configuration(fb_taps, mu=31, tap_load=1, **presets, **seeds()), HOLD_REPEAT)
    scenario.slots_to(scenario.events[-1][0] + spacing)

    # status read during a Y mid-frame pilot block, a second ring_upd at hold edge 3
    scenario.slots_to_position(1, 350 + 20)
    scenario.ring(configuration(fb_taps, mu=6, **seeds()), 0x04)
    scenario.slots_to(scenario.events[-1][0] + spacing)

    # status read after a re-lock and an X frame start, before the Y frame start
    scenario.slots_to_position(0, 600)
    scenario.drop()
    scenario.slots_to_position(0, 60)
    scenario.ring(configuration(fb_taps, mu=9, lms_enable=0))
    scenario.slots_to_position(0, 0)
    scenario.slots(600)
    return scenario


def fullscale(fb_taps):
    scenario = Scenario(fb_taps, 106, frames(300, [(0, 24)], 300, [(0, 24)], 0, 150), full_scale=True)
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(ring_spacing(fb_taps))
    feedback = [(32767, 32767)] * (scenario.tap_count - 2) + [(-32768, -32768)]
    taps = [(-32768, 32767)] + feedback
    scenario.ring(configuration(fb_taps, tap_load=1, mu=4, preset_x=taps, preset_y=list(taps)))
    scenario.slots(1400)
    return scenario


def training(fb_taps):
    x_blocks = [(0, 12), (30, 4), (50, 5), (70, 8), (100, 6), (117, 3)]
    y_blocks = [(3, 10), (40, 4), (60, 7), (90, 9)]
    scenario = Scenario(fb_taps, 107, frames(120, x_blocks, 120, y_blocks, 0, 55), channel=TRAINING_CHANNEL)
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(2400)
    return scenario


def refvalid(fb_taps):
    blocks = [(0, 24), (100, 16), (200, 16)]
    scenario = Scenario(fb_taps, 108, frames(300, blocks, 300, blocks, 90, 150))
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(1400)
    return scenario


def noise(fb_taps):
    # At 3 dB Es/N0 many decisions sit next to a boundary, so a corrected
    # sample one LSB off changes some of them. Tap 1 at -16 (broadcast -1)
    # puts 32 * r - S one below a multiple of 32 wherever a coordinate of the
    # branch symbol is -1, so one carry more or less in the low bits moves z.
    first_tap = -16
    channel = {p: [1, first_tap / 16384] for p in (0, 1)}
    scenario = Scenario(fb_taps, 110, frames(300, [(0, 24), (150, 16)], 300, [(0, 24), (150, 16)], 0, 150), es_n0=3.0, channel=channel)
    scenario.unknown(2)
    scenario.reset(12)
    scenario.slots(ring_spacing(fb_taps))
    taps = [(16384, 0), (first_tap, 0)] + [(0, 0)] * (scenario.tap_count - 2)
    scenario.ring(configuration(fb_taps, tap_load=1, lms_enable=0, preset_x=taps, preset_y=list(taps)))
    scenario.slots(8000)
    return scenario


RUNS = {
    "workload": workload,
    "reset": reset_run,
    "gaps": gaps,
    "slip": slip,
    "ring": ring,
    "fullscale": fullscale,
    "training": training,
    "refvalid": refvalid,
    "noise": noise,
}
VARIANT_RUNS = ("workload", "fullscale")


# TILE RUN
# One state tile against a 16-state model that follows the tile's ports
# cycle by cycle: the bench drives the three neighbours' states on sti_* and
# checks sto_*, sv_rec and pm_out in every cycle, for each tile number.
TILE_RESET_ROWS = 3
TILE_JUNK_ROWS = 10
TILE_STEPS = 160            # steps of each polarization in one reset epoch
EDGE_SAMPLES = (509, 510, 511, -511, -512)
HISTORY_LSB = 34            # state word {pred, history, z_q, z_i, pm}
SUBSET_LSB = HISTORY_LSB + 4


@dataclasses.dataclass
class TileState:
    metric: int
    sample: tuple
    history: list           # newest symbol first, each {sub, pt}
    predecessor: int = 0
    point: int = 0

    def pack(self, fb_taps):
        history = 0
        for position, symbol in enumerate(self.history):
            history |= symbol << (6 * position)
        word = self.metric | (model.to_unsigned(self.sample[0], 10) << 14) | (model.to_unsigned(self.sample[1], 10) << 24)
        return word | (history << HISTORY_LSB) | (self.predecessor << (HISTORY_LSB + 6 * (fb_taps - 1)))

    def shipped(self, fb_taps):
        # the newest subset is the receiver's tile number and is not shipped
        word = self.pack(fb_taps)
        return ((word >> (SUBSET_LSB + 2)) << SUBSET_LSB) | (word & ((1 << SUBSET_LSB) - 1))


@dataclasses.dataclass
class TileWord:
    start: int = 0
    null: int = 0
    sample: tuple = (0, 0)
    taps: list = None


def tile_step(states, word, fb_taps):
    # The start step forces PM and the kept history to 0; z, the points and
    # the feedback history are read from the state register as they are.
    taps = word.taps or [(0, 0)] * fb_taps
    branches = []
    for state in states:
        row = []
        for subset in range(4):
            step_i, term_i = model.SLICE_TABLE[subset >> 1][state.sample[0] + 512]
            step_q, term_q = model.SLICE_TABLE[subset & 1][state.sample[1] + 512]
            row.append(((step_i << 2) | step_q, 0 if word.null else min(model.BRANCH_LIMIT, term_i + term_q)))
        branches.append(row)
    new_states = [None] * 16
    for subset in range(4):
        for last in range(4):
            origins = [4 * last + x for x in range(4)]
            candidates = [((0 if word.start else states[s].metric) + branches[s][subset][1]) % model.METRIC_MODULUS for s in origins]
            winner = model.select_predecessor(candidates)
            origin = states[origins[winner]]
            point = branches[origins[winner]][subset][0]
            symbol = (subset << 4) | point
            kept = [0] * (fb_taps - 2) if word.start else origin.history[: fb_taps - 2]
            sample = model.corrected_sample(word.sample, taps, [symbol] + origin.history)
            new_states[4 * subset + last] = TileState(candidates[winner], sample, [symbol] + kept, winner, point)
    return new_states


def tile_stream_words(generator, fb_taps, count):
    # spec-like words: a null slot has r = 0, tap k is 0 for symbols before k
    samples = [tile_sample(generator) for _ in range(count + 1)]
    nulls = [generator.random() < 0.1 for _ in range(count + 1)]
    samples = [(0, 0) if null else sample for sample, null in zip(samples, nulls)]
    words = [TileWord(1, 1, samples[0])]
    for symbol in range(count):
        kind = 1.0 if nulls[symbol + 1] else generator.random()
        sample = samples[symbol + 1]
        if kind < 0.1:
            # z equals r at every state: the saturation limits and one inside them
            taps = [(0, 0)] * fb_taps
            sample = (generator.choice(EDGE_SAMPLES), generator.choice(EDGE_SAMPLES))
        elif kind < 0.2:
            # z is r less one odd coordinate, just inside or outside the limits
            taps = [(generator.choice((-32, 32)), 0)] + [(0, 0)] * (fb_taps - 1)
            sample = (generator.choice(EDGE_SAMPLES), generator.choice(EDGE_SAMPLES))
        else:
            taps = [tile_tap(generator) if k <= symbol + 1 else (0, 0) for k in range(1, fb_taps + 1)]
        words.append(TileWord(0, int(nulls[symbol]), sample, taps))
    return words


def tile_sample(generator):
    if generator.random() < 0.2:
        return generator.randrange(-512, 512), generator.randrange(-512, 512)
    return tuple(model.saturate(32 * (2 * generator.randrange(8) - 7) + generator.randint(-48, 48), 10) for _ in range(2))


def tile_tap(generator):
    if generator.random() < 0.125:
        return generator.choice((-2048, 2047)), generator.choice((-2048, 2047))
    return generator.randint(-300, 300), generator.randint(-300, 300)


def tile_junk(generator, fb_taps):
    taps = [tile_tap(generator) for _ in range(fb_taps)]
    return TileWord(0, generator.getrandbits(1), tile_sample(generator), taps)


def tile_epoch(generator, fb_taps):
    # broadcast words after the reset: junk, then both polarizations start on
    # alternate cycles, and polarization 0 restarts half way
    words = [tile_junk(generator, fb_taps) for _ in range(TILE_JUNK_ROWS)]
    restart = TILE_STEPS // 2 + generator.randint(-10, 10)
    streams = [
        tile_stream_words(generator, fb_taps, restart) + tile_stream_words(generator, fb_taps, TILE_STEPS - restart),
        tile_stream_words(generator, fb_taps, TILE_STEPS),
    ]
    for first, second in zip(*streams):
        words += [first, second]
    return words


def tile_run(fb_taps, seed=109):
    # rows: (stimulus word, expected word); row k of an epoch ends at edge k + 1
    generator = random.Random(seed)
    width = 6 * fb_taps + 28
    rows = []
    for tile in range(4):
        for _ in range(TILE_RESET_ROWS):
            junk = tile_junk(generator, fb_taps)
            neighbours = [generator.getrandbits(width) for _ in range(3)]
            rows.append((tile_stimulus(0, tile, junk, neighbours, fb_taps), 1 << (3 * width + 80)))

        # R(e): the state register loaded at edge e; R(1) comes from stage 2 in reset
        words = tile_epoch(generator, fb_taps)
        registers = {
            0: [TileState(0, (0, 0), [0] * (fb_taps - 1)) for _ in range(16)],
            1: [TileState(0, (0, 0), [(s >> 2) << 4] + [0] * (fb_taps - 2)) for s in range(16)],
        }
        for edge in range(2, len(words) + 2):
            word = words[edge - 4] if edge >= 4 else TileWord()
            registers[edge] = tile_step(registers[edge - 2], word, fb_taps)
        for row, word in enumerate(words):
            now = registers[row + 1]
            neighbours = [now[4 * tile + (tile ^ d)].shipped(fb_taps) for d in (1, 2, 3)]
            outgoing = [now[4 * (tile ^ d) + tile].shipped(fb_taps) for d in (1, 2, 3)]
            records = 0
            metrics = 0
            if row >= 1:
                for x in range(4):
                    state = registers[row - 1][4 * tile + x]
                    records |= ((state.predecessor << 4) | state.point) << (6 * x)
                    metrics |= state.metric << (14 * x)
            expected = 1 << (3 * width + 80)
            for position, value in enumerate(outgoing):
                expected |= value << (80 + width * (2 - position))
            rows.append((tile_stimulus(1, tile, word, neighbours, fb_taps), expected | (records << 56) | metrics))
    return rows


def tile_stimulus(rst_n, tile, word, neighbours, fb_taps):
    taps = word.taps or [(0, 0)] * fb_taps
    tap_i = 0
    tap_q = 0
    for k in reversed(range(fb_taps)):
        tap_i = (tap_i << 12) | model.to_unsigned(taps[k][0], 12)
        tap_q = (tap_q << 12) | model.to_unsigned(taps[k][1], 12)
    value = (rst_n << 4) | (tile << 2) | (word.start << 1) | word.null
    value = (value << 10) | model.to_unsigned(word.sample[0], 10)
    value = (value << 10) | model.to_unsigned(word.sample[1], 10)
    value = (value << (12 * fb_taps)) | tap_i
    value = (value << (12 * fb_taps)) | tap_q
    for neighbour in neighbours:
        value = (value << (6 * fb_taps + 28)) | neighbour
    return value


def write_tile_run(folder, fb_taps):
    rows = tile_run(fb_taps)
    width = 6 * fb_taps + 28
    stimulus_digits = (5 + 20 + 24 * fb_taps + 3 * width + 3) // 4
    expected_digits = (1 + 3 * width + 80 + 3) // 4
    (folder / "tile.rows.hex").write_text(f"{len(rows):08x}\n")
    (folder / "tile.stimulus.hex").write_text("".join(f"{stimulus:0{stimulus_digits}x}\n" for stimulus, _ in rows))
    (folder / "tile.expected.hex").write_text("".join(f"{expected:0{expected_digits}x}\n" for _, expected in rows))
    print(f"{folder.name}/tile: {len(rows)} cycles, 4 tile numbers")


# FILES
def input_word(pins):
    rst_n, valid, polarization, frame_start, pilot, sample_i, sample_q = pins
    word = (rst_n << 24) | (valid << 23) | (polarization << 22) | (frame_start << 21) | (pilot << 20)
    return word | (model.to_unsigned(sample_i, 10) << 10) | model.to_unsigned(sample_q, 10)


def write_run(folder, name, scenario):
    scenario.check()
    fb_taps = scenario.fb_taps
    outputs, statuses = model.run(fb_taps, scenario.lines, scenario.events)
    configuration_digits = (model.configuration_bits(fb_taps) + 3) // 4
    status_digits = (model.status_bits(fb_taps) + 3) // 4
    files = {
        "len": [f"{len(scenario.lines):08x}"],
        "in": [f"{input_word(pins):07x}" for pins in scenario.lines],
        "out": ["xxxxxxxx" if word is None else f"{word:08x}" for word in outputs],
        "ringcyc": [f"{item.request:08x}" for item in scenario.transactions],
        "ringcfg": [f"{item.configuration.pack():0{configuration_digits}x}" for item in scenario.transactions],
        "ringmode": [f"{item.mode:02x}" for item in scenario.transactions],
        "status": [
            f"{statuses[min(item.request + offset, len(statuses) - 1)]:0{status_digits}x}"
            for item in scenario.transactions
            for offset in range(STATUS_WORDS)
        ],
    }
    for kind, lines in files.items():
        (folder / f"{name}.{kind}.hex").write_text("".join(line + "\n" for line in lines))
    return outputs


def write_folder(folder, fb_taps, names, command):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README").write_text(f"These vectors (FB_TAPS = {fb_taps}) are written by `{command}` from the repository root.\n")
    for name in names:
        outputs = write_run(folder, name, RUNS[name](fb_taps))
        valid = sum(1 for word in outputs if word and word >> 29)
        print(f"{folder.name}/{name}: {len(outputs)} cycles, {valid} valid outputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variants", action="store_true", help="also write the FB_TAPS = 4 and 6 folders")
    arguments = parser.parse_args()
    write_folder(ROOT / "tests/cases/vectors", 3, list(RUNS), "python3 model/gen_vectors.py")
    write_tile_run(ROOT / "tests/cases/vectors", 3)
    if arguments.variants:
        for fb_taps in (4, 6):
            write_folder(ROOT / f"tests/cases/vectors_L{fb_taps}", fb_taps, VARIANT_RUNS, "python3 model/gen_vectors.py --variants")


if __name__ == "__main__":
    main()
