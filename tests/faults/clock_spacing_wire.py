#!/usr/bin/env python3
"""Deliberate test bug: a wire of a net that the ECO routed again runs one M4 track from a clock-tree wire."""

import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/final/rime_acq.def"
ECO_NETS = sys.argv[2] if len(sys.argv) > 2 else "build/final/eco_route.txt"
OUT = sys.argv[3] if len(sys.argv) > 3 else DEF

listed = [line.split()[1] for line in open(ECO_NETS) if re.fullmatch(r"  net \S+\n", line)]
if not listed:
    raise SystemExit(f"{ECO_NETS}: no nets listed")

lines = open(DEF).read().split("\n")
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
end = lines.index("END NETS", start)

# statements of the nets section, as line ranges
statements = []
first = None
for number in range(start + 1, end):
    if lines[number].lstrip().startswith("- "):
        first = number
    if first is not None and lines[number].rstrip().endswith(";"):
        statements.append((first, number))
        first = None

# the longest M4 run of a net with a clock-tree rule, in its rule's width
segment = re.compile(r"(?:ROUTED|NEW) M4 \( (\d+) (\d+) \) \( (\d+) \* \)")
best = None
for first, last in statements:
    text = " ".join(lines[first:last + 1])
    if "NONDEFAULTRULE CTS_NDR_" not in text:
        continue
    for match in segment.finditer(text):
        x1, y, x2 = map(int, match.group(1, 2, 3))
        x1, x2 = min(x1, x2), max(x1, x2)
        if best is None or x2 - x1 > best[2] - best[1]:
            best = (text.split()[1], x1, x2, y)
if best is None or best[2] - best[1] < 2000:
    raise SystemExit(f"{DEF}: no M4 run of 2 um on a net with a clock-tree rule")
clock, x1, x2, y = best

# one M4 track (48 nm) north of its middle, 1 um long, on the first ECO net found
names = {name.replace("[", "\\[").replace("]", "\\]") for name in listed} | set(listed)
middle = (x1 + x2) // 2
for first, last in statements:
    words = lines[first].split()
    if words[1] not in names:
        continue
    routed = next((number for number in range(first, last + 1) if "+ ROUTED" in lines[number]), None)
    if routed is None:
        continue
    wire = f"      NEW M4 ( {middle - 500} {y + 48} ) ( {middle + 500} * )"
    if lines[routed].rstrip().endswith(";"):
        lines[routed] = lines[routed].rstrip()[:-1].rstrip()
        wire += " ;"
    lines.insert(routed + 1, wire)
    break
else:
    raise SystemExit(f"{DEF}: no routed net of {ECO_NETS}")

with open(OUT, "w") as stream:
    stream.write("\n".join(lines))
print(f"{OUT}: net {words[1]} has an M4 wire at y {y + 48}, x {middle - 500} to {middle + 500}, "
      f"one track from {clock}")
