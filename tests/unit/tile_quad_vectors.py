#!/usr/bin/env python3
import argparse
import pathlib
import random

METRIC_MASK = (1 << 14) - 1
HALF_RANGE = 1 << 13


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def slice_dimension(value, subset_bit):
    lowest = 32 * (2 * subset_bit - 7)
    row = max(0, min(3, (value - lowest + 64) >> 7))
    return row, value - (lowest + 128 * row)


def branch(sample, subset, null):
    row_i, distance_i = slice_dimension(sample[0], subset >> 1)
    row_q, distance_q = slice_dimension(sample[1], subset & 1)
    metric = min(511, (distance_i >> 2) ** 2 + (distance_q >> 2) ** 2)
    return (row_i << 2) | row_q, 0 if null else metric


def coordinates(symbol):
    subset = symbol >> 4
    point = symbol & 15
    index_i = ((point >> 2) << 1) | (subset >> 1)
    index_q = ((point & 3) << 1) | (subset & 1)
    return 2 * index_i - 7, 2 * index_q - 7


def product(tap, symbol):
    a_i, a_q = coordinates(symbol)
    return tap[0] * a_i - tap[1] * a_q, tap[0] * a_q + tap[1] * a_i


def less(first, second):
    return ((first - second) & METRIC_MASK) >= HALF_RANGE


def start_states(sample, taps):
    return [{"metric": 0, "sample": sample, "history": [0] * (taps - 1)} for _ in range(16)]


def step(states, null, sample_next, taps_next, taps, flip_ties):
    """One recursion step; returns the new states and the decision records."""
    branches = [[branch(state["sample"], subset, null) for subset in range(4)] for state in states]
    new_states = [None] * 16
    records = [None] * 16
    for subset in range(4):
        for tile in range(4):
            candidates = [(states[4 * tile + x]["metric"] + branches[4 * tile + x][subset][1]) & METRIC_MASK
                          for x in range(4)]
            if flip_ties:
                better = lambda a, b: not less(candidates[b], candidates[a])
            else:
                better = lambda a, b: less(candidates[a], candidates[b])
            low = 1 if better(1, 0) else 0
            high = 3 if better(3, 2) else 2
            winner = high if better(high, low) else low
            previous = states[4 * tile + winner]
            point = branches[4 * tile + winner][subset][0]
            symbol = (subset << 4) | point
            history = [symbol] + previous["history"][:taps - 2]
            total_i = 0
            total_q = 0
            feedback = [symbol] + previous["history"]
            for k in range(1, taps + 1):
                term = product(taps_next[k - 1], feedback[k - 1])
                total_i += term[0]
                total_q += term[1]
            sample = (saturate((32 * sample_next[0] - total_i) >> 5, 10),
                      saturate((32 * sample_next[1] - total_q) >> 5, 10))
            new_states[4 * subset + tile] = {"metric": candidates[winner], "sample": sample, "history": history}
            records[4 * subset + tile] = (winner << 4) | point
    return new_states, records


def random_tap(generator):
    # Full-scale taps in one draw of eight, to reach the sums' extremes.
    if generator.random() < 0.125:
        return generator.choice([-2048, 2047]), generator.choice([-2048, 2047])
    return generator.randint(-300, 300), generator.randint(-300, 300)


def random_sample(generator):
    # Mostly constellation points with noise, some full-range samples.
    if generator.random() < 0.2:
        return generator.randint(-512, 511), generator.randint(-512, 511)
    return tuple(saturate(32 * (2 * generator.randint(0, 7) - 7) + generator.randint(-48, 48), 10)
                 for _ in range(2))


def polarization_words(generator, taps, steps, restart, flip_ties):
    """Broadcast words of one polarization with their expected results (None: unchecked)."""
    words = []
    for stream_steps in (restart, steps - restart):
        samples = [random_sample(generator) for _ in range(stream_steps + 1)]
        nulls = [generator.random() < 0.1 for _ in range(stream_steps)]
        for index in range(stream_steps):
            if nulls[index]:
                samples[index] = (0, 0)
        states = start_states(samples[0], taps)
        words.append({"start": 1, "null": 1, "sample": samples[0], "taps": [(0, 0)] * taps, "expected": None})
        for symbol in range(stream_steps):
            tap_set = [random_tap(generator) for _ in range(taps)]
            masked = [tap if k + 1 <= symbol + 1 else (0, 0) for k, tap in enumerate(tap_set)]
            states, records = step(states, nulls[symbol], samples[symbol + 1], masked, taps, flip_ties)
            expected = [(records[s], states[s]["metric"]) for s in range(16)]
            words.append({"start": 0, "null": int(nulls[symbol]), "sample": samples[symbol + 1],
                          "taps": masked, "expected": expected})
    return words


def garbage_word(generator, taps):
    return {"start": 0, "null": int(generator.random() < 0.5), "sample": random_sample(generator),
            "taps": [random_tap(generator) for _ in range(taps)], "expected": None}


def pack_stimulus(word, taps):
    value = 0
    for k in reversed(range(taps)):
        value = (value << 12) | (word["taps"][k][1] & 0xFFF)
    tap_q = value
    value = 0
    for k in reversed(range(taps)):
        value = (value << 12) | (word["taps"][k][0] & 0xFFF)
    tap_i = value
    packed = (word["start"] << 1) | word["null"]
    packed = (packed << 10) | (word["sample"][0] & 0x3FF)
    packed = (packed << 10) | (word["sample"][1] & 0x3FF)
    packed = (packed << (12 * taps)) | tap_i
    packed = (packed << (12 * taps)) | tap_q
    return packed


def pack_expected(word, last):
    """{control, tile 3 .. tile 0}, each tile {sv_rec, pm_out} as on its ports."""
    control = (int(last) << 1) | int(word is not None and word["expected"] is not None)
    packed = 0
    if control & 1:
        for tile in reversed(range(4)):
            records = 0
            metrics = 0
            for x in reversed(range(4)):
                record, metric = word["expected"][4 * tile + x]
                records = (records << 6) | record
                metrics = (metrics << 14) | metric
            packed = (packed << 80) | (records << 56) | metrics
    return (control << 320) | packed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip-ties", action="store_true", help="wrong tie rule, to see the test fail")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    taps = arguments.taps
    restart = arguments.steps // 2 + generator.randint(-arguments.steps // 8, arguments.steps // 8)
    streams = [polarization_words(generator, taps, arguments.steps, restart, arguments.flip_ties)
               for _ in range(2)]

    # Junk before the first stream start checks that the start ignores the state register.
    cycles = [garbage_word(generator, taps) for _ in range(6)]
    for index in range(len(streams[0])):
        cycles += [streams[0][index], streams[1][index]]
    cycles += [garbage_word(generator, taps) for _ in range(6)]

    arguments.out.mkdir(parents=True, exist_ok=True)
    stimulus_digits = (2 + 20 + 24 * taps + 3) // 4
    with open(arguments.out / "stimulus.hex", "w") as stimulus, open(arguments.out / "expected.hex", "w") as expected:
        for index, word in enumerate(cycles):
            stimulus.write(f"{pack_stimulus(word, taps):0{stimulus_digits}x}\n")
            expected.write(f"{pack_expected(word, index == len(cycles) - 1):081x}\n")
    checked = sum(1 for word in cycles if word["expected"] is not None)
    print(f"cycles {len(cycles)} checked {checked} taps {taps} seed {arguments.seed}")


if __name__ == "__main__":
    main()
