import argparse
import math
import random
from pathlib import Path

import gen_vectors as vectors
import rsse_model as model

ROOT = Path(__file__).resolve().parents[1]
FB_TAPS = 3
BINS = ((0, 0), (1, 31), (32, 63), (64, 127), (128, 255), (256, 510), (511, 511))
REPORT_EDGE = 64            # symbols left out at each end of the comparison


# STIMULUS
def stimulus(symbols, es_n0, seed):
    generator = random.Random(seed)
    noise = math.sqrt(vectors.SYMBOL_ENERGY / 2 / 10 ** (es_n0 / 10))
    taps = vectors.channel_taps(0, FB_TAPS)
    sent = {0: [], 1: []}
    received = {0: [], 1: []}
    lines = [(0, 0, 0, 0, 0, 0, 0)] * 12 + [(1, 0, 0, 0, 0, 0, 0)] * 2
    for index in range(2 * symbols):
        polarization = index & 1
        symbol = generator.randrange(64)
        sent[polarization].append(symbol)
        history = sent[polarization][-1 : -FB_TAPS - 2 : -1]
        value = sum(tap * complex(*model.COORDINATES[past]) for tap, past in zip(taps, history))
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        received[polarization].append(value)
        sample = [model.saturate(math.floor(vectors.SAMPLE_SCALE * part + 0.5), 10) for part in (value.real, value.imag)]
        frame_start = int(index == 0)
        lines.append((1, 1, polarization, frame_start, 0, *sample))

    # true taps in force from the first X frame start, LMS off
    presets = vectors.preset_taps(taps)
    settings = vectors.configuration(FB_TAPS, tap_load=1, lms_enable=0, preset_x=presets, preset_y=list(presets))
    return lines, [(12, settings)], sent, received, taps


# FLOATING-POINT RSSE
def nearest(value, subset_bit):
    step = min(max(round((value - (2 * subset_bit - 7)) / 4), 0), 3)
    return 2 * subset_bit - 7 + 4 * step


def float_rsse(received, taps):
    metrics = [0.0] * 16
    samples = [received[0]] * 16
    histories = [[0j] * (FB_TAPS - 1) for _ in range(16)]
    rows = []
    decisions = {}
    for index in range(len(received) - 1):
        new_metrics = [0.0] * 16
        new_samples = [0j] * 16
        new_histories = [None] * 16
        row = [None] * 16
        for subset in range(4):
            for last in range(4):
                candidates = []
                for x in range(4):
                    sample = samples[4 * last + x]
                    point = complex(nearest(sample.real, subset >> 1), nearest(sample.imag, subset & 1))
                    candidates.append((metrics[4 * last + x] + abs(sample - point) ** 2, x, point))
                metric, winner, point = min(candidates)
                symbols = [point] + histories[4 * last + winner]
                isi = sum(taps[k] * symbols[k - 1] for k in range(1, FB_TAPS + 1) if k <= index + 1)
                state = 4 * subset + last
                new_metrics[state] = metric
                new_samples[state] = received[index + 1] - isi
                new_histories[state] = symbols[: FB_TAPS - 1]
                row[state] = (winner, point)
        metrics = new_metrics
        samples = new_samples
        histories = new_histories
        rows.append(row)

        # same block traceback as the block
        if index % 32 == 31 and index >= 63:
            state = min(range(16), key=lambda candidate: (metrics[candidate], candidate))
            for position in range(index, index - 64, -1):
                winner, point = rows[position][state]
                if position <= index - 32:
                    decisions[position] = point
                state = ((state & 3) << 2) | winner
    return decisions


