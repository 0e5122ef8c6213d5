import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rsse_model as model  # noqa: E402

FRAME_PILOTS = 2048
SQUARED_U = (6, 50)         # u[m] = u[m-6] ^ u[m-50]
SQUARED_V = (2, 4, 6, 50)   # v[m] = v[m-2] ^ v[m-4] ^ v[m-6] ^ v[m-50]


# GOLD LOOK-AHEAD FORM
def expand_seed(seed, taps):
    bits = [(seed >> index) & 1 for index in range(25)]
    for position in range(25, 50):
        bit = 0
        for tap in taps:
            bit ^= bits[position - tap]
        bits.append(bit)
    return bits


def zero_expansion(seed, taps):
    return [(seed >> index) & 1 for index in range(25)] + [0] * 25


def look_ahead_step(register, taps):
    # lowest tap is 2, so both new bits come from the 50-bit register
    new_bits = []
    for offset in (0, 1):
        bit = 0
        for tap in taps:
            bit ^= register[50 + offset - tap]
        new_bits.append(bit)
    return register[2:] + new_bits


def look_ahead_frame(seed_u, seed_v, pilots, expand):
    register_u = expand(seed_u, model.U_TAPS)
    register_v = expand(seed_v, model.V_TAPS)
    symbols = []
    for _ in range(pilots):
        symbols.append(tuple(-7 if register_u[bit] ^ register_v[bit] else 7 for bit in (0, 1)))
        register_u = look_ahead_step(register_u, SQUARED_U)
        register_v = look_ahead_step(register_v, SQUARED_V)
    return symbols


def first_gold_mismatch(expand, seed):
    generator = random.Random(seed)
    plain = model.GoldReference(0, 0)
    for frame in range(2):
        seed_u = generator.randrange(1, 1 << 25)
        seed_v = generator.randrange(1, 1 << 25)
        plain.load(seed_u, seed_v)
        expected = [plain.next_symbol() for _ in range(FRAME_PILOTS)]
        found = look_ahead_frame(seed_u, seed_v, FRAME_PILOTS, expand)
        for pilot, (wanted, got) in enumerate(zip(expected, found)):
            if wanted != got:
                return frame, pilot
    return None


def test_look_ahead_gold_equals_plain_lfsr():
    for seed in range(8):
        assert first_gold_mismatch(expand_seed, seed) is None


def test_gold_check_fails_on_zero_seed_expansion():
    for seed in range(8):
        assert first_gold_mismatch(zero_expansion, seed) is not None


def test_plain_lfsr_recurrences():
    bits = model.m_sequence(0x1234567 & 0x1FFFFFF, model.U_TAPS, 200)
    assert all(bits[m] == bits[m - 3] ^ bits[m - 25] for m in range(25, 200))
    bits = model.m_sequence(0x0ABCDEF, model.V_TAPS, 200)
    assert all(bits[m] == bits[m - 1] ^ bits[m - 2] ^ bits[m - 3] ^ bits[m - 25] for m in range(25, 200))


# SLICER
def test_slicer_ties_go_to_upper_point():
    for subset_bit in (0, 1):
        points = [32 * (2 * (subset_bit + 2 * step) - 7) for step in range(4)]
        for step in range(3):
            middle = (points[step] + points[step + 1]) // 2
            assert model.slice_dimension(middle, subset_bit) == (step + 1, middle - points[step + 1])
            assert model.slice_dimension(middle - 1, subset_bit)[0] == step


def test_slicer_nearest_point_over_range():
    for subset_bit in (0, 1):
        points = [32 * (2 * (subset_bit + 2 * step) - 7) for step in range(4)]
        for value in range(-512, 512):
            step, distance = model.slice_dimension(value, subset_bit)
            best = min(abs(value - point) for point in points)
            assert abs(distance) == best
            assert value - distance == points[step]


def test_branch_metric_limit():
    assert model.branch_metric(64, 64) == 511
    assert model.branch_metric(-64, -64) == 511
    assert model.branch_metric(-64, 63) == 481
    assert model.branch_metric(-1, 0) == 1       # -1 >>> 2 is -1
    assert model.branch_metric(3, 3) == 0


# ACS AND MODULO METRICS
def test_modulo_compare():
    assert model.modulo_less(16383, 2)
    assert not model.modulo_less(2, 16383)
    assert model.modulo_less(100, 1000)
    assert not model.modulo_less(1000, 100)
    assert not model.modulo_less(77, 77)


