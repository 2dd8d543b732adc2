#!/usr/bin/env python3
"""Copy of a core image without its zero writes to ROW, UCODE and TABLE, whose EBRs start at zero."""
import argparse
import json
import sys

# ROW, UCODE and TABLE of a core, from 0x2000 of its block, sit in EBRs. The
# registers below them are flip-flops and keep every write.
EBR_FROM = 0x2000


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/fourstate/sparse_image.py")
    parser.add_argument("image")
    parser.add_argument("output")
    args = parser.parse_args(argv)

    image = json.load(open(args.image))
    writes = image.get("writes")
    if not writes:
        sys.exit(f"sparse_image: FAIL, no writes in {args.image}")
    kept = [[address, data] for address, data in writes if data != 0 or (address & 0xFFFFF) < EBR_FROM]
    image["writes"] = kept
    with open(args.output, "w") as out:
        json.dump(image, out)
    print(f"sparse_image: {len(kept)} of {len(writes)} writes kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