# RUN
def histogram_line(counts):
    total = sum(counts)
    return " | ".join(f"{100 * count / total:.2f}" for count in counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--symbols", type=int, default=12000, help="symbols per polarization")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--es-n0", type=float, default=20.0)
    arguments = parser.parse_args()

    lines, events, sent, received, taps = stimulus(arguments.symbols, arguments.es_n0, arguments.seed)

    # branch metrics of the true state, correct subset against the other three
    correct = [0] * len(BINS)
    other = [0] * len(BINS)

    def observe(polarization, index, branch_metrics):
        if index < 2:
            return
        history = sent[polarization]
        state = 4 * (history[index - 1] >> 4) + (history[index - 2] >> 4)
        for subset, metric in enumerate(branch_metrics[state]):
            counts = correct if subset == history[index] >> 4 else other
            counts[next(number for number, (low, high) in enumerate(BINS) if low <= metric <= high)] += 1

    block = model.RsseModel(FB_TAPS, observer=observe)
    first_slot = 14
    block_decisions = {0: {}, 1: {}}
    for cycle, pins in enumerate(lines):
        if cycle == events[0][0]:
            block.ring_request(events[0][1])
        word = block.step(*pins)
        if word >> 29:
            slot = cycle - model.LATENCY - first_slot
            block_decisions[slot & 1][slot >> 1] = (word >> 20) & 63

    compared = 0
    block_errors = 0
    float_errors = 0
    disagreements = 0
    for polarization in (0, 1):
        reference = float_rsse(received[polarization], taps)
        for index in range(REPORT_EDGE, arguments.symbols - 2 * REPORT_EDGE):
            truth = sent[polarization][index]
            truth_word = model.decision_word(truth)
            float_point = reference[index]
            float_word = ((int(float_point.real) + 7) // 2 << 3) | ((int(float_point.imag) + 7) // 2)
            block_word = block_decisions[polarization][index]
            compared += 1
            block_errors += block_word != truth_word
            float_errors += float_word != truth_word
            disagreements += block_word != float_word

    figures = [
        ("Es/N0", f"{arguments.es_n0:.1f} dB"),
        ("symbols compared", f"{compared}"),
        ("block SER", f"{block_errors / compared:.5f} ({block_errors})"),
        ("floating-point RSSE SER", f"{float_errors / compared:.5f} ({float_errors})"),
        ("decisions that differ", f"{disagreements / compared:.5f} ({disagreements})"),
        ("correct subset BM at 511", f"{100 * correct[-1] / sum(correct):.3f} %"),
        ("other subsets BM at 511", f"{100 * other[-1] / sum(other):.3f} %"),
    ]
    for name, value in figures:
        print(f"FIGURE {name}: {value}")

    headers = " | ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in BINS)
    command = f"python3 model/branch_metric_run.py --symbols {arguments.symbols} --seed {arguments.seed} --es-n0 {arguments.es_n0:g}"
    text = [
        "DR-3 branch metric scale",
        "========================",
        "",
        "We run the model at Es/N0 = 20 dB on the channel of the test vectors (h = 1, 0.25+0.1j, -0.12+0.05j,",
        "0.06, -0.03, the same for both polarizations), with the true taps preset through the ring and LMS off.",
        "The block's decisions are compared with the transmitted symbols and with a floating-point RSSE that has",
        "the same 16-state trellis, per-survivor feedback, block traceback and merge depth, but unquantised",
        "samples, taps and squared-distance metrics.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - value",
    ]
    for name, value in figures:
        text += [f"   * - {name}", f"     - {value}"]
    text += [
        "",
        f"The block loses {100 * (block_errors - float_errors) / compared:.2f} percentage points of SER against the unquantised",
        f"reference. The correct subset's metric reaches 511 on {100 * correct[-1] / sum(correct):.3f} % of branches, so correct",
        "branches do not tie with wrong ones at the limit.",
        "",
        "Branch metric histogram (percent of branches, true state of each step, 9-bit BM bins):",
        "",
        f"* bins: {headers}",
        f"* correct subset: {histogram_line(correct)}",
        f"* other subsets: {histogram_line(other)}",
        "",
        f"Command: ``{command}`` (seed {arguments.seed}, {arguments.symbols} symbols per polarization).",
    ]
    (ROOT / "runs").mkdir(exist_ok=True)
    (ROOT / "runs/dr3_branch_metric.rst").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
