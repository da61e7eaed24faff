#!/usr/bin/env python3
# Deliberate test bug: every buffer and inverter of a DEF is swapped to SLVT,
# as a repair pass that was not barred from SLVT would leave them.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
components, count = re.subn(r"^(    - \S+ (?:BUF|INV)\w+_ASAP7_75t_)[LR] ", r"\1SL ", text[start:end], flags=re.M)
open(target, "w").write(text[:start] + components + text[end:])
print(f"{count} buffers and inverters swapped to SLVT")
