#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with its flip-flops named as the registers of a reference.")
parser.add_argument("--reference", required=True, help="flat reference of word-level cells")
parser.add_argument("--pairs", required=True, help="table of register bit, reference name and netlist name")
parser.add_argument("--cut-reference", required=True, help="reference without the register bits that have no partner")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

identifier = r"(?:\\\S+|[A-Za-z_]\w*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# REFERENCE WIRES
with open(args.reference) as source:
    reference = source.read()

ranges = {}
declaration = re.compile(rf"^\s*(?:wire|input|output|inout)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?({identifier})\s*;", re.MULTILINE)
for high, low, name in declaration.findall(reference):
    ranges[plain(name)] = (int(high), int(low)) if high else None


def bits(signal):
    """Bit names of a connection, least significant first."""
    signal = signal.strip()
    items = [item.strip() for item in signal[1:-1].split(",")] if signal.startswith("{") else [signal]
    result = []
    for item in items:
        match = re.fullmatch(rf"({identifier})\s*(?:\[(\d+)(?::(\d+))?\])?", item)
        if not match:
            sys.exit(f"register output {item} is not a wire")
        name, high, low = plain(match.group(1)), match.group(2), match.group(3)
        if name not in ranges:
            sys.exit(f"register output {name} is not declared")
        declared = ranges[name]
        if high is None:
            high, low = declared if declared else (None, None)
        elif low is None:
            low = high
        if high is None:
            result.insert(0, (name, None))
            continue
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        for index in range(high, low + step, step):
            result.insert(0, (name, index))
    return result


def label(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def expression(bit):
    name, index = bit
    return f"\\{name} " if index is None else f"\\{name} [{index}]"


# REFERENCE REGISTERS
# The checker names a bit of a word register as the cell and the bit index.
register = re.compile(rf"^[ \t]*\\\$\w*dff\w*\s+#\((.*?)\)\s+({identifier})\s*\((.*?)\);\n", re.MULTILINE | re.DOTALL)
registers = []
for match in register.finditer(reference):
    parameters, cell, body = match.groups()
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
    names = bits(re.search(r"\.Q\(([^()]*)\)", body).group(1))
    if len(names) != width:
        sys.exit(f"{plain(cell)}: {len(names)} output bits for width {width}")
    registers.append((match, plain(cell), names))

# NETLIST
# Synthesis joins levels with / and adds the kind of flop after $, where the
# reference joins every level with a dot.
with open(args.netlist) as source:
    text = source.read()

# A flop at the top of a unit has a plain name, such as strobe$_DFF_P_.
instance = re.compile(r"^(\s*\w+\s+)(\\\S+|[A-Za-z_]\w*\$[\w$]*)(\s*\()", re.MULTILINE)


def register_bit(name):
    return name[:name.rindex("$")].replace("/", ".") if "$" in name else None


present = {register_bit(plain(match.group(2))) for match in instance.finditer(text)}

# CUT REFERENCE
# Synthesis removes register bits that nothing needed reads. A word register
# with such a bit is split into one-bit registers, and the bits without
# partner are dropped and read as x, which golden_x: free lets take every
# value, so a netlist that needed the bit cannot pass. No register of the
# reference is then left without a partner.
reference_name = {}
cut = 0
assigns = []
pieces = []
last = 0
for match, cell, names in registers:
    if all(label(bit) in present for bit in names):
        for index, bit in enumerate(names):
            reference_name[label(bit)] = f"{cell}[{index}]"
        continue
    body = match.group(3)
    clock = re.search(r"\.CLK\(([^()]*)\)", body).group(1)
    # A register with a constant input, such as a hold flag that can never
    # be set, is read only when one of its bits has a partner.
    kept = any(label(bit) in present for bit in names)
    data = bits(re.search(r"\.D\(([^()]*)\)", body).group(1)) if kept else []
    polarity = re.search(r"\.CLK_POLARITY\(([^()]*)\)", match.group(1)).group(1)
    split = []
    for index, bit in enumerate(names):
        if label(bit) not in present:
            assigns.append(f"  assign {expression(bit)} = 1'bx;")
            cut += 1
            continue
        reference_name[label(bit)] = f"{cell}_bit{index}[0]"
        split.append(f"  \\$dff  #(\n    .CLK_POLARITY({polarity}),\n    .WIDTH(32'd1)\n  ) \\{cell}_bit{index}  (\n"
                     f"    .CLK({clock}),\n    .D({expression(data[index])}),\n    .Q({expression(bit)})\n  );\n")
    pieces.append(reference[last:match.start()] + "".join(split))
    last = match.end()
pieces.append(reference[last:])
reference = "".join(pieces)

end = reference.rindex("endmodule")
reference = reference[:end] + "".join(line + "\n" for line in assigns) + reference[end:]
with open(args.cut_reference, "w") as target:
    target.write(reference)

# RENAMING
pairs = []
unpaired = []


def rename(match):
    name = plain(match.group(2))
    bit = register_bit(name)
    if bit is None:
        return f"{match.group(1)}\\{name.replace('/', '.')} {match.group(3)}"
    if bit not in reference_name:
        unpaired.append(name)
        return match.group(0)
    pairs.append((bit, reference_name[bit], name))
    return f"{match.group(1)}\\{reference_name[bit]} {match.group(3)}"


text = instance.sub(rename, text)

with open(args.output, "w") as target:
    target.write(text)
with open(args.pairs, "w") as table:
    table.write("# register\treference\tnetlist\n")
    for row in sorted(pairs):
        table.write("\t".join(row) + "\n")
print(f"{len(pairs)} flip-flops named as reference registers, {len(unpaired)} left as they were"
      + (f" (first: {', '.join(unpaired[:4])})" if unpaired else "")
      + f", {cut} reference bits without partner read as x")
