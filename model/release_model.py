"""Cycle model of the datapath enable, egress FIFO, replay hold and release.

Gives cycles per output sample and the read's margin to the grid reopening
for a range of RELEASE values: python3 model/release_model.py 15000 28000
"""
import argparse
import collections


def run(release, pipeline=4140, fifo_mark=4, period=39456, size=2048, prefix=144,
        symbols=6, framer_period=9, whole_replay=False):
    pipe = collections.deque([None] * pipeline)
    fifo = collections.deque()
    strobes = [1000 + period * index for index in range(symbols + 1)]
    closes = {cycle: index for index, cycle in enumerate(strobes[1:])}
    ready = []
    reading = None
    read_index = 0
    drain = 0
    almost_full = replay_hold = run_flag = False
    release_at = {}
    read_end = {}
    out_times = []
    out_symbol = 0
    replaying = 0
    last_written = -1
    cycle = 0
    while cycle < strobes[-1] + 2 * period:
        if cycle in closes:
            ready.append(closes[cycle])
            release_at[closes[cycle]] = cycle + release
        enable = run_flag and not almost_full and not replay_hold

        # output side, on its own enable
        if cycle % framer_period == 0:
            if replaying:
                replaying -= 1
                out_times.append(cycle)
                if replaying == 0:
                    out_symbol += 1
            elif fifo:
                symbol, index = fifo[0]
                if index > 0 or cycle >= release_at.get(symbol, float("inf")):
                    fifo.popleft()
                    out_times.append(cycle)
                    if index == 2 * size - 1:
                        replaying = 2 * prefix

        # one push through the datapath
        if enable:
            if reading is None and ready:
                reading = ready.pop(0)
                read_index = 0
            if reading is not None:
                entering = (reading, read_index)
                read_index += 1
                if read_index == 2 * size:
                    read_end[reading] = cycle
                    reading = None
                    drain = 4608
            else:
                entering = None
                drain -= 1
            pipe.append(entering)
            leaving = pipe.popleft()
            if leaving is not None:
                fifo.append(leaving)
                if leaving[1] == 2 * size - 1:
                    last_written = leaving[0]

        # registered flags
        almost_full = len(fifo) >= fifo_mark
        head = pipe[0]
        if whole_replay:
            # the first rule: hold from a symbol's last write until its replay ends
            replay_hold = out_symbol <= last_written
        else:
            replay_hold = head is not None and head[1] == 0 and out_symbol < head[0]
        run_flag = reading is not None or bool(ready) or drain > 0
        cycle += 1

    per_sample = (out_times[-1] - out_times[0]) / (len(out_times) - 1)
    margin = min(strobes[symbol + 2] - end for symbol, end in read_end.items()
                 if symbol + 2 < len(strobes))
    return per_sample, margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=int, nargs="+")
    parser.add_argument("--pipeline", type=int, default=4140)
    parser.add_argument("--whole-replay", action="store_true")
    arguments = parser.parse_args()
    print("release  cycles/sample  read margin")
    for release in arguments.release:
        per_sample, margin = run(release, pipeline=arguments.pipeline,
                                 whole_replay=arguments.whole_replay)
        print(f"{release:7d}  {per_sample:13.4f}  {margin:11d}")


if __name__ == "__main__":
    main()
