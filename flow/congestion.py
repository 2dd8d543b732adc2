#!/usr/bin/env python3
"""Summarize router2's congestion heatmaps of one iteration: overused wires by
the hierarchy of the net that uses them, by band of rows and columns, and a
small PNG of the overuse per tile."""

import argparse
import csv
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from placement_png import write_png  # noqa: E402


def group_of(net, depth):
    name = re.sub(r"g_core\[\d\]\.core", "core", net)
    parts = [re.sub(r"\[\d+\]", "[]", part) for part in name.split(".")[:depth]]
    return re.sub(r"(_LUT4|_TRELLIS|_CCU2C|_DP16KD|_MULT18|\$).*", "", ".".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix", help="the --router2-heatmap prefix of the run")
    parser.add_argument("--iteration", type=int, help="default: the last one written")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a group")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--png", help="write the overuse per tile here")
    args = parser.parse_args()

    iteration = args.iteration
    if iteration is None:
        import glob
        found = [int(m.group(1)) for m in (re.search(r"_(\d+)\.csv$", path)
                 for path in glob.glob(args.prefix + "_congestion_by_net_*.csv")) if m]
        if not found:
            sys.exit("congestion: no heatmap under %s" % args.prefix)
        iteration = max(found)

    by_group, nets = Counter(), Counter()
    with open("%s_congestion_by_net_%d.csv" % (args.prefix, iteration)) as handle:
        for row in csv.reader(handle):
            if len(row) < 2:
                sys.exit("congestion: unreadable line %r" % row)
            group = group_of(",".join(row[:-1]), args.depth)
            by_group[group] += int(row[-1])
            nets[group] += 1
    total = sum(by_group.values())
    if total == 0:
        sys.exit("congestion: no overused wire in iteration %d" % iteration)

    with open("%s_congestion_by_coordinate_%d.csv" % (args.prefix, iteration)) as handle:
        grid = [[int(value) for value in row if value != ""] for row in csv.reader(handle)]
    columns, rows = len(grid), max(len(line) for line in grid)

    print("iteration %d: %d overused wire uses on %d nets" % (iteration, total, sum(nets.values())))
    print("%8s %6s %6s  %s" % ("uses", "share", "nets", "group"))
    for group, uses in by_group.most_common(args.top):
        print("%8d %5.1f%% %6d  %s" % (uses, 100.0 * uses / total, nets[group], group or "(top level)"))
    band = 10
    print("rows by %d: %s" % (band, " ".join(str(sum(grid[x][y] for x in range(columns) for y in range(start, min(start + band, len(grid[x])))))
                                            for start in range(0, rows, band))))
    print("columns by %d: %s" % (band, " ".join(str(sum(sum(grid[x]) for x in range(start, min(start + band, columns))))
                                               for start in range(0, columns, band))))

    if args.png:
        peak = max(max(line) for line in grid) or 1
        scale = 3
        image = []
        for y in range(rows):
            line = []
            for x in range(columns):
                value = grid[x][y] if y < len(grid[x]) else 0
                level = min(255, int(255 * value / (0.6 * peak)))
                line += [level, level, level] * scale
            image += [line] * scale
        write_png(args.png, columns * scale, rows * scale, image)


if __name__ == "__main__":
    main()
