import random
import sys

MODULUS = 1 << 14
HALF = 1 << 13


def less(first, second):
    return (first - second) % MODULUS >= HALF


def best_state(metrics):
    # Tree of the specification: pairs first, ties to the lower index.
    nodes = list(enumerate(metrics))
    while len(nodes) > 1:
        nodes = [high if less(high[1], low[1]) else low for low, high in zip(nodes[0::2], nodes[1::2])]
    return nodes[0][0]


def vectors(seed, count):
    generator = random.Random(seed)
    cases = [
        [0] * 16,
        [MODULUS - 1] * 16,
        [5] * 15 + [4],
        [MODULUS - 3, 2] + [10] * 14,      # state 0 is below state 1 across the wrap
        [HALF - 1 - 1022 + k for k in range(16)],
    ]
    for _ in range(count):
        base = generator.randrange(MODULUS)
        width = generator.choice([0, 1, 3, 40, 1022, HALF - 1])
        metrics = [(base + generator.randint(0, width)) % MODULUS for _ in range(16)]
        if generator.random() < 0.5:
            # Force ties between random states at the minimum.
            low = min(range(16), key=lambda s: (metrics[s] - base) % MODULUS)
            for state in generator.sample(range(16), generator.randint(1, 6)):
                metrics[state] = metrics[low]
        cases.append(metrics)
    return cases


def main():
    seed = int(sys.argv[1])
    count = int(sys.argv[2])
    for metrics in vectors(seed, count):
        word = best_state(metrics) << 224
        for state, metric in enumerate(metrics):
            word |= metric << (14 * state)
        print(f"{word:057x}")


if __name__ == "__main__":
    main()