def test_acs_tie_rule():
    assert model.select_predecessor([5, 5, 5, 5]) == 0
    assert model.select_predecessor([7, 5, 5, 9]) == 1
    assert model.select_predecessor([9, 9, 5, 5]) == 2
    assert model.select_predecessor([9, 9, 9, 5]) == 3


def test_acs_is_lowest_index_minimum_across_wrap():
    for base in (0, 16380, 8190):
        for offsets in itertools.product(range(4), repeat=4):
            metrics = [(base + offset) % model.METRIC_MODULUS for offset in offsets]
            assert model.select_predecessor(metrics) == offsets.index(min(offsets))


def test_best_state_tree_ties():
    assert model.best_state([40] * 16) == 0
    metrics = [900] * 16
    metrics[5] = metrics[9] = 16380
    assert model.best_state(metrics) == 5


# ISI WIDTHS
def test_isi_width_full_scale_l6():
    symbol = model.symbol_from_indices(7, 0)               # (+7, -7)
    assert model.COORDINATES[symbol] == (7, -7)
    assert model.isi_sum([(2047, 2047)], [symbol]) == (28658, 0)

    taps = [(-2048, -2048)] * 6
    total_i, total_q = model.isi_sum(taps, [symbol] * 6)
    assert total_i == -172032
    assert -(1 << 18) <= total_i < 1 << 18                 # fits 19 bits
    assert total_i < -(1 << 17)                            # an 18-bit sum would wrap
    assert -(1 << 19) <= 32 * 511 - total_i < 1 << 19      # full sum in 20 bits
    assert model.corrected_sample((511, 0), taps, [symbol] * 6) == (511, 0)
    wrapped = model.to_signed(total_i, 18)
    assert model.saturate((32 * 0 - wrapped) >> 5, 10) == -512


# MODEL
def stream_pins(symbols, first_frame_start=True):
    pins = [(0, 0, 0, 0, 0, 0, 0)] * 12
    pins += [(1, 1, 1, 1, 1, 100, 100), (1, 1, 1, 0, 0, -100, 50)]   # E1 and E2, ignored
    for index, symbol in enumerate(symbols):
        coordinate_i, coordinate_q = model.COORDINATES[symbol]
        pins.append((1, 1, index & 1, int(first_frame_start and index == 0), 0, 32 * coordinate_i, 32 * coordinate_q))
    return pins


def test_latency_fill_and_clean_decisions():
    generator = random.Random(5)
    symbols = [generator.randrange(64) for _ in range(1200)]
    outputs, _ = model.run(4, stream_pins(symbols))
    first = 14
    assert all(word == 0 for word in outputs[: first + model.LATENCY])
    for line in range(first + model.LATENCY, len(outputs)):
        word = outputs[line]
        index = line - model.LATENCY - first
        assert word >> 29 == 1
        assert (word >> 28) & 1 == index & 1
        assert (word >> 20) & 63 == model.decision_word(symbols[index])
        coordinate_i, coordinate_q = model.COORDINATES[symbols[index]]
        assert model.to_signed(word >> 10, 10) == 32 * coordinate_i
        assert model.to_signed(word, 10) == 32 * coordinate_q


def test_configuration_round_trip():
    settings = model.Configuration.default(4)
    settings.mu = 31
    settings.tap_load = 1
    settings.preset_y = [(-32768, 32767), (1, -1), (0, 0), (-2, 3), (100, -100)]
    word = settings.pack()
    assert word < 1 << model.configuration_bits(4)
    assert model.Configuration.unpack(word, 4) == settings


# STATUS AND RESET
def status_fields(word):
    return word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 1


def test_relock_counter_saturates():
    pins = [(0, 0, 0, 0, 0, 0, 0)] * 12 + [(1, 0, 0, 0, 0, 0, 0)] * 2
    pins += [(1, 1, 0, 0, 0, 0, 0)] * (model.RELOCK_LIMIT + 10)
    _, statuses = model.run(3, pins)
    assert status_fields(statuses[-1])[0] == model.RELOCK_LIMIT


def test_one_reference_flag_after_relock():
    pins = stream_pins([0] * 40)
    pins.append((1, 1, len(pins) & 1, 0, 0, 0, 0))      # wrong parity: re-lock
    pins.append((1, 1, ~len(pins) & 1, 1, 0, 0, 0))     # frame start of the other polarization
    _, statuses = model.run(3, pins)
    relocks, valid_x, valid_y = status_fields(statuses[-1])
    assert relocks == 1
    assert valid_x + valid_y == 1


