#!/usr/bin/env python3
"""Copy an image with one microprogram field changed, for the planted-fault runs."""

import argparse
import json
import sys

UCODE = 0x4000
HEADER = 0x1844
WORDS = 128
REGS = 9


def read_words(writes):
    words = [0] * WORDS
    for offset, data in writes:
        if UCODE <= offset < UCODE + 0x40 * WORDS and (offset - UCODE) % 0x40 < 4 * REGS:
            word, reg = (offset - UCODE) // 0x40, (offset - UCODE) % 0x40 // 4
            words[word] = words[word] & ~(0xFFFFFFFF << (32 * reg)) | data << (32 * reg)
    return words


def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


def with_field(word, high, low, value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return word & ~mask | (value << low & mask)


def step_length(writes):
    header = [data for offset, data in writes if offset == HEADER]
    if not header:
        raise SystemExit("error: the image has no UCODE_HEADER")
    return header[-1] >> 16 & 0x7F


def plant(name, words, length):
    program = range(length)
    if name == "negate":
        issues = [t for t in program if field(words[t], 20, 20) and field(words[t], 105, 103) == 4]
        if not issues:
            raise SystemExit("error: no N issue of a y")
        words[issues[-1]] ^= 1 << 89
    elif name == "out_early":
        done = [t for t in program if field(words[t], 259, 259)]
        if not done or done[0] < 4:
            raise SystemExit("error: no out_done word to move")
        words[done[0]] ^= 1 << 259
        words[done[0] - 4] |= 1 << 259
    elif name == "late_bit":
        changed = [t for t in program if field(words[t], 119, 119) or field(words[t], 231, 231)]
        if not changed:
            raise SystemExit("error: no late issue")
        for t in changed:
            words[t] &= ~(1 << 119 | 1 << 231)
    elif name == "sine_source":
        changed = [t for t in program if field(words[t], 247, 247)]
        if not changed:
            raise SystemExit("error: no sine value")
        for t in changed:
            words[t] ^= 1 << 248
    elif name == "w_index":
        rows = [t for t in program if field(words[t], 120, 120) and field(words[t], 202, 200) == 2]
        if not rows:
            raise SystemExit("error: no L row of a new w")
        words[rows[0]] = with_field(words[rows[0]], 230, 225, 20)
    else:
        raise SystemExit(f"error: unknown plant {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("plant", help="negate, out_early, late_bit, sine_source, w_index or header_m")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.image) as handle:
        image = json.load(handle)
    writes = image["writes"]
    step_length(writes)
    if args.plant == "header_m":
        writes = [[o, d & ~7 | (d & 7) % 4 + 1 if o == HEADER else d] for o, d in writes]
    else:
        words = read_words(writes)
        plant(args.plant, words, step_length(writes))

        # Registers change in place, and new ones follow the last microprogram write
        values = {UCODE + 0x40 * w + 4 * r: words[w] >> (32 * r) & 0xFFFFFFFF for w in range(WORDS) for r in range(REGS)}
        written = {o for o, _ in writes}
        last = max(i for i, (o, _) in enumerate(writes) if o in values)
        added = [[o, d] for o, d in values.items() if d and o not in written]
        writes = [[o, values.get(o, d)] for o, d in writes]
        writes = writes[:last + 1] + added + writes[last + 1:]
    image["writes"] = writes
    image.setdefault("meta", {})["plant"] = args.plant
    with open(args.output, "w") as handle:
        json.dump(image, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
