#!/usr/bin/env python3
import argparse
import collections
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_def(path):
    masters = {}
    nets = []
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                current.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(current)
                    current = []
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                    nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
    return masters, nets


def is_output(masters, inst, pin):
    if inst == "PIN":
        return False
    if masters.get(inst, "").startswith("fake"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser(description="hold cells of a layout by the end they serve")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    driven = {}
    driver_of = {}
    for pins in nets:
        outputs = [(inst, pin) for inst, pin in pins if is_output(masters, inst, pin)]
        loads = [(inst, pin) for inst, pin in pins if not is_output(masters, inst, pin)]
        source = outputs[0][0] if outputs else ("PIN" if any(inst == "PIN" for inst, _ in pins) else None)
        for inst, _ in outputs:
            driven[inst] = loads
        for inst, _ in loads:
            if inst != "PIN":
                driver_of.setdefault(inst, source)

    def passes(inst):
        return re.match(r"hold\d", inst) or masters.get(inst, "").startswith(("BUF", "HB"))

    def end_kind(inst, pin):
        master = masters.get(inst, "")
        if inst == "PIN":
            return "output port"
        if master.startswith("fake"):
            return "memory input"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith(("SDF", "DFF")):
            if pin == "SI":
                return "scan input"
            if "u_line/line" in inst:
                return "delay line"
            return "other register"
        return "logic"

    kinds = collections.Counter()
    units = collections.Counter()
    from_ports = collections.Counter()
    total = 0
    for inst in masters:
        if not re.match(r"hold\d+$", inst):
            continue
        total += 1
        sinks = []
        frontier = [inst]
        seen = set()
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for load, pin in driven.get(cell, []):
                if load != "PIN" and passes(load):
                    frontier.append(load)
                else:
                    sinks.append((load, pin))
        source = driver_of.get(inst)
        while source and source != "PIN" and passes(source):
            source = driver_of.get(source)
        kind = "+".join(sorted({end_kind(load, pin) for load, pin in sinks})) or "none"
        first = sinks[0][0] if sinks else "PIN"
        unit = "port" if first == "PIN" else (first.split("/")[0] if "/" in first else "top")
        kinds[kind] += 1
        units[(unit, kind)] += 1
        if source == "PIN":
            from_ports[kind] += 1

    print(f"hold cells {total}")
    print(f"{'end':<28} {'cells':>7} {'from a port':>12}")
    for kind, count in kinds.most_common():
        print(f"{kind:<28} {count:>7} {from_ports[kind]:>12}")
    print()
    print(f"{'unit':<12} {'end':<28} {'cells':>7}")
    for (unit, kind), count in sorted(units.items(), key=lambda item: (-item[1], item[0])):
        print(f"{unit:<12} {kind:<28} {count:>7}")


if __name__ == "__main__":
    main()
