#!/usr/bin/env python3
# Deliberate test bug: one scan flop of a netlist is left out of its chain.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flops = []
for match in re.finditer(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
    pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    flops.append((match, pins))
# The spare flops have an open output and sit in no chain.
driver = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

# The first flop that feeds the next one's scan input directly drops out,
# and the next one takes its scan input instead.
follower, follower_pins = next((match, pins) for match, pins in flops if pins["SI"] in driver)
skipped, skipped_pins = driver[follower_pins["SI"]]
body = follower.group(0).replace(f".SI({follower_pins['SI']})", f".SI({skipped_pins['SI']})")
text = text[:follower.start()] + body + text[follower.end():]
open(target, "w").write(text)
print(f"{skipped.group(2)} left out of its chain, {follower.group(2)} now shifts from {skipped_pins['SI']}")
