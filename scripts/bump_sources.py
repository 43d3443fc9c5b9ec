#!/usr/bin/env python3
# usage: bump_sources.py TOP.def > signoff/tsu_top.bumps.toml

import re
import sys

# bumps of the integration notes: VDD at (25 + 50i, 25 + 50j) um, VSS 25 um east of each, all inside the die;
# a bump feeds every M9 strap of its rail under it, at points 2 um apart
BUMP = 16.0
PITCH = 50.0
STEP = 2.0

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

straps = {"VDD": [], "VSS": []}
net = None
for line in special.splitlines():
    start = re.match(r"\s+- (\S+)", line)
    if start:
        net = start.group(1)
    wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
    if wire and net in straps:
        width, x, y0, x_end, y1 = wire.groups()
        if x_end not in ("*", x):
            sys.exit(f"bump_sources: M9 strap of {net} not vertical: {line.strip()}")
        straps[net].append((float(x) / units, float(width) / units, float(y0) / units, float(y1) / units))
for name, found in straps.items():
    if not found:
        sys.exit(f"bump_sources: no M9 strap of {name} in {sys.argv[1]}")

print(f"# written by scripts/bump_sources.py from the top's DEF: feed points of the assumed bumps,")
print(f"# {BUMP:g} um every {PITCH:g} um for each rail, VSS {PITCH / 2:g} um east of VDD")
print("[power]")
for name, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
    points = []
    x = PITCH / 2 + offset
    while x + BUMP / 2 <= die[2]:
        y = PITCH / 2
        while y + BUMP / 2 <= die[3]:
            for centre, width, low, high in straps[name]:
                if abs(centre - x) <= BUMP / 2 - width / 2:
                    point = y - BUMP / 2 + STEP / 2
                    while point < y + BUMP / 2:
                        if low <= point <= high:
                            points.append(f'["M9", {centre:.3f}, {point:.3f}]')
                        point += STEP
            y += PITCH
        x += PITCH
    if not points:
        sys.exit(f"bump_sources: no strap of {name} under any bump")
    print(f"sources.{name} = [")
    for index in range(0, len(points), 5):
        print("  " + ", ".join(points[index:index + 5]) + ",")
    print("]")
