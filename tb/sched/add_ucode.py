#!/usr/bin/env python3
"""Copy an image with the compiler's microprogram added ahead of its CTRL writes, if it has none."""

import argparse
import json
import sys

from kinglet import static_schedule, ucode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.image) as handle:
        image = json.load(handle)
    writes = image["writes"]
    if not any(offset == ucode.UCODE_HEADER for offset, _ in writes):
        try:
            program = ucode.build(static_schedule.read_image(args.image))
            added = program.register_writes()
        except (static_schedule.ScheduleError, ucode.UcodeError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        control = [i for i, (offset, _) in enumerate(writes) if offset == 0]
        at = control[0] if control and all(offset == 0 for offset, _ in writes[control[0]:]) else len(writes)
        writes = writes[:at] + added + writes[at:]
        image.setdefault("meta", {})["ucode"] = program.summary()
        print(f"{args.image}: microprogram added ahead of the CTRL writes ({len(added)} writes)")
    else:
        print(f"{args.image}: microprogram written by the compiler")
    image["writes"] = writes
    with open(args.output, "w") as handle:
        json.dump(image, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
