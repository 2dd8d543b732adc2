#!/usr/bin/env python3
"""Copy an image in which no row or g-term uses one history term, with the compiler's microprogram for it."""

import argparse
import json
import sys

from kinglet import static_schedule, ucode

ROW = 0x2000
GTERM = 0x1200
HIST = 3


def uses(control, operands, history):
    count = (control >> 2 & 7) + 1
    reads = any((operands >> (8 * t) & 0xFF) == history for t in range(count))
    return control & 3 != 0 and (reads or (control & 3 == HIST and control >> 11 & 31 == history))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("lane", type=int, nargs="?", help="the last lane with a HIST row if left out")
    parser.add_argument("history", type=int, nargs="?", help="that row's history term if left out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.image) as handle:
        image = json.load(handle)
    registers = dict((offset, data) for offset, data in image["writes"])
    if args.lane is None or args.history is None:
        hist = [(base - ROW) // 0x200 for base in range(ROW, ROW + 0x800, 0x10) if registers.get(base, 0) & 3 == HIST]
        if not hist:
            print(f"error: {args.image} has no HIST row", file=sys.stderr)
            return 1
        args.lane = max(hist)
        first = next(base for base in range(ROW + 0x200 * args.lane, ROW + 0x200 * (args.lane + 1), 0x10)
                     if registers.get(base, 0) & 3 == HIST)
        args.history = registers[first] >> 11 & 7

    # Rows and g-terms that read or write the term are cleared in place
    cleared = set()
    for q in range(32):
        base = ROW + 0x200 * args.lane + 0x10 * q
        operands = registers.get(base + 4, 0) | registers.get(base + 8, 0) << 32
        if uses(registers.get(base, 0), operands, args.history):
            cleared |= {base, base + 4, base + 8}
    rows = len(cleared) // 3
    for i in range(16):
        data = registers.get(GTERM + 4 * i, 0)
        if data & 1 and (data >> 1 & 3) == args.lane and (data >> 9 & 15) == args.history:
            cleared.add(GTERM + 4 * i)
    if rows == 0:
        print(f"error: no row of lane {args.lane} uses history term {args.history}", file=sys.stderr)
        return 1

    writes = [[offset, 0 if offset in cleared else data] for offset, data in image["writes"]
              if not (ucode.UCODE_BASE <= offset < ucode.UCODE_BASE + 0x2000 or offset == ucode.UCODE_HEADER)]
    try:
        program = ucode.build(static_schedule.image_from_writes(writes, image.get("meta", {}).get("name", "image")))
    except (static_schedule.ScheduleError, ucode.UcodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    control = len(writes)
    while control > 0 and writes[control - 1][0] == 0:
        control -= 1
    image["writes"] = writes[:control] + program.register_writes() + writes[control:]
    image.setdefault("meta", {})["without"] = {"lane": args.lane, "history": args.history, "rows": rows,
                                              "gterms": len(cleared) - 3 * rows}
    image["meta"]["ucode"] = program.summary()
    with open(args.output, "w") as handle:
        json.dump(image, handle)
    print(f"{args.output}: {rows} rows and {len(cleared) - 3 * rows} g-terms of lane {args.lane} "
          f"history term {args.history} left out, microprogram {program.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
