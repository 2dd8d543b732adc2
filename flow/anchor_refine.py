#!/usr/bin/env python3
"""Pick block RAM and multiplier sites from a first placement.

Each hard block is moved to the site that is nearest the cells it is wired to
in the placement written by flow/dump_placement.py: its cost at a site is the
distance from the site to the bounding box of every net it drives or reads,
less the block itself. The blocks of each core keep to that core's band
(flow/anchors.py), the others take the sites left over, and each group is
solved as one assignment problem so that no two blocks want the same site.
"""
import argparse
import json
import re
import sys

import numpy as np

BANDS = {0: (0, 41), 1: (42, 83), 2: (84, 126)}
KINDS = ("DP16KD", "MULT18X18D")
# Resets, strobes and the register bus reach everywhere and say nothing
# about where a block belongs
MAX_FANOUT = 64


def assign(cost):
    """Minimum-cost assignment of every row to a distinct column (rows <= columns)."""
    rows, cols = cost.shape
    row_price = np.zeros(rows + 1)
    col_price = np.zeros(cols + 1)
    owner = np.zeros(cols + 1, dtype=int)
    back = np.zeros(cols + 1, dtype=int)
    for row in range(1, rows + 1):
        owner[0] = row
        col = 0
        slack = np.full(cols + 1, np.inf)
        done = np.zeros(cols + 1, dtype=bool)
        while True:
            done[col] = True
            current = owner[col]
            reduced = cost[current - 1] - row_price[current] - col_price[1:]
            open_cols = ~done[1:]
            better = open_cols & (reduced < slack[1:])
            slack[1:][better] = reduced[better]
            back[1:][better] = col
            candidates = np.where(open_cols, slack[1:], np.inf)
            nearest = int(np.argmin(candidates)) + 1
            delta = candidates[nearest - 1]
            visited = np.where(done)[0]
            row_price[owner[visited]] += delta
            col_price[visited] -= delta
            slack[1:][open_cols] -= delta
            col = nearest
            if owner[col] == 0:
                break
        while col:
            previous = back[col]
            owner[col] = owner[previous]
            col = previous
    result = [-1] * rows
    for col in range(1, cols + 1):
        if owner[col]:
            result[owner[col] - 1] = col - 1
    return result


def core_of(name):
    match = re.match(r"g_core\[(\d)\]\.", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placement", help="JSON written by flow/dump_placement.py")
    parser.add_argument("sites", help="output: cell name to BEL name, read by flow/anchors.py")
    args = parser.parse_args()

    placed = json.load(open(args.placement))
    cells, hard, sites = placed["cells"], placed["hard"], placed["sites"]
    if not hard or not sites:
        sys.exit("anchor_refine: no block RAMs or multipliers in %s" % args.placement)

    # Bounding box of each net of each hard block, the block left out
    boxes = {name: [] for name in hard}
    for members in placed["nets"].values():
        if len(members) - 1 > MAX_FANOUT:
            continue
        for block in set(member for member in members if member in hard):
            others = [cells[member] for member in members if member != block and member in cells]
            if others:
                xs = [x for x, _ in others]
                ys = [y for _, y in others]
                boxes[block].append((min(xs), max(xs), min(ys), max(ys)))

    def cost(block, x, y):
        return sum(max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) for x0, x1, y0, y1 in boxes[block])

    chosen = {}
    taken = set()
    total_before = total_after = 0
    for kind in KINDS:
        for core in (0, 1, 2, None):
            group = sorted(name for name, cell_kind in hard.items() if cell_kind == kind and core_of(name) == core)
            if not group:
                continue
            if core is None:
                free = [site for site in sites if site[1] == kind and site[0] not in taken]
            else:
                first, last = BANDS[core]
                free = [site for site in sites if site[1] == kind and first <= site[2] <= last]
            if len(free) < len(group):
                sys.exit("anchor_refine: %d %s for %d sites (core %s)" % (len(group), kind, len(free), core))
            matrix = np.array([[cost(name, site[2], site[3]) for site in free] for name in group], dtype=float)
            for index, column in enumerate(assign(matrix)):
                chosen[group[index]] = free[column][0]
                taken.add(free[column][0])
                total_before += cost(group[index], *cells[group[index]])
                total_after += matrix[index, column]

    json.dump(chosen, open(args.sites, "w"), indent=0, sort_keys=True)
    print("anchor_refine: %d blocks, distance to their nets %d before and %d after"
          % (len(chosen), total_before, total_after))


if __name__ == "__main__":
    main()
