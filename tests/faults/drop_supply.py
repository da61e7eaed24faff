#!/usr/bin/env python3
# Deliberate test bug: one instance of a DEF is left off a supply net.
import re
import sys

source, target, instance, net = sys.argv[1:5]
text = open(source).read()

# The writer gives a net that reaches every instance as ( * NET ), so the
# instances are listed one by one without the chosen one.
start = text.index("\nCOMPONENTS ")
names = re.findall(r"^    - (\S+) ", text[start:text.index("\nEND COMPONENTS")], re.M)
kept = [name for name in names if re.sub(r"\\(.)", r"\1", name) != instance]
if len(kept) == len(names):
    sys.exit(f"no instance {instance}")
wildcard = f"( * {net} )"
if wildcard not in text:
    sys.exit(f"{net} does not reach every instance by {wildcard}")
text = text.replace(wildcard, "\n      ".join(f"( {name} {net} )" for name in kept), 1)
open(target, "w").write(text)
print(f"{instance} left off {net}, {len(kept)} instances listed")
