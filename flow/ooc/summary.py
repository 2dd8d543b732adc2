#!/usr/bin/env python3
"""Table of out-of-context results from the nextpnr logs under one folder.

The committed seed (1) must reach the bar (125 MHz unless given as the second
argument), and so must at least one other seed where others were run. A
missing log or report counts as a miss, so a stale or broken run fails."""
import pathlib
import re
import sys

root = pathlib.Path(sys.argv[1])
bar = float(sys.argv[2]) if len(sys.argv) > 2 else 125.0
rows = []
failed = False
for unit in sorted(p for p in root.iterdir() if p.is_dir()):
    logs = sorted(unit.glob("seed*.log"))
    if not logs:
        print(f"{unit.name}: no placement log", file=sys.stderr)
        failed = True
        continue
    fmax = {}
    usage = {}
    for log in logs:
        text = log.read_text()
        found = re.findall(r"Max frequency for clock\s+'clk': ([0-9.]+) MHz", text)
        if not found:
            print(f"{log}: no frequency report", file=sys.stderr)
            failed = True
            continue
        fmax[log.stem[4:]] = float(found[-1])
        if float(found[-1]) < bar:
            print(f"{log}: {found[-1]} MHz is below {bar:g} MHz", file=sys.stderr)
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D"):
            match = re.search(rf"{cell}:\s+(\d+)/", text)
            usage[cell] = int(match.group(1)) if match else 0
    if not fmax:
        continue
    if fmax.get("1", 0.0) < bar:
        print(f"{unit.name}: the committed seed 1 misses {bar:g} MHz", file=sys.stderr)
        failed = True
    others = [value for seed, value in fmax.items() if seed != "1"]
    if others and max(others) < bar:
        print(f"{unit.name}: no other seed reaches {bar:g} MHz", file=sys.stderr)
        failed = True
    seeds = " ".join(f"{seed}:{value:.1f}" for seed, value in sorted(fmax.items()))
    rows.append((unit.name, min(fmax.values()), max(fmax.values()), seeds,
                 usage["TRELLIS_COMB"], usage["TRELLIS_FF"], usage["MULT18X18D"]))

if not rows:
    print(f"{root}: no results", file=sys.stderr)
    failed = True

print("| Unit | Fmax min (MHz) | Fmax max (MHz) | Per seed | LUT4 | FF | MULT18X18D |")
print("|---|---|---|---|---|---|---|")
for row in rows:
    print("| {} | {:.1f} | {:.1f} | {} | {} | {} | {} |".format(*row))
sys.exit(1 if failed else 0)
