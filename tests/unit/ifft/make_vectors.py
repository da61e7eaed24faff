#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from dlc_model import ifft  # noqa: E402


def sample(kind, rng):
    if kind == "full":
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    if kind == "edge":
        pick = (-32768, -32767, -1, 0, 1, 32767)
        return rng.choice(pick), rng.choice(pick)
    return rng.randint(-1500, 1500), rng.randint(-1500, 1500)


def word16(value):
    return value & 0xFFFF


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected output of the inverse FFT testbench.")
    parser.add_argument("--multipliers", type=int, required=True)
    parser.add_argument("--latency", type=int, required=True, help="pushes from in_first to out_first")
    parser.add_argument("--symbols", type=int, default=24)
    parser.add_argument("--inside", type=int, default=4, help="most symbols between in_first and out_first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Sizes cover every step between 128 and 2048 points in both directions.
    sizes = [11, 7, 11, 8, 10, 9, 9, 7, 7, 7, 7, 10, 11]
    while len(sizes) < args.symbols:
        sizes.append(rng.randint(7, 11))

    stimulus = []
    expected = []
    firsts = []
    for n in sizes[:args.symbols]:
        size = 1 << n
        scaling = rng.getrandbits(11)
        prefix = rng.randint(0, min(256, size - 1))
        control = (scaling << 13) | (prefix << 4) | n
        kind = rng.choice(("small", "small", "full", "edge"))

        gap = 0 if rng.random() < 0.4 else rng.randint(1, 400)
        start = len(stimulus) + gap
        while len([f for f in firsts if f + args.latency > start]) >= args.inside:
            start += 1
        stimulus += [0] * (start - len(stimulus))
        firsts.append(start)

        streams = [[sample(kind, rng) for _ in range(size)] for _ in range(2)]
        outputs = [ifft(stream, n, scaling, args.multipliers) for stream in streams]

        for index in range(size):
            for axc in range(2):
                first = int(index == 0 and axc == 0)
                i, q = streams[axc][index]
                stimulus.append((1 << 58) | (first << 57) | (axc << 56) | (control << 32)
                                | (word16(i) << 16) | word16(q))
                i, q = outputs[axc][index]
                expected.append((first << 46) | (axc << 45) | ((control & 0x1FFF) << 32)
                                | (word16(i) << 16) | word16(q))

    args.output.mkdir(parents=True, exist_ok=True)
    with open(args.output / "stimulus.hex", "w") as handle:
        handle.write(f"{len(stimulus):016x}\n")
        handle.writelines(f"{value:016x}\n" for value in stimulus)
    with open(args.output / "expected.hex", "w") as handle:
        handle.write(f"{len(expected):012x}\n")
        handle.writelines(f"{value:012x}\n" for value in expected)
    queued = max(len([f for f in firsts if start - args.latency < f <= start]) for start in firsts)
    print(f"{len(firsts)} symbols, {len(stimulus)} input pushes, {len(expected)} outputs, "
          f"up to {queued} control words queued")


if __name__ == "__main__":
    main()
