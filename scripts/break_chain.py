#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop taken out of its chain.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--skip", type=int, default=1000,
                        help="take out the flop ahead of the Nth scan flop in file order")
    options = parser.parse_args()

    text = open(options.netlist).read()
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
        driver[pins["QN"].strip()] = (match, pins)

    # The chosen flop's scan input moves from its neighbour's output to the
    # neighbour's own scan input, so the neighbour drops out of the chain.
    chained = [(match, pins) for match, pins in flops if pins["SI"].strip() in driver]
    if len(chained) <= options.skip:
        sys.exit(f"only {len(chained)} flops take their scan input from another flop")
    match, pins = chained[options.skip]
    neighbour, neighbour_pins = driver[pins["SI"].strip()]
    old = f".SI({pins['SI']})"
    new = f".SI({neighbour_pins['SI']})"
    body = match.group(0).replace(old, new)
    text = text[:match.start()] + body + text[match.end():]
    open(options.copy, "w").write(text)
    print(f"{match.group(2)}: SI moved from {pins['SI'].strip()} to {neighbour_pins['SI'].strip()}, "
          f"{neighbour.group(2)} left out of its chain")


if __name__ == "__main__":
    main()
