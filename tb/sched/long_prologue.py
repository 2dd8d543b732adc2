#!/usr/bin/env python3
"""Copy an image whose prologue starts with idle words, so that it has the given length."""

import argparse
import json
import sys

from kinglet import ucode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("length", type=int)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.image) as handle:
        image = json.load(handle)
    registers = dict((offset, data) for offset, data in image["writes"])
    if ucode.UCODE_HEADER not in registers:
        print(f"error: {args.image} has no microprogram", file=sys.stderr)
        return 1
    header = registers[ucode.UCODE_HEADER]
    step_length, prologue_length = header >> 16 & 0x7F, header >> 24 & 0x3F
    if not prologue_length <= args.length <= ucode.PROLOGUE_WORDS:
        print(f"error: a prologue of {prologue_length} words cannot grow to {args.length}", file=sys.stderr)
        return 1

    def word(w):
        return sum(registers.get(ucode.UCODE_BASE + 0x40 * w + 4 * i, 0) << (32 * i) for i in range(ucode.REGISTERS))

    step = [word(w) for w in range(step_length)]
    prologue = [word(ucode.PROLOGUE_BASE + t) for t in range(prologue_length)]
    padded = [0] * (args.length - prologue_length) + prologue

    # The idle words change no store, so the bank rules hold as before
    try:
        ucode.check_banks(step, padded, args.image)
    except ucode.UcodeError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    new_header = (header & ~(0x3F << 24)) | (args.length << 24)
    changed = {ucode.UCODE_HEADER: new_header}
    for t, value in enumerate(padded):
        for i in range(ucode.REGISTERS):
            changed[ucode.UCODE_BASE + 0x40 * (ucode.PROLOGUE_BASE + t) + 4 * i] = value >> (32 * i) & 0xFFFFFFFF
    writes = [[offset, changed.get(offset, data)] for offset, data in image["writes"]]
    written = set(offset for offset, _ in writes)
    control = next((k for k, (offset, _) in enumerate(writes) if offset == 0), len(writes))
    writes[control:control] = [[offset, data] for offset, data in sorted(changed.items()) if offset not in written]
    image["writes"] = writes
    image.setdefault("meta", {}).setdefault("ucode", {})["prologue_words"] = args.length
    with open(args.output, "w") as handle:
        json.dump(image, handle)
    print(f"{args.image}: prologue of {prologue_length} words moved behind {args.length - prologue_length} idle words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
