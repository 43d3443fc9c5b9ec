import argparse
import re
import sys

LIMIT_PCT = 28.0
FLAVOURS = ("SL", "L", "R")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
BLOCK = "tsu_tile"


def count_cells(path):
    counts = dict.fromkeys(FLAVOURS, 0)
    blocks = 0
    unknown = set()
    declared = None
    seen = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            seen += 1
            master = line.split()[2]
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if master == BLOCK:
                blocks += 1
            elif master.startswith(PHYSICAL):
                continue
            elif flavour:
                counts[flavour.group(1)] += 1
            else:
                unknown.add(master)
    if declared is None or seen != declared:
        raise ValueError(f"{path}: {seen} components read, {declared} declared")
    if unknown:
        raise ValueError(f"{path}: cells of no threshold flavour: {' '.join(sorted(unknown))}")
    return counts, blocks


def verdict(name, counts, note=""):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    passed = total > 0 and share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} slvt {name:<5} {counts['SL']:7d} of {total:7d} cells SLVT, {share:5.1f}% "
          f"(limit {LIMIT_PCT:g}%); LVT {counts['L']}, RVT {counts['R']}{note}")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("tile_def")
parser.add_argument("top_def")
arguments = parser.parse_args()

try:
    tile, _ = count_cells(arguments.tile_def)
    top, tiles = count_cells(arguments.top_def)
except (OSError, ValueError) as error:
    print(f"FAIL slvt {error}")
    sys.exit(1)

# the block holds every tile instance that the top's DEF places
block = {flavour: tiles * tile[flavour] + top[flavour] for flavour in FLAVOURS}
results = [verdict("tile", tile), verdict("top", top)]
if tiles == 0:
    print(f"FAIL slvt block: the top's DEF places no {BLOCK}")
    results.append(False)
else:
    results.append(verdict("block", block, f"; {tiles} x tile + top"))
sys.exit(0 if all(results) else 1)