def test_reset_drops_pending_configuration():
    settings = model.Configuration.default(3)
    settings.tap_load = 1
    settings.preset_x = [(100, 0)] * model.tap_count(3)
    stream = stream_pins([0] * 20, first_frame_start=False)
    frame_start = [(1, 1, 0, 1, 0, 0, 0), (1, 1, 1, 1, 0, 0, 0)]
    reset = [(0, 0, 0, 0, 0, 0, 0)] * 11 + [(1, 0, 0, 0, 0, 0, 0)] * 2
    reset_taps = model.RsseModel(3).status() >> 18
    _, applied = model.run(3, stream + frame_start, [(20, settings)])
    _, dropped = model.run(3, stream + reset + frame_start, [(20, settings)])
    assert applied[-1] >> 18 != reset_taps
    assert dropped[-1] >> 18 == reset_taps


# LMS TAPS
def test_tap_count():
    assert [model.tap_count(fb_taps) for fb_taps in (3, 4, 5, 6)] == [5, 5, 6, 7]
    assert model.configuration_bits(3) == 107 + 64 * 5
    assert model.status_bits(3) == 18 + 64 * 5
    assert len(model.RsseModel(3).reset_taps()) == 5


def channel_pins(symbols, taps):
    # noise-free samples through the channel h_0 .. h_4 (values / 2^14); the
    # polarizations alternate, so symbol n - k of a slot is 2k slots back
    pins = stream_pins(symbols)
    for index in range(len(symbols)):
        total_i = 0
        total_q = 0
        for k, (tap_i, tap_q) in enumerate(taps):
            if index >= 2 * k:
                coordinate_i, coordinate_q = model.COORDINATES[symbols[index - 2 * k]]
                total_i += tap_i * coordinate_i - tap_q * coordinate_q
                total_q += tap_i * coordinate_q + tap_q * coordinate_i
        line = list(pins[14 + index])
        line[5] = total_i // 512
        line[6] = total_q // 512
        pins[14 + index] = tuple(line)
    return pins


def test_fifth_tap_enters_recompute_at_l3():
    # h_4 = (1024, -512) puts (2a - a', a + 2a') LSB of ISI on each sample, less
    # than half the point spacing, so the decisions stay right; the tiles
    # (h_1 .. h_3) leave it in, the recompute takes it out exactly.
    generator = random.Random(7)
    symbols = [generator.randrange(64) for _ in range(800)]
    taps = [(16384, 0), (0, 0), (0, 0), (0, 0), (1024, -512)]
    settings = model.Configuration.default(3)
    settings.tap_load = 1
    settings.lms_enable = 0
    settings.preset_x = list(taps)
    settings.preset_y = list(taps)
    pins = channel_pins(symbols, taps)
    assert any(pins[14 + index][5] != 32 * model.COORDINATES[symbols[index]][0] for index in range(16, 40))
    outputs, _ = model.run(3, pins, [(12, settings)])
    first = 14
    for line in range(first + model.LATENCY, len(outputs)):
        index = line - model.LATENCY - first
        word = outputs[line]
        coordinate_i, coordinate_q = model.COORDINATES[symbols[index]]
        assert (word >> 20) & 63 == model.decision_word(symbols[index])
        assert model.to_signed(word >> 10, 10) == 32 * coordinate_i
        assert model.to_signed(word, 10) == 32 * coordinate_q


def pilot_pins(block):
    # X frame start, then a pilot block of the given length on X; Y idle symbols
    pins = [(0, 0, 0, 0, 0, 0, 0)] * 12 + [(1, 0, 0, 0, 0, 0, 0)] * 2
    for index in range(40):
        polarization = index & 1
        symbol = index >> 1
        pilot = int(polarization == 0 and 1 <= symbol <= block)
        frame_start = int(polarization == 0 and symbol == 0)
        pins.append((1, 1, polarization, frame_start, pilot, 100, -60))
    return pins


def test_pilot_block_trains_from_five_symbols_at_l3():
    reset_taps = model.RsseModel(3).status() >> 18
    _, short = model.run(3, pilot_pins(4))
    _, long = model.run(3, pilot_pins(5))
    assert short[-1] >> 18 == reset_taps
    trained = model.unpack_taps(long[-1] >> 18, 10)
    assert trained[4] != (0, 0)
    assert trained[5:] == [(16384, 0)] + [(0, 0)] * 4
