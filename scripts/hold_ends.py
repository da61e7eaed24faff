#!/usr/bin/env python3
import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser(description="ends that sign-off read under a hold slack, for the ECO")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("output")
    parser.add_argument("--below", type=float, default=8.5, help="hold slack in ps")
    parser.add_argument("--layout", required=True, help="the commit whose layout the run judged")
    parser.add_argument("--keep", help="an earlier list, whose ends stay on this one")
    arguments = parser.parse_args()

    # An end keeps its place once listed, since without its margin the ECO
    # would leave it as low as before.
    ends = {}
    if arguments.keep:
        for line in pathlib.Path(arguments.keep).read_text().splitlines():
            if line and not line.startswith("#"):
                pin, slack = line.split("\t")
                ends[pin] = float(slack)
    for mode in ("func", "shift"):
        table = pathlib.Path(arguments.timing) / mode / "FF" / "sta.tsv"
        if not table.exists():
            raise SystemExit(f"no sign-off timing table at {table}")
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            slack = float(fields[4]) * 1000.0
            if slack < arguments.below:
                ends[fields[5]] = min(slack, ends.get(fields[5], slack))

    lines = [
        f"# Ends that sign-off read under {arguments.below} ps of hold at FF on the layout of {arguments.layout}",
        "# or on earlier layouts, written by scripts/hold_ends.py from those runs' timing tables, with the",
        "# lowest slack read. The ECO gives their registers more margin (flow/eco.tcl).",
    ]
    lines += [f"{pin}\t{slack:.1f}" for pin, slack in sorted(ends.items(), key=lambda item: item[1])]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(ends)} ends under {arguments.below} ps")


if __name__ == "__main__":
    main()
