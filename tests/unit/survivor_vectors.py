import random
import sys

from best_state_vectors import best_state

BLOCK = 32
STEP_DELAY = 9          # tile results of slot c are presented in cycle c + 9
FIRST_EMIT = 14         # decision of row N - j is registered at edge c_N + 14 + j
ABORT_DELAY = 10        # a stream restart reaches the traceback at edge c_0 + 10


def decision_word(state, point):
    subset = state >> 2
    index_i = ((point >> 2) << 1) | (subset >> 1)
    index_q = ((point & 3) << 1) | (subset & 1)
    return (index_i << 3) | index_q


def schedule(generator):
    # Stream starts: (cycle, polarization of stream slot 0). Each re-lock flips
    # the parity, so X takes two slots in a row.
    first = 20
    relock = first + 700 + 2 * generator.randrange(100) + 1
    again = relock + 5
    return [(first, 0), (relock, 0), (again, 0)]


def main():
    seed = int(sys.argv[1])
    cycles = int(sys.argv[2])
    stimulus_path = sys.argv[3]
    expected_path = sys.argv[4]
    generator = random.Random(seed)
    starts = schedule(generator)

    # SLOTS
    slots = [None] * cycles
    for number, (start, polarization) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else cycles
        for cycle in range(start, end):
            slots[cycle] = (polarization ^ ((cycle - start) & 1), cycle == start)

    # STEPS
    records = [0] * cycles
    metrics = [[0] * 16 for _ in range(cycles)]
    base = 0
    for cycle in range(cycles):
        if slots[cycle] is not None:
            records[cycle] = generator.getrandbits(96)
            base = (base + generator.randint(0, 600)) % (1 << 14)
            metrics[cycle] = [(base + generator.randint(0, 1022)) % (1 << 14) for _ in range(16)]

    # TRACEBACK EVENTS
    events = {}
    for number, (start, _) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else cycles
        for polarization in (0, 1):
            own = [cycle for cycle in range(start, end) if slots[cycle][0] == polarization]
            restart = None
            later = [cycle for cycle in range(end, cycles) if slots[cycle][0] == polarization]
            if number + 1 < len(starts) and later:
                restart = later[0] + ABORT_DELAY
            for newest in range(2 * BLOCK - 1, len(own), BLOCK):
                c_newest = own[newest]
                if restart is not None and c_newest + 11 >= restart:
                    continue
                state = best_state(metrics[c_newest])
                for depth in range(2 * BLOCK):
                    row = newest - depth
                    record = records[own[row]]
                    point = (record >> (6 * state)) & 15
                    predecessor = (record >> (6 * state + 4)) & 3
                    edge = c_newest + FIRST_EMIT + depth
                    if depth >= BLOCK and (restart is None or edge <= restart):
                        events[(edge, polarization)] = (row % 64, decision_word(state, point))
                    state = ((state & 3) << 2) | predecessor

    # FILES
    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            act, polarization, start = 0, 0, 0
            if slots[cycle] is not None:
                act = 1
                polarization, start = slots[cycle]
            word = (act << 322) | (polarization << 321) | (int(start) << 320)
            step = cycle - STEP_DELAY
            if step >= 0:
                word |= records[step] << 224
                for state, metric in enumerate(metrics[step]):
                    word |= metric << (14 * state)
            stimulus.write(f"{word:081x}\n")

    with open(expected_path, "w") as expected:
        for cycle in range(cycles):
            word = 0
            for polarization in (0, 1):
                if (cycle, polarization) in events:
                    index, decision = events[(cycle, polarization)]
                    word |= ((1 << 12) | (index << 6) | decision) << (13 * polarization)
            expected.write(f"{word:07x}\n")
    print(len(events), "decisions")


if __name__ == "__main__":
    main()
