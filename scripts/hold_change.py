#!/usr/bin/env python3
import argparse
import pathlib
import re


def lowest_ends(timing, count):
    ends = {}
    for mode in ("func", "shift"):
        table = pathlib.Path(timing) / mode / "FF" / "sta.tsv"
        if not table.exists():
            raise SystemExit(f"no sign-off timing table at {table}")
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            pin = fields[5]
            slack = float(fields[4]) * 1000.0
            ends[pin] = min(slack, ends.get(pin, slack))
    if not ends:
        raise SystemExit(f"no hold slack in the FF tables under {timing}")

    # A port has no pin that a spare could be put ahead of.
    chosen = [(pin, slack) for pin, slack in sorted(ends.items(), key=lambda item: item[1]) if "/" in pin]
    return chosen[:count]


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def end_nets(netlist, pins):
    wanted = {}
    for pin in pins:
        instance, terminal = pin.rsplit("/", 1)
        wanted.setdefault(instance, {})[terminal] = None

    text = pathlib.Path(netlist).read_text()
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        instance = plain(match.group(2))
        if instance not in wanted:
            continue
        for terminal, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            if terminal in wanted[instance]:
                wanted[instance][terminal] = plain(net)

    nets = {}
    for pin in pins:
        instance, terminal = pin.rsplit("/", 1)
        net = wanted[instance][terminal]
        if net is None:
            raise SystemExit(f"{pin} is on no net in {netlist}")
        nets[pin] = net
    return nets


def main():
    parser = argparse.ArgumentParser(description="a spare delay cell or buffer ahead of each of the ends with the least hold")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("netlist", help="the netlist of the layout that the run judged")
    parser.add_argument("output")
    parser.add_argument("--layout", required=True, help="the layout that the run judged, as the first line names it")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    ends = lowest_ends(arguments.timing, arguments.count)
    if len(ends) < arguments.count:
        raise SystemExit(f"only {len(ends)} ends with hold slack at instance pins")
    nets = end_nets(arguments.netlist, [pin for pin, _ in ends])

    lines = [
        f"# Written by scripts/hold_change.py from sign-off's FF hold slack (func and shift) on {arguments.layout}.",
        f"# A spare delay cell goes ahead of each of the {arguments.count} ends with the least hold slack, or a",
        "# spare buffer where no delay cell is left within reach.",
    ]
    for number, (pin, slack) in enumerate(ends):
        cell = f"d{number}"
        lines += [
            "",
            f"# {pin} {slack:.1f} ps",
            f"cell {cell} delay buf",
            f"net  n_{cell}",
            f"disconnect {pin}",
            f"connect    {cell}/A {nets[pin]}",
            f"connect    {cell}/Y n_{cell}",
            f"connect    {pin} n_{cell}",
        ]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(ends)} ends, least hold {ends[0][1]:.1f} ps, most {ends[-1][1]:.1f} ps")


if __name__ == "__main__":
    main()
