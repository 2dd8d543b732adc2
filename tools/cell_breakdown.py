#!/usr/bin/env python3
"""Logic cells per module from a yosys 'stat' of a hierarchical netlist."""

import argparse
import re
import sys

# nextpnr packs a carry cell into two LUT positions and a 16 x 4 LUT RAM into
# four for its storage and two for its write port
CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "MULT18X18D", "DP16KD"]


def parse(text):
    modules = {}
    parts = re.split(r"^=== (\S+) ===$", text, flags=re.M)
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design":
            continue
        counts = {}
        for match in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", body, re.M):
            counts[match.group(2)] = int(match.group(1))
        modules[name] = counts
    hierarchy = re.search(r"^=== design hierarchy ===$", text, re.M)
    if not modules or hierarchy is None:
        raise ValueError("no per-module statistics or no design hierarchy section")
    return modules


def cells(counts):
    return sum(weight * counts.get(kind, 0) for kind, weight in CELLS.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        modules = parse(open(args.stat).read())
    except (OSError, ValueError) as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1

    # The top's figures include its submodules, so its own part is the difference
    top = next((name for name in modules if name == args.top), None)
    if top is None:
        print(f"cell_breakdown: FAIL, no module {args.top} in {args.stat}")
        return 1
    own = {kind: modules[top].get(kind, 0) for kind in set().union(*modules.values())}
    for name, counts in modules.items():
        if name != top:
            for kind, value in counts.items():
                own[kind] = own.get(kind, 0) - value
    if any(own.get(kind, 0) < 0 for kind in CELLS):
        print("cell_breakdown: FAIL, submodules add up to more than the top")
        return 1

    print(f"{'module':60s} " + " ".join(f"{c:>10s}" for c in COLUMNS) + f" {'cells':>8s}")
    rows = [(name, counts) for name, counts in modules.items() if name != top]
    rows.append((f"{top} (own logic)", own))
    for name, counts in rows:
        print(f"{name[:60]:60s} " + " ".join(f"{counts.get(c, 0):10d}" for c in COLUMNS) + f" {cells(counts):8d}")
    print(f"{top + ' (whole)':60s} " + " ".join(f"{modules[top].get(c, 0):10d}" for c in COLUMNS)
          + f" {cells(modules[top]):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
