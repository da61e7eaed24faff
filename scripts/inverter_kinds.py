#!/usr/bin/env python3
import argparse
import collections
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    outputs = set()
    for names in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in names.split(","))
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells.append((master, name, pins))
    return cells, outputs


def main():
    parser = argparse.ArgumentParser(description="inverters of a netlist by what drives and reads them")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells, outputs = read_netlist(arguments.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, _, pins) in enumerate(cells):
        macro = master.startswith("fake")
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or (macro and pin.startswith("rd_out")):
                    driver[net] = index
                else:
                    loads[net].append((index, pin))

    def is_flop(master):
        return master.startswith(("DFF", "SDF"))

    kinds = collections.Counter()
    for master, name, pins in cells:
        if not master.startswith("INV"):
            continue
        source_index = driver.get(pins["A"][0])
        source = "flop" if source_index is not None and is_flop(cells[source_index][0]) else "logic"
        readers = set()
        for load, pin in loads.get(pins["Y"][0], []):
            load_master = cells[load][0]
            if load_master.startswith("fake"):
                readers.add("memory")
            elif is_flop(load_master):
                readers.add("flop" if pin in ("D", "SI") else "flop " + pin)
            else:
                readers.add("logic")
        if pins["Y"][0].split("[")[0] in outputs or pins["Y"][0] in outputs:
            readers.add("port")
        kinds[(source, "+".join(sorted(readers)) or "none")] += 1

    print(f"{'from':<6} {'to':<24} {'inverters':>9}")
    for (source, reader), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{source:<6} {reader:<24} {count:>9}")
    print(f"{'all':<31} {sum(kinds.values()):>9}")


if __name__ == "__main__":
    main()
