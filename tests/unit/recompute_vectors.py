import random
import sys

LATENCY = 224
TAP_CYCLE = 217         # the set in force at slot c + 216 is the content in cycle c + 217
BLOCK = 32
WRITE_CYCLE = 203       # decision of symbol 32b + i enters the reorder in cycle c_32b + 203 - i


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coordinates(decision):
    return 2 * (decision >> 3) - 7, 2 * (decision & 7) - 7


def random_tap(generator):
    choice = generator.random()
    if choice < 0.25:
        return generator.choice([-32768, 32767, -32767, -16])
    if choice < 0.5:
        return generator.randint(-512, 511)
    return generator.randint(-32768, 32767)


def main():
    seed = int(sys.argv[1])
    cycles = int(sys.argv[2])
    taps_per_polarization = max(5, int(sys.argv[3]) + 1)
    stimulus_path = sys.argv[4]
    expected_path = sys.argv[5]
    generator = random.Random(seed)

    # STREAMS
    # Each re-lock flips the parity.
    first = 20
    relock = first + 600 + 2 * generator.randrange(100) + 1
    again = relock + 3
    starts = [(first, 0), (relock, 0), (again, 1)]

    slots = [None] * cycles
    for number, (start, polarization) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else cycles
        symbols = [0, 0]
        for cycle in range(start, end):
            own = polarization ^ ((cycle - start) & 1)
            valid = int(generator.random() > 0.1)
            slots[cycle] = {
                "stream": number,
                "pol": own,
                "start": cycle == start,
                "symbol": symbols[own],
                "valid": valid,
                "sof": valid & int(generator.random() < 0.05),
                "pilot": valid & int(generator.random() < 0.2),
                "i": generator.randint(-512, 511) if valid else 0,
                "q": generator.randint(-512, 511) if valid else 0,
                "decision": generator.getrandbits(6),
            }
            symbols[own] += 1

    # TAPS
    # Tap k of a polarization at [32k+31:32k] as {Q, I}, changing every cycle.
    taps = [[[(random_tap(generator), random_tap(generator)) for _ in range(taps_per_polarization)] for _ in (0, 1)] for _ in range(cycles)]

    # REORDER WRITES
    # Blocks whose newest merge row exists, in the traceback's order.
    writes = {}
    for number in range(len(starts)):
        for polarization in (0, 1):
            own = [cycle for cycle in range(cycles) if slots[cycle] and slots[cycle]["stream"] == number and slots[cycle]["pol"] == polarization]
            for block in range(len(own) // BLOCK):
                if BLOCK * block + 2 * BLOCK - 1 >= len(own):
                    break
                base = own[BLOCK * block]
                for offset in range(BLOCK):
                    cycle = base + WRITE_CYCLE - offset
                    if cycle < cycles:
                        slot = slots[own[BLOCK * block + offset]]
                        writes[(cycle, polarization)] = ((BLOCK * block + offset) % 64, slot["decision"])

    # EXPECTED OUTPUT
    latest = [None] * cycles
    for start, _ in starts:
        for cycle in range(start, cycles):
            latest[cycle] = start
    stream_of = {start: number for number, (start, _) in enumerate(starts)}
    history = {}
    for cycle, slot in enumerate(slots):
        if slot:
            history[(slot["stream"], slot["pol"], slot["symbol"])] = slot["decision"]

    outputs = [0] * cycles
    for edge in range(cycles):
        cycle = edge - LATENCY
        if cycle < 0 or not slots[cycle] or latest[edge - 1] is None:
            continue
        slot = slots[cycle]
        if stream_of[latest[edge - 1]] != slot["stream"]:
            continue
        word = slot["pol"] << 28
        if slot["valid"]:
            total_i = 32 * slot["i"]
            total_q = 32 * slot["q"]
            for k in range(1, taps_per_polarization):
                if k > slot["symbol"]:
                    continue
                tap_i, tap_q = taps[cycle + TAP_CYCLE][slot["pol"]][k]
                tap_i >>= 4
                tap_q >>= 4
                a_i, a_q = coordinates(history[(slot["stream"], slot["pol"], slot["symbol"] - k)])
                total_i -= tap_i * a_i - tap_q * a_q
                total_q -= tap_i * a_q + tap_q * a_i
            out_i = saturate(total_i >> 5, 10) & 1023
            out_q = saturate(total_q >> 5, 10) & 1023
            word |= (1 << 29) | (slot["sof"] << 27) | (slot["pilot"] << 26) | (slot["decision"] << 20) | (out_q << 10) | out_i
        outputs[edge] = word

    # FILES
    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            word = 0
            slot = slots[cycle]
            if slot:
                word = (1 << 25) | (slot["pol"] << 24) | (int(slot["start"]) << 23) | (slot["valid"] << 22)
                word |= (slot["sof"] << 21) | (slot["pilot"] << 20) | ((slot["q"] & 1023) << 10) | (slot["i"] & 1023)
            position = 26
            for polarization in (0, 1):
                for tap_i, tap_q in taps[cycle][polarization]:
                    word |= (((tap_q & 0xFFFF) << 16) | (tap_i & 0xFFFF)) << position
                    position += 32
            for polarization in (0, 1):
                if (cycle, polarization) in writes:
                    index, decision = writes[(cycle, polarization)]
                    word |= ((1 << 12) | (index << 6) | decision) << position
                position += 13
            stimulus.write(f"{word:0{(position + 3) // 4}x}\n")

    with open(expected_path, "w") as expected:
        for word in outputs:
            expected.write(f"{word:08x}\n")
    print(sum(1 for word in outputs if word >> 29 & 1), "valid outputs")


if __name__ == "__main__":
    main()
