#!/usr/bin/env python3
import random
import sys

FB_TAPS = int(sys.argv[2]) if len(sys.argv) > 2 else 3
TAP_COUNT = max(5, FB_TAPS + 1)
SLOTS = 4000
DELAY = 6  # an update is in force 6 slots after its error's slot


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def random_tap(large):
    if large:
        return random.choice([-32768, 32767, random.randint(-32768, 32767)])
    return random.randint(-4096, 4096)


def pack(taps):
    word = 0
    for k, (tap_i, tap_q) in enumerate(taps):
        word |= (tap_i & 0xFFFF) << (32 * k)
        word |= (tap_q & 0xFFFF) << (32 * k + 16)
    return word


def error(taps, sample, symbols):
    total_i = 512 * sample[0]
    total_q = 512 * sample[1]
    for (tap_i, tap_q), (a_i, a_q) in zip(taps, symbols):
        total_i -= tap_i * a_i - tap_q * a_q
        total_q -= tap_i * a_q + tap_q * a_i
    return saturate(total_i >> 5), saturate(total_q >> 5)


def update(taps, e, symbols, mu):
    result = []
    for (tap_i, tap_q), (a_i, a_q) in zip(taps, symbols):
        gradient_i = e[0] * a_i + e[1] * a_q
        gradient_q = e[1] * a_i - e[0] * a_q
        result.append((saturate(tap_i + (gradient_i >> mu)), saturate(tap_q + (gradient_q >> mu))))
    return result


def main():
    random.seed(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    reset = [(16384, 0)] + [(0, 0)] * (TAP_COUNT - 1)
    taps = [list(reset), list(reset)]
    queue = []
    saturations = 0
    errors = 0
    previous = (0, 0)
    for slot in range(SLOTS):
        pol = slot % 2
        sample = (random.randint(-512, 511), random.randint(-512, 511))
        relock = random.random() < 0.004
        apply = random.random() < 0.006
        large = random.random() < 0.5
        presets = [[(random_tap(large), random_tap(large)) for _ in range(TAP_COUNT)] for _ in range(2)]
        mu = random.choice([4, 4, 5, 6, 8, 10, 12, 15])
        enable = random.random() < 0.9
        train = random.random() < 0.7
        signs = [random.getrandbits(2) for _ in range(TAP_COUNT)]
        symbols = [(-7 if s & 1 else 7, -7 if s & 2 else 7) for s in signs]

        # EVENTS IN FORCE AT THIS SLOT
        if apply:
            taps = [list(presets[0]), list(presets[1])]
        if apply or relock:
            queue = []
        for due, update_pol, e, update_symbols, update_mu in [q for q in queue if q[0] == slot]:
            new = update(taps[update_pol], e, update_symbols, update_mu)
            saturations += sum(value in (-32768, 32767) for tap in new for value in tap)
            taps[update_pol] = new
        queue = [q for q in queue if q[0] > slot]

        # ERROR OF THIS SLOT
        if train and enable:
            e = error(taps[pol], sample, symbols)
            queue.append((slot + DELAY, pol, e, symbols, mu))
            errors += 1

        symbol_word = sum(s << (2 * k) for k, s in enumerate(signs))
        fields = [pol, sample[0] & 0x3FF, sample[1] & 0x3FF, int(relock), mu, int(enable), int(apply),
                  pack(presets[0]), pack(presets[1]), previous[0], previous[1], pack(taps[0]), pack(taps[1])]
        print(" ".join(f"{value:x}" for value in fields))
        previous = (int(train), symbol_word)
    print(f"errors {errors} saturated {saturations}", file=sys.stderr)


main()
